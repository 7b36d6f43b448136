from dataclasses import dataclass

CONTAINERS = 24
CONTAINER_MASK = 0xFFFF
ACTION_WORDS = 3
DATA_SELECT = 24

EQ, NE, LT, GE, GT, LE, TRUE, FALSE = range(8)

DEP_NONE, DEP_APPLIED, DEP_NOT_APPLIED, DEP_RESERVED = range(4)

(MOVA, ADD, SUB, AND, OR, XOR, ANDN, ADDS,
 SUBS, MIN, MAX, SHL, SHR, ROTL, MOVB, NOT) = range(16)


def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def unpack_header(vector):
    return tuple(field(vector, 16 * c, 16) for c in range(CONTAINERS))


def pack_header(containers):
    return sum(value << 16 * c for c, value in enumerate(containers))


def split(value, count, width):
    return [field(value, width * i, width) for i in range(count)]


@dataclass(frozen=True)
class Gateway:
    enable: int
    op: int
    select: int
    constant: int

    @classmethod
    def decode(cls, word):
        return cls(field(word, 0, 1), field(word, 1, 3), field(word, 4, 5), field(word, 16, 16))

    def encode(self):
        return self.enable | self.op << 1 | self.select << 4 | self.constant << 16


@dataclass(frozen=True)
class MaskDep:
    mask: int
    dep: int

    @classmethod
    def decode(cls, word):
        return cls(field(word, 0, 16), field(word, 16, 8))

    def encode(self):
        return self.mask | self.dep << 16

    def code(self, table):
        return field(self.dep, 2 * table, 2)


@dataclass(frozen=True)
class Slot:
    enable: int
    opcode: int
    dest: int
    operand_a: int
    operand_b: int

    @classmethod
    def decode(cls, instr):
        return cls(field(instr, 0, 1), field(instr, 1, 4), field(instr, 5, 5),
                   field(instr, 10, 5), field(instr, 15, 5))

    def encode(self):
        return (self.enable | self.opcode << 1 | self.dest << 5
                | self.operand_a << 10 | self.operand_b << 15)


def table_instr(low, high):
    return low.encode() | high.encode() << 24


def action_data(words):
    return sum(word << 16 * j for j, word in enumerate(words))


def compare(op, a, b):
    return {
        EQ: a == b,
        NE: a != b,
        LT: a < b,
        GE: a >= b,
        GT: a > b,
        LE: a <= b,
        TRUE: True,
        FALSE: False,
    }[op]


def alu(op, a, b):
    s = b & 0xF
    if op == MOVA:
        return a
    if op == ADD:
        return (a + b) & CONTAINER_MASK
    if op == SUB:
        return (a - b) & CONTAINER_MASK
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == ANDN:
        return a & ~b & CONTAINER_MASK
    if op == ADDS:
        return min(a + b, CONTAINER_MASK)
    if op == SUBS:
        return a - b if b <= a else 0
    if op == MIN:
        return min(a, b)
    if op == MAX:
        return max(a, b)
    if op == SHL:
        return a << s & CONTAINER_MASK
    if op == SHR:
        return a >> s
    if op == ROTL:
        return (a << s | a >> (16 - s)) & CONTAINER_MASK
    if op == MOVB:
        return b
    return ~a & CONTAINER_MASK


def predicate(header, gateway, maskdep):
    container = header[gateway.select] if gateway.select < CONTAINERS else 0
    a = container & maskdep.mask
    b = gateway.constant & maskdep.mask
    return bool(gateway.enable) and compare(gateway.op, a, b)


def dependency_holds(code, applied):
    if code == DEP_APPLIED:
        return applied
    if code == DEP_NOT_APPLIED:
        return not applied
    return True


def operand(header, datas, select):
    if select < CONTAINERS:
        return header[select]
    if select < DATA_SELECT + ACTION_WORDS:
        return datas[select - DATA_SELECT]
    return 0


def stage(header, words, hits, instrs, datas, valid=1):
    tables = len(hits)
    header = tuple(header)
    if not valid or not words[2 * tables] & 1:
        return header, 0

    # squash resolution
    applied = []
    for t in range(tables):
        gateway = Gateway.decode(words[2 * t])
        maskdep = MaskDep.decode(words[2 * t + 1])
        holds = all(dependency_holds(maskdep.code(u), applied[u]) for u in range(t))
        applied.append(bool(hits[t]) and predicate(header, gateway, maskdep) and holds)
    commit = sum(1 << t for t in range(tables) if applied[t])

    # slots in rising index, so the highest committed slot wins
    out = list(header)
    for t in range(tables):
        if not applied[t]:
            continue
        words_of_table = split(datas[t], ACTION_WORDS, 16)
        for instr in split(instrs[t], 2, 24):
            slot = Slot.decode(instr)
            if slot.enable and slot.dest < CONTAINERS:
                a = operand(header, words_of_table, slot.operand_a)
                b = operand(header, words_of_table, slot.operand_b)
                out[slot.dest] = alu(slot.opcode, a, b)
    return tuple(out), commit
