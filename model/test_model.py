import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from params import Params
from thaw_lin_model import (CTRL, CTRL_RESET, Operation, ThawLinModel, accepted, combine, correct,
                            ctrl_valid, ctrl_word, identity_offset, identity_slope, lms_steps, round_offset,
                            round_slope, wrap)

W = 32


def identity_y(code):
    level, residual = code >> 5, code & 31
    return correct(round_offset(identity_offset(level, W), W), round_slope(identity_slope(W), W), residual)


def test_identity_output():
    assert int(round_offset(identity_offset(31, W), W)) == 2048 * 31
    assert int(round_slope(identity_slope(W), W)) == 4096
    for a, b, sample, error in ((1000, 1003, 4006, -12), (4095, 4095, 16380, 0), (0, 0, 0, 0),
                                (2048, 2047, 8190, 4)):
        got_sample, got_error = combine(identity_y(a), identity_y(b))
        assert (int(got_sample), int(got_error)) == (sample, error), (a, b, got_sample, got_error)


def test_rounding_edges():
    assert int(combine(1023, 0)[0]) == 0
    assert int(combine(1024, 0)[0]) == 1
    assert int(combine(512, 0)[1]) == 1
    assert int(combine(511, 0)[1]) == 0
    assert int(combine(0, 512)[1]) == 0
    assert int(combine(0, 513)[1]) == -1
    half_offset = 1 << (W - 21)
    assert [int(round_offset(v, W)) for v in (half_offset - 1, half_offset, -half_offset, -half_offset - 1)] \
        == [0, 1, 0, -1]
    half_slope = 1 << (W - 18)
    assert [int(round_slope(v, W)) for v in (half_slope - 1, half_slope, -half_slope, -half_slope - 1)] \
        == [0, 1, 0, -1]


def test_saturation():
    assert int(combine(1 << 24, 1 << 24)[0]) == 16383
    assert int(combine(-5000, 0)[0]) == 0
    assert int(combine(1 << 21, 0)[1]) == 2047
    assert int(combine(0, (1 << 21) + 1024)[1]) == -2048
    assert int(round_offset((1 << (W - 1)) - 1, W)) == (1 << 19) - 1
    assert int(round_slope((1 << (W - 1)) - 1, W)) == (1 << 16) - 1
    assert int(round_offset(-(1 << (W - 1)), W)) == -(1 << 19)
    assert int(wrap(1 << 31, 32)) == -(1 << 31)
    assert int(wrap((1 << 31) + 4, 32)) == -(1 << 31) + 4


def test_accept_rule():
    assert not accepted(31 >> 5, 32 >> 5)
    assert accepted(64 >> 5, 95 >> 5)
    assert not accepted(4095 >> 5, 0)


def test_ctrl_check():
    p = Params(W)
    assert ctrl_valid(CTRL_RESET, p)
    assert ctrl_valid(ctrl_word(1, 13, 15, 26), p)
    assert not ctrl_valid(ctrl_word(1, 13, 15, 25), p)
    assert not ctrl_valid(ctrl_word(1, 14, 16, 27), p)
    assert not ctrl_valid(ctrl_word(1, 3, 5, 16), p)
    assert not ctrl_valid(ctrl_word(1, 4, 16, 27), p)
    assert not ctrl_valid(ctrl_word(1, 4, 6, 27), p)
    assert ctrl_valid(ctrl_word(1, 4, 7, 18), p)
    assert not ctrl_valid(ctrl_word(1, 4, 7, 17), p)


def test_one_update():
    samples = 400
    codes = np.full((samples, 16), 1000)
    codes[201:203, 0] = 1023
    codes_b = codes.copy()
    codes_b[143, 0] = 1003
    model = ThawLinModel(codes, codes_b, [Operation(4, "write", CTRL, ctrl_word(1, 4, 6, 17))]).run()
    block = model.blocks[0]
    assert (block["first"], block["end"]) == (143, 159)
    assert int(model.error[143, 0]) == -12
    assert [int(model.acc_offset[h, 0, 31]) for h in (0, 1)] == [260059136, 260034560]
    assert [int(model.acc_slope[h, 0, 31]) for h in (0, 1)] == [134334464, 134100992]
    assert int(model.acc_offset[0, 1, 31]) == 260046848
    assert [int(model.table_offset[h, 0, 31]) for h in (0, 1)] == [63491, 63485]
    assert [int(model.table_slope[h, 0, 31]) for h in (0, 1)] == [4100, 4092]
    # level 31 is written at B+46, so sample B+43 is the first to read it
    assert [int(model.error[n, 0]) for n in (159 + 42, 159 + 43)] == [0, 1]
    assert int(model.sample[159 + 43, 0]) == 4092
    assert model.blocks[1]["first"] == 159 + 139


def test_slope_range():
    # DC at residual 31 with the halves' offsets split by 398 output LSBs, the steps at their
    # lower limits: the error shrinks by the loop's factor and the halves' mean never moves.
    for width in (24, 32):
        p = Params(width)
        k = min(12, p.k_max)
        offset_a = identity_offset(110, width) + (199 << (width - 16))
        offset_b = identity_offset(110, width) - (199 << (width - 16))
        slope_a = slope_b = identity_slope(width)
        magnitudes = []
        for _ in range(10):
            y_a = correct(round_offset(offset_a, width), round_slope(slope_a, width), 31)
            y_b = correct(round_offset(offset_b, width), round_slope(slope_b, width), 31)
            sample, error = (int(v) for v in combine(y_a, y_b))
            assert sample == 14204, (width, sample)
            magnitudes.append(abs(error))
            d_o, d_s = (int(v) << k for v in lms_steps(error, 62, k + 2, k + 13, width))
            offset_a, offset_b = int(wrap(offset_a - d_o, width)), int(wrap(offset_b + d_o, width))
            slope_a, slope_b = int(wrap(slope_a - d_s, width)), int(wrap(slope_b + d_s, width))
        assert magnitudes[:4] == [398, 175, 77, 34], (width, magnitudes)
        assert all(b <= (44 * a + 99) // 100 + 1 for a, b in zip(magnitudes, magnitudes[1:]))
        assert slope_a + slope_b == 2 * identity_slope(width)


def main():
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # report every test, not only the first failure
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
