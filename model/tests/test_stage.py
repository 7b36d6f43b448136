import pytest

from model.stage import (
    ADD, ADDS, AND, ANDN, DEP_APPLIED, DEP_NONE, DEP_NOT_APPLIED, DEP_RESERVED,
    EQ, FALSE, GE, GT, LE, LT, MAX, MIN, MOVA, MOVB, NE, NOT, OR, ROTL, SHL, SHR,
    SUB, SUBS, TRUE, XOR, Gateway, MaskDep, Slot, action_data, alu, compare,
    predicate, stage, table_instr,
)

TABLES = 4
IDLE = Slot(0, MOVA, 31, 0, 0)


def header():
    return tuple(0x100 + c for c in range(24))


def words(gateways, maskdeps, stage_enable=1):
    result = []
    for gateway, maskdep in zip(gateways, maskdeps):
        result += [gateway.encode(), maskdep.encode()]
    return result + [stage_enable]


def always(count=TABLES):
    return [Gateway(1, TRUE, 0, 0)] * count, [MaskDep(0xFFFF, 0)] * count


def move(dest, select):
    return Slot(1, MOVA, dest, select, 0)


@pytest.mark.parametrize("a, b", [(0, 0), (0, 0xFFFF), (0xFFFF, 0), (0x7FFF, 0x8000), (0x8000, 0x7FFF), (0xFFFF, 0xFFFF)])
def test_compare(a, b):
    assert compare(EQ, a, b) == (a == b)
    assert compare(NE, a, b) == (a != b)
    assert compare(LT, a, b) == (a < b)
    assert compare(GE, a, b) == (a >= b)
    assert compare(GT, a, b) == (a > b)
    assert compare(LE, a, b) == (a <= b)
    assert compare(TRUE, a, b)
    assert not compare(FALSE, a, b)


def test_predicate_mask_and_select():
    h = list(header())
    h[5] = 0xABCD
    mask = MaskDep(0x00F0, 0)
    assert predicate(h, Gateway(1, EQ, 5, 0x12C3), mask)
    assert not predicate(h, Gateway(1, EQ, 5, 0x12D3), mask)
    assert predicate(h, Gateway(1, GT, 5, 0xFFB0), mask)
    assert not predicate(h, Gateway(0, TRUE, 5, 0), mask)

    # select 24 to 31 reads 0
    for select in (24, 31):
        assert predicate(h, Gateway(1, EQ, select, 0), MaskDep(0xFFFF, 0))
        assert not predicate(h, Gateway(1, NE, select, 0), MaskDep(0xFFFF, 0))

    # a zero mask compares 0 with 0
    assert predicate(h, Gateway(1, LE, 5, 0x1234), MaskDep(0, 0))
    assert not predicate(h, Gateway(1, LT, 5, 0x1234), MaskDep(0, 0))


ALU_CASES = [
    (MOVA, 0xFFFF, 0x1234, 0xFFFF),
    (ADD, 0xFFFF, 0x0001, 0x0000),
    (ADD, 0x7FFF, 0x0001, 0x8000),
    (SUB, 0x0000, 0x0001, 0xFFFF),
    (SUB, 0x8000, 0x8000, 0x0000),
    (AND, 0xF0F0, 0xFF00, 0xF000),
    (OR, 0xF0F0, 0x0F00, 0xFFF0),
    (XOR, 0xFFFF, 0x00FF, 0xFF00),
    (ANDN, 0xFFFF, 0x00FF, 0xFF00),
    (ADDS, 0xFFFE, 0x0001, 0xFFFF),
    (ADDS, 0xFFFF, 0x0001, 0xFFFF),
    (ADDS, 0x8000, 0x8000, 0xFFFF),
    (SUBS, 0x0001, 0x0001, 0x0000),
    (SUBS, 0x0001, 0x0002, 0x0000),
    (SUBS, 0xFFFF, 0x0001, 0xFFFE),
    (MIN, 0x7FFF, 0x8000, 0x7FFF),
    (MIN, 0xFFFF, 0x0000, 0x0000),
    (MAX, 0x7FFF, 0x8000, 0x8000),
    (MAX, 0xFFFF, 0xFFFF, 0xFFFF),
    (SHL, 0x8001, 0x0001, 0x0002),
    (SHL, 0x0001, 0x0000, 0x0001),
    (SHL, 0x0001, 0x001F, 0x8000),
    (SHR, 0x8001, 0x0001, 0x4000),
    (SHR, 0xFFFF, 0xFFFF, 0x0001),
    (ROTL, 0x8001, 0x0001, 0x0003),
    (ROTL, 0x1234, 0x0000, 0x1234),
    (ROTL, 0x1234, 0x0010, 0x1234),
    (ROTL, 0x0001, 0x000F, 0x8000),
    (MOVB, 0x1234, 0xFFFF, 0xFFFF),
    (NOT, 0x0000, 0x1234, 0xFFFF),
    (NOT, 0xA5A5, 0x0000, 0x5A5A),
]


@pytest.mark.parametrize("op, a, b, result", ALU_CASES)
def test_alu(op, a, b, result):
    assert alu(op, a, b) == result


def test_alu_in_stage():
    gateways, maskdeps = always(1)
    h = list(header())
    h[1], h[2] = 0xFFFF, 0x0003
    instr = table_instr(Slot(1, ADDS, 0, 1, 2), Slot(1, ROTL, 3, 1, 2))
    out, commit = stage(h, words(gateways, maskdeps), [1], [instr], [0])
    assert commit == 1
    assert out[0] == 0xFFFF
    assert out[3] == 0xFFFF


def test_operand_select():
    gateways, maskdeps = always(2)
    data = action_data([0x1111, 0x2222, 0x3333])
    instrs = [
        table_instr(move(0, 24), move(1, 25)),
        table_instr(move(2, 26), move(3, 27)),
    ]
    datas = [data, action_data([0xAAAA, 0xBBBB, 0xCCCC])]
    out, commit = stage(header(), words(gateways, maskdeps), [1, 1], instrs, datas)
    assert commit == 3
    assert out[:4] == (0x1111, 0x2222, 0xCCCC, 0x0000)
    assert out[4:] == header()[4:]


@pytest.mark.parametrize("code, first_hit, applied", [
    (DEP_NONE, 0, 1), (DEP_NONE, 1, 1),
    (DEP_APPLIED, 0, 0), (DEP_APPLIED, 1, 1),
    (DEP_NOT_APPLIED, 0, 1), (DEP_NOT_APPLIED, 1, 0),
    (DEP_RESERVED, 0, 1), (DEP_RESERVED, 1, 1),
])
def test_dependency_codes(code, first_hit, applied):
    gateways, _ = always(2)
    maskdeps = [MaskDep(0xFFFF, 0), MaskDep(0xFFFF, code)]
    instrs = [table_instr(IDLE, IDLE)] * 2
    _, commit = stage(header(), words(gateways, maskdeps), [first_hit, 1], instrs, [0, 0])
    assert commit == first_hit | applied << 1


def test_dependency_on_later_tables_ignored():
    gateways, _ = always()
    # every table says "only if u applied" for every u, including itself and later tables
    maskdeps = [MaskDep(0xFFFF, 0x55)] * TABLES
    instrs = [table_instr(IDLE, IDLE)] * TABLES
    _, commit = stage(header(), words(gateways, maskdeps), [1] * TABLES, instrs, [0] * TABLES)
    assert commit == 0b1111

    _, commit = stage(header(), words(gateways, maskdeps), [1, 1, 0, 1], instrs, [0] * TABLES)
    assert commit == 0b0011


def test_dependency_chain():
    gateways, _ = always()
    maskdeps = [
        MaskDep(0xFFFF, 0),
        MaskDep(0xFFFF, DEP_NOT_APPLIED),
        MaskDep(0xFFFF, DEP_NOT_APPLIED << 2),
        MaskDep(0xFFFF, DEP_APPLIED | DEP_NOT_APPLIED << 2),
    ]
    instrs = [table_instr(IDLE, IDLE)] * TABLES
    config = words(gateways, maskdeps)
    assert stage(header(), config, [1, 1, 1, 1], instrs, [0] * 4)[1] == 0b1101
    assert stage(header(), config, [0, 1, 1, 1], instrs, [0] * 4)[1] == 0b0010
    assert stage(header(), config, [1, 0, 0, 1], instrs, [0] * 4)[1] == 0b1001


def test_gateway_squashes_hit():
    gateways = [Gateway(1, EQ, 0, 0x100), Gateway(1, NE, 0, 0x100)]
    maskdeps = [MaskDep(0xFFFF, 0)] * 2
    instrs = [table_instr(move(5, 1), IDLE)] * 2
    out, commit = stage(header(), words(gateways, maskdeps), [1, 1], instrs, [0, 0])
    assert commit == 0b01
    assert out[5] == 0x101


def test_commit_priority():
    gateways, maskdeps = always()
    instrs = [table_instr(move(9, 2 * t), move(9, 2 * t + 1)) for t in range(TABLES)]
    config = words(gateways, maskdeps)
    datas = [0] * TABLES

    assert stage(header(), config, [1, 1, 1, 1], instrs, datas)[0][9] == 0x107
    assert stage(header(), config, [1, 1, 1, 0], instrs, datas)[0][9] == 0x105
    assert stage(header(), config, [1, 0, 0, 0], instrs, datas)[0][9] == 0x101
    assert stage(header(), config, [0, 0, 0, 0], instrs, datas)[0][9] == 0x109

    # a disabled slot or one aimed past container 23 does not take part
    instrs[3] = table_instr(move(9, 6), Slot(0, MOVA, 9, 7, 0))
    assert stage(header(), config, [1, 1, 1, 1], instrs, datas)[0][9] == 0x106
    instrs[3] = table_instr(move(9, 6), move(24, 7))
    out, _ = stage(header(), config, [1, 1, 1, 1], instrs, datas)
    assert out[9] == 0x106


def test_operands_read_incoming_header():
    gateways, maskdeps = always(1)
    instrs = [table_instr(Slot(1, ADD, 3, 3, 3), Slot(1, MOVA, 4, 3, 0))]
    out, _ = stage(header(), words(gateways, maskdeps), [1], instrs, [0])
    assert out[3] == 0x206
    assert out[4] == 0x103


def test_stage_enable_and_valid():
    gateways, maskdeps = always(1)
    instrs = [table_instr(move(0, 1), IDLE)]
    assert stage(header(), words(gateways, maskdeps, 0), [1], instrs, [0]) == (header(), 0)
    assert stage(header(), words(gateways, maskdeps, 0xFFFFFFFE), [1], instrs, [0]) == (header(), 0)
    assert stage(header(), words(gateways, maskdeps), [1], instrs, [0], valid=0) == (header(), 0)
    assert stage(header(), words(gateways, maskdeps), [1], instrs, [0])[1] == 1
