import pytest

from model import secded
from model.pipeline import STAGES, Access, Top

TABLES = 4
WORDS = 2 * TABLES + 1
ID, STATUS, DOUBLE_ERR, INJECT = 0x800, 0x801, 0x802, 0x803


def counter(k):
    return 0x810 + k


def arm(position_a, position_b=None):
    value = position_a | 1 << 6
    if position_b is not None:
        value |= position_b << 7 | 1 << 13
    return value


def snapshot(top):
    return [list(tile.codewords) for tile in top.tiles], top.inject, top.double_error, list(top.single_count)


def until_pulse(top, k, kind):
    # step until tile k shows the pulse in the current cycle
    for _ in range(3 * WORDS):
        if getattr(top.tiles[k], kind):
            return
        top.cycle()
    raise AssertionError(kind)


@pytest.mark.parametrize("tables", [3, 4, 5])
def test_id(tables):
    top = Top(tables)
    assert top.read(ID) == 0x4D410800 | tables
    top.write(ID, 0)
    assert top.read(ID) == 0x4D410800 | tables


def test_address_map():
    top = Top(TABLES)
    for k in range(STAGES):
        for w in range(WORDS):
            top.write(k << 8 | w, k << 8 | w | 0xA0000)
    for k in range(STAGES):
        for w in range(WORDS):
            value = k << 8 | w | 0xA0000
            assert top.read(k << 8 | w) == value
            assert top.read(k << 8 | 0x10 | w) == secded.encode(value)

    before = snapshot(top)
    for addr in (0x009, 0x00F, 0x019, 0x01F, 0x020, 0x025, 0x0FF, 0x719, 0x804, 0x818, 0x8FF, 0x900, 0xFFF):
        top.write(addr, 0xFFFFFFFF)
        assert top.read(addr) == 0
    assert snapshot(top) == before

    # the check bit view is read only
    top.write(0x112, 0)
    assert top.read(0x112) == secded.encode(0xA0102)


def test_inject_register():
    top = Top(TABLES)
    top.write(INJECT, 0xFFFFFFFF)
    assert top.read(INJECT) == 0x3FFF
    top.write(INJECT, 0)

    top.write(INJECT, arm(3))
    top.write(STATUS, 1)
    top.write(0x900, 1)
    top.write(0x012, 1)
    top.write(0x009, 1)
    assert top.read(INJECT) == arm(3)
    top.write(0x305, 0x100)
    assert top.read(INJECT) == 0
    assert top.tiles[3].codewords[5] == secded.codeword(0x100) ^ 1 << 3

    top.write(INJECT, arm(33, 38))
    top.write(0x402, 0)
    assert top.tiles[4].codewords[2] == 1 << 33 | 1 << 38
    top.write(0x402, 0)
    assert top.tiles[4].codewords[2] == 0

    # positions 39 to 63 invert nothing, and the write still takes the pattern
    top.write(INJECT, arm(39))
    top.write(0x000, 5)
    assert top.tiles[0].codewords[0] == secded.codeword(5)
    assert top.read(INJECT) == 0

    # unarmed positions are kept
    top.write(INJECT, 7 | 9 << 7)
    top.write(0x000, 5)
    assert top.read(INJECT) == 7 | 9 << 7
    assert top.tiles[0].codewords[0] == secded.codeword(5)


def test_single_counter():
    top = Top(TABLES)
    top.write(INJECT, arm(12))
    top.write(0x201, 0x77)
    until_pulse(top, 2, "err_single")
    top.cycle()
    assert top.read(counter(2)) == 1
    assert top.read(0x201) == 0x77
    assert top.read(DOUBLE_ERR) == 0

    top.single_count[2] = 0xFFFE
    for _ in range(2):
        top.write(INJECT, arm(35))
        top.write(0x201, 0x77)
        until_pulse(top, 2, "err_single")
        top.cycle()
    assert top.read(counter(2)) == 0xFFFF

    top.write(counter(2), 0)
    assert top.read(counter(2)) == 0
    assert sum(top.single_count) == 0


def test_double_flag_and_cfg_err():
    top = Top(TABLES)
    top.write(INJECT, arm(0, 1))
    top.write(0x607, 0x1234)
    until_pulse(top, 6, "err_double")
    assert top.outputs().cfg_err == 0
    top.cycle()
    assert top.read(DOUBLE_ERR) == 1 << 6
    assert top.outputs().cfg_err == 1
    assert top.read(counter(6)) == 0

    top.write(DOUBLE_ERR, 0xBF)
    assert top.read(DOUBLE_ERR) == 1 << 6
    top.write(0x607, 0x1234)
    top.write(DOUBLE_ERR, 1 << 6)
    assert top.read(DOUBLE_ERR) == 0
    assert top.outputs().cfg_err == 0
    for _ in range(2 * WORDS):
        top.cycle()
    assert top.double_error == 0


def test_status():
    top = Top(TABLES)
    assert top.read(STATUS) == 1
    top.write(STATUS, 0)
    assert top.read(STATUS) == 1
    top.write(STATUS, 0xFFFFFFFE)
    assert top.read(STATUS) == 1
    top.write(STATUS, 1)
    assert top.read(STATUS) == 0
    top.cycle(reset=1)
    assert top.read(STATUS) == 1


# where requests meet

def test_counter_write_wins_over_increment():
    top = Top(TABLES)
    top.single_count[1] = 9
    top.write(INJECT, arm(20))
    top.write(0x103, 0x1)
    until_pulse(top, 1, "err_single")
    top.write(counter(1), 0x1234)
    assert top.read(counter(1)) == 0


def test_counter_read_before_increment():
    top = Top(TABLES)
    top.single_count[1] = 9
    top.write(INJECT, arm(20))
    top.write(0x103, 0x1)
    until_pulse(top, 1, "err_single")
    assert top.read(counter(1)) == 9
    assert top.read(counter(1)) == 10


def test_double_clear_against_new_double():
    top = Top(TABLES)
    top.write(INJECT, arm(0, 1))
    top.write(0x508, 0)
    until_pulse(top, 5, "err_double")
    top.cycle()
    assert top.read(DOUBLE_ERR) == 1 << 5
    until_pulse(top, 5, "err_double")
    top.write(DOUBLE_ERR, 1 << 5)
    assert top.read(DOUBLE_ERR) == 1 << 5


def test_status_clear_against_reset_seen():
    top = Top(TABLES)
    top.write(STATUS, 1)
    top.status_edge(clear=1, reset_seen=1)
    assert top.read(STATUS) == 1


@pytest.mark.parametrize("change, count", [(0, 0), (1, 0), (2, 0), (3, 1)])
def test_config_write_wins_over_write_back(change, count):
    top = Top(TABLES)
    tile = top.tiles[1]
    top.write(INJECT, arm(20))
    while tile.scrub_index != 0:
        top.cycle()
    top.write(0x103, 0x1)
    assert tile.scrub_index == 2

    # word 3 is read at edge n = the second edge from here; the strobe is
    # sampled at edge n + change - 1 and the word changes at edge n + change
    for _ in range(change):
        top.cycle()
    top.write(0x103, 0x2)
    for _ in range(2 * WORDS):
        top.cycle()
    assert top.read(counter(1)) == count
    assert top.read(0x103) == 0x2
    assert tile.codewords[3] == secded.codeword(0x2)


def test_tile_access_finishes_an_edge_after_the_strobe():
    top = Top(TABLES)
    tile = top.tiles[3]
    top.write(0x304, 0x55)
    assert tile.codewords[4] == secded.codeword(0x55)

    top.cycle(access=Access(1, 0x304, 0x66))
    assert tile.codewords[4] == secded.codeword(0x55)
    with pytest.raises(ValueError):
        top.cycle(access=Access(0, ID))
    top.cycle()
    assert tile.codewords[4] == secded.codeword(0x66)

    top.cycle(access=Access(0, 0x304))
    assert top.rdata == 0
    top.cycle()
    assert top.rdata == 0x66
    top.cycle()
    assert top.rdata == 0


def test_access_during_core_reset_refused():
    top = Top(TABLES)
    with pytest.raises(ValueError):
        top.cycle(reset=1, access=Access(1, 0x000, 1))
