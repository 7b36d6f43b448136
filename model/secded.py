DATA_BITS = 32
CHECK_BITS = 7
CODE_BITS = DATA_BITS + CHECK_BITS
LAST_POSITION = 38
DATA_MASK = (1 << DATA_BITS) - 1

NONE = "none"
SINGLE = "single"
DOUBLE = "double"

DATA_POSITIONS = tuple(position for position in range(1, LAST_POSITION + 1) if position & (position - 1))
CHECK_POSITIONS = tuple(1 << j for j in range(6))

# data bits that feed check bit j
DATA_GROUPS = tuple(
    sum(1 << i for i, position in enumerate(DATA_POSITIONS) if position >> j & 1)
    for j in range(6)
)


def parity(value):
    return bin(value).count("1") & 1


def pack(data, check):
    return data | check << DATA_BITS


def unpack(codeword):
    return codeword & DATA_MASK, codeword >> DATA_BITS


def position_of(bit):
    if bit < DATA_BITS:
        return DATA_POSITIONS[bit]
    if bit < DATA_BITS + 6:
        return CHECK_POSITIONS[bit - DATA_BITS]
    return 0


def encode(data):
    check = 0
    for j, group in enumerate(DATA_GROUPS):
        check |= parity(data & group) << j
    check |= (parity(data) ^ parity(check)) << 6
    return check


def codeword(data):
    return pack(data, encode(data))


def syndrome(data, check):
    value = 0
    for i, position in enumerate(DATA_POSITIONS):
        if data >> i & 1:
            value ^= position
    for j, position in enumerate(CHECK_POSITIONS):
        if check >> j & 1:
            value ^= position
    return value, parity(data) ^ parity(check)


def decode(data, check):
    value, odd = syndrome(data, check)
    if not odd:
        return (NONE, data, check) if value == 0 else (DOUBLE, data, check)
    if value == 0:
        return SINGLE, data, check ^ 1 << 6
    if value > LAST_POSITION:
        return DOUBLE, data, check
    if value in CHECK_POSITIONS:
        return SINGLE, data, check ^ value
    return SINGLE, data ^ 1 << DATA_POSITIONS.index(value), check
