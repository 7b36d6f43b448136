import random

import pytest

from model import secded
from model.pipeline import STAGES, Access, Top
from model.stage import (
    ADD, EQ, NE, TRUE, Gateway, MaskDep, Slot, pack_header, split, stage, table_instr, unpack_header,
)

TABLES = 4
WORDS = 2 * TABLES + 1
LATENCY = 41
IDLE = Slot(0, 0, 31, 0, 0)


def address(k, local):
    return k << 8 | local


def enable_all(top):
    for k in range(STAGES):
        top.write(address(k, 0), Gateway(1, TRUE, 0, 0).encode())
        top.write(address(k, 2 * TABLES), 1)


def add_match(k):
    # table 0 adds action data word 0 to container k
    return (1, table_instr(Slot(1, ADD, k, k, 24), IDLE), 1 + k)


def test_latency_and_match_timing():
    top = Top(TABLES)
    enable_all(top)
    vector = pack_header(range(24))
    outputs = []
    for m in range(LATENCY + 3):
        match = [add_match(k) if m == 1 + 5 * k else (1, 0, 0) for k in range(STAGES)]
        outputs.append(top.cycle(hv_in_valid=int(m == 0), hv_in_data=vector, match=match))

    for k in range(STAGES):
        assert [m for m, out in enumerate(outputs) if out.mo_valid[k]] == [4 + 5 * k]
        assert [m for m, out in enumerate(outputs) if out.mo_commit[k]] == [4 + 5 * k]
    assert [m for m, out in enumerate(outputs) if out.hv_out_valid] == [LATENCY]
    expected = [2 * c + 1 if c < STAGES else c for c in range(24)]
    assert unpack_header(outputs[LATENCY].hv_out_data) == tuple(expected)
    assert outputs[LATENCY - 1].hv_out_data is None
    assert outputs[LATENCY + 2].hv_out_data == outputs[LATENCY].hv_out_data


def test_match_one_cycle_off_is_missed():
    top = Top(TABLES)
    enable_all(top)
    outputs = []
    for m in range(LATENCY + 1):
        match = [add_match(k) if m in (5 * k, 2 + 5 * k) else (0, 0, 0) for k in range(STAGES)]
        outputs.append(top.cycle(hv_in_valid=int(m == 0), hv_in_data=0, match=match))
    assert all(outputs[4 + 5 * k].mo_valid[k] for k in range(STAGES))
    assert not any(any(out.mo_commit) for out in outputs)
    assert outputs[LATENCY].hv_out_data == 0


def random_program(rng, k):
    words = [rng.getrandbits(32) for _ in range(WORDS)]
    words[-1] |= 1
    if k == 3:
        words[-1] &= ~1
    return words


def random_match(rng):
    return (rng.getrandbits(TABLES), rng.getrandbits(48 * TABLES), rng.getrandbits(48 * TABLES))


def test_random_traffic_against_stage_function():
    rng = random.Random(7)
    top = Top(TABLES)
    programs = [random_program(rng, k) for k in range(STAGES)]
    for k, words in enumerate(programs):
        for w, value in enumerate(words):
            top.write(address(k, w), value)

    vectors = {}
    for n in range(200):
        if rng.random() < 0.8:
            matches = [random_match(rng) for _ in range(STAGES)]
            header = unpack_header(rng.getrandbits(384))
            entry = {"data": pack_header(header), "match": matches, "commit": []}
            for k in range(STAGES):
                hit, instr, data = matches[k]
                header, commit = stage(header, programs[k], split(hit, TABLES, 1),
                                       split(instr, TABLES, 48), split(data, TABLES, 48))
                entry["commit"].append(commit)
            entry["out"] = pack_header(header)
            vectors[n] = entry

    committed = 0
    last_out = None
    for m in range(250):
        match = []
        for k in range(STAGES):
            entry = vectors.get(m - 1 - 5 * k)
            match.append(entry["match"][k] if entry else random_match(rng))
        entry = vectors.get(m)
        out = top.cycle(hv_in_valid=int(entry is not None),
                        hv_in_data=entry["data"] if entry else rng.getrandbits(384), match=match)

        for k in range(STAGES):
            entry = vectors.get(m - 4 - 5 * k)
            assert out.mo_valid[k] == int(entry is not None)
            assert out.mo_commit[k] == (entry["commit"][k] if entry else 0)
            committed += out.mo_commit[k] != 0
        entry = vectors.get(m - LATENCY)
        assert out.hv_out_valid == int(entry is not None)
        if entry:
            last_out = entry["out"]
        assert out.hv_out_data == last_out
    assert committed > 100


def test_write_during_stage_is_whole():
    # old and new settings both pass, a mix of their fields would not
    old = Gateway(1, EQ, 0, 0x100).encode()
    new = Gateway(1, NE, 0, 0x200).encode()
    for offset in range(5):
        top = Top(TABLES)
        top.write(address(2, 2 * TABLES), 1)
        top.write(address(2, 1), MaskDep(0xFFFF, 0).encode())
        top.write(address(2, 0), old)
        commits = []
        for m in range(20):
            access = Access(1, address(2, 0), new) if m == 9 + offset else None
            match = [(1, 0, 0)] * STAGES
            out = top.cycle(hv_in_valid=int(m == 0), hv_in_data=0x100, match=match, access=access)
            commits.append(out.mo_commit[2])
        assert commits[14] == 1


def test_reset_drops_vectors_and_clears_state():
    top = Top(TABLES)
    enable_all(top)
    for m in range(LATENCY + 1):
        top.cycle(hv_in_valid=int(m == 0), hv_in_data=0xAB)
    held = top.outputs().hv_out_data
    assert held is not None

    top.write(address(1, 3), 0x55)
    top.write(0x803, 0x45)
    top.tiles[4].upset(2, 1)
    for m in range(10):
        top.cycle(hv_in_valid=1, hv_in_data=m)
    top.config_reset()
    assert top.read(0x801) == 0

    top.cycle(reset=1, hv_in_valid=1, hv_in_data=1)
    with pytest.raises(ValueError):
        top.cycle(reset=1, access=Access(0, 0x800))

    outputs = [top.cycle() for _ in range(LATENCY + 5)]
    assert not any(out.hv_out_valid or any(out.mo_valid) for out in outputs[1:])
    assert outputs[-1].hv_out_data == held
    assert all(tile.codewords == [0] * WORDS for tile in top.tiles)
    assert top.read(0x801) == 1
    assert top.read(0x803) == 0
    assert top.read(0x810 + 4) == 0

    # a vector in the first cycle after reset is accepted
    outputs = [top.cycle(hv_in_valid=int(m == 0), hv_in_data=7) for m in range(LATENCY + 1)]
    assert outputs[LATENCY].hv_out_valid == 1
    assert outputs[LATENCY].hv_out_data == 7


def test_config_reset_keeps_configuration():
    top = Top(TABLES)
    top.write(address(6, 4), 0xCAFE)
    top.config_reset()
    assert top.read(address(6, 4)) == 0xCAFE
    assert top.read(address(6, 0x14)) == secded.encode(0xCAFE)
