import itertools

import pytest

from model import secded

SAMPLES = (0x00000000, 0xFFFFFFFF, 0x00000001, 0x80000000, 0xA5A5A5A5, 0x12345678, 0x0F0F00FF)


def flip(data, check, bits):
    codeword = secded.pack(data, check)
    for bit in bits:
        codeword ^= 1 << bit
    return secded.unpack(codeword)


def test_layout():
    assert secded.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)
    assert secded.DATA_POSITIONS[-1] == 38
    assert len(secded.DATA_POSITIONS) == 32
    assert secded.CHECK_POSITIONS == (1, 2, 4, 8, 16, 32)


def test_hand_values():
    assert secded.encode(0) == 0
    # d[0] at position 3 sets c[0], c[1] and the overall parity
    assert secded.encode(1) == 0x43
    # d[31] at position 38 sets c[1], c[2] and c[5], and the overall parity is even
    assert secded.encode(1 << 31) == 0x26


@pytest.mark.parametrize("data", SAMPLES)
def test_clean(data):
    check = secded.encode(data)
    assert secded.syndrome(data, check) == (0, 0)
    assert secded.decode(data, check) == (secded.NONE, data, check)


@pytest.mark.parametrize("data", SAMPLES)
def test_every_single_error_corrected(data):
    check = secded.encode(data)
    for bit in range(secded.CODE_BITS):
        bad_data, bad_check = flip(data, check, [bit])
        value, odd = secded.syndrome(bad_data, bad_check)
        assert odd == 1
        assert value == secded.position_of(bit)
        assert secded.decode(bad_data, bad_check) == (secded.SINGLE, data, check)


@pytest.mark.parametrize("data", SAMPLES[:4])
def test_every_double_error_flagged(data):
    check = secded.encode(data)
    for pair in itertools.combinations(range(secded.CODE_BITS), 2):
        bad_data, bad_check = flip(data, check, pair)
        assert secded.decode(bad_data, bad_check) == (secded.DOUBLE, bad_data, bad_check)


def test_overall_parity_bit():
    data = 0x12345678
    check = secded.encode(data)
    assert secded.decode(data, check ^ 0x40) == (secded.SINGLE, data, check)


def test_syndrome_beyond_last_position():
    # positions 33, 34 and 36 give syndrome 39 with odd parity
    bits = [secded.DATA_POSITIONS.index(position) for position in (33, 34, 36)]
    bad_data, bad_check = flip(0, 0, bits)
    assert secded.syndrome(bad_data, bad_check) == (39, 1)
    assert secded.decode(bad_data, bad_check)[0] == secded.DOUBLE
