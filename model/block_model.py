import numpy as np

from params import ACC_WIDTH
from thaw_lin_model import (CHANNELS, HALVES, LEVELS, MONITOR_MAX, combine, correct, identity_offset,
                            identity_slope, lms_steps, round_offset, round_slope, wrap)


class BlockModel:
    """Adaptation one block at a time. The block's tables are constant and its accumulator steps commute."""

    def __init__(self, acc_width=ACC_WIDTH, channels=CHANNELS):
        self.width = acc_width
        self.channels = channels
        shape = (HALVES, channels, LEVELS)
        self.acc_offset = np.broadcast_to(identity_offset(np.arange(LEVELS), acc_width), shape).copy()
        self.acc_slope = np.full(shape, identity_slope(acc_width), dtype=np.int64)
        self.update_tables()

    def update_tables(self):
        self.table_offset = round_offset(self.acc_offset, self.width)
        self.table_slope = round_slope(self.acc_slope, self.width)

    def correct(self, codes_a, codes_b):
        codes_a = np.asarray(codes_a, dtype=np.int64)
        codes_b = np.asarray(codes_b, dtype=np.int64)
        lane = np.arange(self.channels)
        level_a, level_b = codes_a >> 5, codes_b >> 5
        y_a = correct(self.table_offset[0, lane, level_a], self.table_slope[0, lane, level_a], codes_a & 31)
        y_b = correct(self.table_offset[1, lane, level_b], self.table_slope[1, lane, level_b], codes_b & 31)
        return combine(y_a, y_b)

    def _add(self, half, level, step_offset, step_slope):
        index = (np.arange(self.channels) * LEVELS + level).ravel()
        offset = np.zeros(self.channels * LEVELS, dtype=np.int64)
        slope = np.zeros(self.channels * LEVELS, dtype=np.int64)
        np.add.at(offset, index, step_offset.ravel())
        np.add.at(slope, index, step_slope.ravel())
        self.acc_offset[half] = wrap(self.acc_offset[half] + offset.reshape(self.channels, LEVELS), self.width)
        self.acc_slope[half] = wrap(self.acc_slope[half] + slope.reshape(self.channels, LEVELS), self.width)

    def run_block(self, codes_a, codes_b, mu_o, mu_s, rule="same level"):
        """One block of samples, shape (2^k, channels), then its update. Returns sample, e and the monitor sums."""
        codes_a = np.asarray(codes_a, dtype=np.int64)
        codes_b = np.asarray(codes_b, dtype=np.int64)
        sample, error = self.correct(codes_a, codes_b)
        monitor = np.minimum((error * error).sum(axis=0), MONITOR_MAX)
        level_a, level_b = codes_a >> 5, codes_b >> 5
        if rule == "same level":
            hit = level_a == level_b
            d_o, d_s = lms_steps(error * hit, (codes_a & 31) + (codes_b & 31), mu_o, mu_s, self.width)
            self._add(0, level_a, -d_o, -d_s)
            self._add(1, level_a, d_o, d_s)
        elif rule == "own level":
            # the earlier rule: each half at its own level, regressor from the mean code
            total = codes_a + codes_b
            d_o, d_s_a = lms_steps(error, total - 64 * level_a, mu_o, mu_s, self.width)
            _, d_s_b = lms_steps(error, total - 64 * level_b, mu_o, mu_s, self.width)
            self._add(0, level_a, -d_o, -d_s_a)
            self._add(1, level_b, d_o, d_s_b)
        else:
            raise ValueError(rule)
        self.update_tables()
        return sample, error, monitor
