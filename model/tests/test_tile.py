import pytest

from model import secded
from model.pipeline import Tile, TileIn
from model.stage import ADD, TRUE, Gateway, MaskDep, Slot, table_instr

TABLES = 4
WORDS = 2 * TABLES + 1


def run(tile, count, **inputs):
    return [tile.cycle(TileIn(**inputs)) for _ in range(count)]


def settle(tile, edges):
    # after reset at edge 0, word w is read at edge 1 + w + W m
    for _ in range(edges):
        tile.clock(TileIn())


def write(tile, word, value, inject=0):
    # strobe sampled at this edge, word changed at the next
    tile.clock(TileIn(cfg_wr=1, cfg_addr=word, cfg_wdata=value, cfg_inject=inject))


def test_scrub_order_and_timing():
    tile = Tile(TABLES)
    for word in range(WORDS):
        tile.upset(word, word)

    corrected = []
    for edge in range(1, 2 * WORDS + 4):
        tile.clock(TileIn())
        fixed = [w for w in range(WORDS) if tile.codewords[w] == 0 and w not in corrected]
        assert len(fixed) == int(tile.err_single)
        if fixed:
            corrected.append(fixed[0])
            assert edge == 3 + fixed[0]
    assert corrected == list(range(WORDS))


def test_single_error_pulse():
    tile = Tile(TABLES)
    settle(tile, 3)
    tile.upset(3, 37)
    pulses = []
    for edge in range(4, 4 + 2 * WORDS):
        tile.clock(TileIn())
        pulses.append(tile.err_single)
        if edge == 5:
            assert tile.codewords[3] == 1 << 37
        if edge == 6:
            assert tile.codewords[3] == 0
    assert pulses == [0, 0, 1] + [0] * (2 * WORDS - 3)


def test_double_error_found_on_every_visit():
    tile = Tile(TABLES)
    tile.upset(2, 0)
    tile.upset(2, 38)
    bad = tile.codewords[2]
    edges = []
    for edge in range(1, 3 * WORDS + 1):
        tile.clock(TileIn())
        assert tile.err_single == 0
        if tile.err_double:
            edges.append(edge)
    assert edges == [5, 5 + WORDS, 5 + 2 * WORDS]
    assert tile.codewords[2] == bad


@pytest.mark.parametrize("offset", [0, 1, 2])
@pytest.mark.parametrize("bits", [(4,), (4, 9)])
def test_write_drops_check_in_flight(offset, bits):
    tile = Tile(TABLES)
    for bit in bits:
        tile.upset(3, bit)
    # word 3 is read at edge 4, strobe at edge 3 + offset, change at edge 4 + offset
    settle(tile, 2 + offset)
    write(tile, 3, 0x600DF00D)
    for _ in range(4 - offset):
        assert tile.err_single == 0 and tile.err_double == 0
        tile.clock(TileIn())
    assert tile.err_single == 0 and tile.err_double == 0
    assert tile.codewords[3] == secded.codeword(0x600DF00D)


def test_write_before_read_and_after_write_back():
    # word 3 is read at edge 4 and written back at edge 6
    tile = Tile(TABLES)
    tile.upset(3, 4)
    settle(tile, 1)
    write(tile, 3, 7)
    settle(tile, 1)
    assert tile.codewords[3] == secded.codeword(7)
    settle(tile, 3)
    assert tile.err_single == 0

    tile = Tile(TABLES)
    tile.upset(3, 4)
    settle(tile, 5)
    write(tile, 3, 7)
    assert tile.err_single == 1
    assert tile.codewords[3] == 0
    settle(tile, 1)
    assert tile.codewords[3] == secded.codeword(7)


@pytest.mark.parametrize("change", [4, 5, 6])
def test_write_to_other_word_keeps_check(change):
    # word 3 is read at edge 4, word 4 changes at edge change
    tile = Tile(TABLES)
    tile.upset(3, 4)
    settle(tile, change - 2)
    write(tile, 4, 1)
    settle(tile, 7 - change)
    assert tile.err_single == 1
    assert tile.codewords[3] == 0
    assert tile.codewords[4] == secded.codeword(1)


def vector_run(tables, phase):
    tile = Tile(tables)
    write(tile, 0, Gateway(1, TRUE, 0, 0).encode())
    write(tile, 1, MaskDep(0xFFFF, 0).encode())
    write(tile, 2 * tables, 1)
    settle(tile, phase)

    instr = table_instr(Slot(1, ADD, 0, 0, 24), Slot(0, 0, 31, 0, 0))
    inputs = TileIn(hv_in_valid=1, hv_in_data=0, mi_hit=1, mi_instr=instr, mi_data=1)
    commits = [out.mo_commit for out in run(tile, 6, **vars(inputs))]
    tile.upset(0, 0)
    commits += [out.mo_commit for out in run(tile, 3 * tile.word_count, **vars(inputs))]
    return commits[3:]


@pytest.mark.parametrize("tables", [3, 4, 5])
def test_exposure_bound(tables):
    # a vector in every cycle, and the gateway enable of table 0 upset
    words = 2 * tables + 1
    counts = []
    for phase in range(words):
        commits = vector_run(tables, phase)
        assert set(commits) <= {0, 1}
        counts.append(commits.count(0))
    assert max(counts) == words + 2
    assert sorted(counts) == list(range(3, words + 3))


def test_pipeline_latency_and_valid():
    tile = Tile(TABLES)
    write(tile, 0, Gateway(1, TRUE, 0, 0).encode())
    write(tile, 2 * TABLES, 1)
    instr = table_instr(Slot(1, ADD, 2, 2, 24), Slot(0, 0, 31, 0, 0))

    outputs = [tile.cycle(TileIn(hv_in_valid=1, hv_in_data=5 << 32, mi_hit=1, mi_instr=instr, mi_data=3))]
    outputs += run(tile, 6, mi_hit=1, mi_instr=instr, mi_data=3)
    assert [out.mo_valid for out in outputs] == [0, 0, 0, 1, 0, 0, 0]
    assert [out.mo_commit for out in outputs] == [0, 0, 0, 1, 0, 0, 0]
    assert [out.hv_out_valid for out in outputs] == [0, 0, 0, 0, 1, 0, 0]
    assert outputs[3].hv_out_data is None
    assert outputs[4].hv_out_data == 8 << 32
    assert outputs[6].hv_out_data == 8 << 32


def test_config_port():
    tile = Tile(TABLES)
    # write strobe at edge 1, word 5 changes at edge 2
    write(tile, 5, 0x12345678)
    assert tile.codewords[5] == 0
    # read and write strobes at edge 2, read data and new word at edge 3
    out = tile.cycle(TileIn(cfg_rd=1, cfg_addr=5, cfg_wr=1, cfg_wdata=9))
    assert out.cfg_rdata == 0
    assert tile.cfg_rdata == 0
    assert tile.codewords[5] == secded.codeword(0x12345678)
    out = tile.cycle(TileIn())
    assert out.cfg_rdata == 0
    assert tile.cfg_rdata == 0x12345678
    assert tile.codewords[5] == secded.codeword(9)
    out = tile.cycle(TileIn())
    assert out.cfg_rdata == 0x12345678
    assert tile.cfg_rdata == 0

    tile.clock(TileIn(cfg_rd=1, cfg_addr=0x15))
    tile.clock(TileIn())
    assert tile.cfg_rdata == secded.encode(9)

    # back to back reads
    tile.clock(TileIn(cfg_rd=1, cfg_addr=5))
    tile.clock(TileIn(cfg_rd=1, cfg_addr=0x15))
    assert tile.cfg_rdata == 9
    tile.clock(TileIn())
    assert tile.cfg_rdata == secded.encode(9)
    tile.clock(TileIn())
    assert tile.cfg_rdata == 0

    # check bit view and missing words
    tile.clock(TileIn(cfg_wr=1, cfg_addr=0x15, cfg_wdata=0))
    tile.clock(TileIn(cfg_wr=1, cfg_addr=WORDS, cfg_wdata=0xFFFF))
    tile.clock(TileIn(cfg_rd=1, cfg_addr=WORDS))
    tile.clock(TileIn(cfg_rd=1, cfg_addr=0x10 + WORDS))
    assert tile.cfg_rdata == 0
    tile.clock(TileIn())
    assert tile.cfg_rdata == 0
    assert tile.codewords[5] == secded.codeword(9)


def test_inject_on_write():
    tile = Tile(TABLES)
    pattern = 2 | 1 << 6 | 35 << 7 | 1 << 13
    write(tile, 1, 0xF0, inject=pattern)
    assert tile.codewords[1] == 0
    settle(tile, 1)
    assert tile.codewords[1] == secded.codeword(0xF0) ^ (1 << 2 | 1 << 35)

    # both enables on one position, and positions past the codeword
    write(tile, 1, 0xF0, inject=7 | 1 << 6 | 7 << 7 | 1 << 13)
    settle(tile, 1)
    assert tile.codewords[1] == secded.codeword(0xF0)
    write(tile, 1, 0xF0, inject=39 | 1 << 6 | 63 << 7 | 1 << 13)
    settle(tile, 1)
    assert tile.codewords[1] == secded.codeword(0xF0)
