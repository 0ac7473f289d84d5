#!/usr/bin/env python3
import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import params
from converters import (MID_SCALE, WORKLOAD_TONES, bow_and_s_curve, ideal_pair, multitone, ripple_and_bow,
                        sine)
from thaw_lin_model import (ACTIVE_CTRL, BLOCK_COUNT, CHANNELS, CONFIG_TAKE, CONVERGED, COUNT_STEP, CTRL,
                            CTRL_TO_BLOCK, INIT_SERVE, LEVELS, MON_RESULT, MON_THRESHOLD, MONITOR_LATCH,
                            N_FIRST, NEXT_BLOCK, OUTPUT_DELAY, STATUS, TABLE_READ, WIN_CMD, WIN_HI, WIN_LO,
                            ADAPTING_FALL, Operation, ThawLinModel, ctrl_word, identity_offset, identity_slope,
                            pack_samples)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Every expectation holds for a register access performed anywhere from 1 to
# 64 clk edges after its line's edge. A transfer is taken to end within 96
# edges after the access, so a line follows the last by at least 160 edges.
DELAY_MIN = 1
DELAY_MAX = 64
TRANSFER = 96

FIRST_BLOCK = INIT_SERVE + CTRL_TO_BLOCK
OP_WRITE, OP_READ, OP_END = 0x01, 0x02, 0x00
ALL = 0xFFFFFFFF


def code(level, residual):
    return np.asarray(level) * 32 + np.asarray(residual)


def ctrl_at_limits(enable, k):
    return ctrl_word(enable, k, k + 2, k + 13)


def window_command(channel, half, level, write):
    return (level & 0x7F) | ((channel & 0xF) << 8) | ((half & 1) << 12) | ((1 if write else 0) << 16)


class Case:
    def __init__(self, name):
        self.name = name
        self.text = ""
        self.codes_a = None
        self.codes_b = None
        self.ops = []

    def next_edge(self, earliest=0):
        if not self.ops:
            return earliest
        return max(earliest, max(self.ops[-1][0] + DELAY_MAX, INIT_SERVE) + TRANSFER)

    def _add(self, kind, address, data, edge, require):
        earliest = self.next_edge()
        edge = earliest if edge is None else edge
        if edge < earliest:
            raise ValueError(f"{self.name}: operation at edge {edge} before {earliest}")
        self.ops.append([edge, kind, address, data & ALL, require])
        return edge

    def write(self, address, data, edge=None):
        return self._add("write", address, data, edge, 0)

    def read(self, address, edge=None, require=ALL):
        return self._add("read", address, 0, edge, require)

    def readback(self, channel, half, level):
        self.write(WIN_CMD, window_command(channel, half, level, False))
        self.read(WIN_LO)
        return self.read(WIN_HI)

    def window_write(self, channel, half, level, offset, slope):
        self.write(WIN_LO, offset)
        self.write(WIN_HI, slope)
        return self.write(WIN_CMD, window_command(channel, half, level, True))


def schedule(ks, first=FIRST_BLOCK):
    """Blocks (first sample, end) for a run of blocks of 2^k samples, each starting 139 after the last end."""
    blocks = []
    for k in ks:
        blocks.append((first, first + (1 << k)))
        first = first + (1 << k) + NEXT_BLOCK
    return blocks


def place_clear_of(case, earliest, ranges, latest=None):
    """First legal edge from which a 64-edge access window misses every range of edges, or None."""
    edge = case.next_edge(earliest)
    moved = True
    while moved:
        moved = False
        for low, high in ranges:
            if edge + DELAY_MIN <= high and edge + DELAY_MAX >= low:
                edge = high
                moved = True
        if latest is not None and edge > latest:
            return None
    return edge


def monitor_ranges(blocks):
    return [(end + MONITOR_LATCH[0], end + MONITOR_LATCH[1]) for _, end in blocks]


def take_ranges(blocks):
    return [(end + CONFIG_TAKE - 1, end + CONFIG_TAKE) for _, end in blocks]


def count_ranges(blocks):
    return [(end + COUNT_STEP[0], end + COUNT_STEP[1]) for _, end in blocks]


# CASES

def case_workload(p):
    k = min(8, p.k_max)
    case = Case("workload")
    samples = 20000
    half_a, half_b = bow_and_s_curve(noise=1.0, seed=11)
    x = multitone(samples + 4000, WORKLOAD_TONES)
    codes_a, codes_b = half_a.convert(x), half_b.convert(x)
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, ctrl_at_limits(1, k), edge=4)
    case.write(MON_THRESHOLD, 0)
    blocks = schedule([k] * (len(codes_a) // (1 << k)))
    case.read(ACTIVE_CTRL)
    case.read(STATUS)
    latch = monitor_ranges(blocks)
    edge = 14500
    for channel in range(CHANNELS):
        edge = place_clear_of(case, edge, latch)
        case.read(MON_RESULT + 4 * channel, edge)
    edge = place_clear_of(case, 0, latch)
    case.read(CONVERGED, edge)
    edge = place_clear_of(case, 0, count_ranges(blocks), latest=case.next_edge() + 2000)
    if edge is not None:
        case.read(BLOCK_COUNT, edge)
    case.read(CTRL)
    samples = max(samples, case.next_edge() + 60)
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    case.threshold_from = "converged"
    case.text = (
        f"Sustained traffic on all 32 half-converter streams. The input is three tones at about 95% of full "
        f"scale. Half A has a mid-scale bow of 2.5 LSB and a gain error of +0.4%, half B a third-order "
        f"S-curve of 3 LSB and steps of up to 1 LSB every 512 codes, each sub-ADC has its own offset "
        f"(0.5 LSB at most) and gain (0.1% at most), and each stream has 1 LSB rms of its own noise. A CTRL "
        f"write (k = {k}, mu_offset = {k + 2}, mu_slope = {k + 13}) waits during initialisation, so the "
        f"first block starts at sample {FIRST_BLOCK} and adaptation runs to the end. MON_THRESHOLD is set "
        f"between the channels' results so that 8 of the 16 CONVERGED flags are set, and every "
        f"MON_RESULT, CONVERGED and BLOCK_COUNT is read at a time when its value is certain.")
    return case


HIT_LEVELS = [10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 110]
HIT_PATTERN = [
    (0, 10), (1, 10),
    (3, 20), (5, 20),
    (7, 30), (10, 30),
    (12, 40), (16, 40),
    (18, 50), (23, 50),
    (25, 60), (26, 60), (27, 60), (28, 60),
    (30, 70), (32, 70), (33, 70),
    (35, 80), (36, 80), (38, 80),
    (40, 90), (43, 90), (44, 90), (45, 90),
    (47, 100), (49, 100), (51, 100),
    (53, 110), (58, 110), (59, 110), (63, 110),
]
HIT_MISSES = [(48, 100, 0), (50, 100, 1)]  # only this half at the level: not accepted
HIT_SPAN = 64


def hit_block(length, seed):
    rng = np.random.default_rng(seed)
    codes_a = np.zeros((length, CHANNELS), dtype=np.int64)
    codes_b = np.zeros((length, CHANNELS), dtype=np.int64)
    for channel in range(CHANNELS):
        shift = channel % 6
        for copy in range(length // HIT_SPAN):
            base = copy * HIT_SPAN
            offsets = np.arange(HIT_SPAN)
            filler = code(120 + offsets % 8, 16)
            codes_a[base:base + HIT_SPAN, channel] = filler
            codes_b[base:base + HIT_SPAN, channel] = filler
            for offset, level in HIT_PATTERN:
                n = base + (offset + shift) % HIT_SPAN
                while True:
                    r_a, r_b = rng.integers(0, 32, 2)
                    if abs(int(r_a) - int(r_b)) >= 8:
                        break
                codes_a[n, channel] = code(level, r_a)
                codes_b[n, channel] = code(level, r_b)
            for offset, level, half in HIT_MISSES:
                n = base + (offset + shift) % HIT_SPAN
                own = code(level, rng.integers(0, 32))
                other = code(level - 1, rng.integers(0, 32))
                codes_a[n, channel], codes_b[n, channel] = (own, other) if half == 0 else (other, own)
    return codes_a, codes_b


def filler_stream(samples, seed):
    rng = np.random.default_rng(seed)
    level = (np.arange(samples)[:, None] // 16 + 7 * np.arange(CHANNELS)[None, :]) % LEVELS
    codes_a = code(level, rng.integers(0, 32, (samples, CHANNELS)))
    codes_b = code(level, rng.integers(0, 32, (samples, CHANNELS)))
    return codes_a, codes_b


def case_hits(p):
    k = min(7, p.k_max)
    case = Case("hits")
    blocks = schedule([k, k])
    (first0, end0), (first1, end1) = blocks
    samples = 10000
    codes_a, codes_b = filler_stream(samples, 5)
    idle = code(120 + np.arange(samples) % 8, 16)
    codes_a[:end1 + NEXT_BLOCK] = idle[:end1 + NEXT_BLOCK, None]
    codes_b[:end1 + NEXT_BLOCK] = idle[:end1 + NEXT_BLOCK, None]
    block_a, block_b = hit_block(1 << k, 41)
    for first, end in blocks:
        codes_a[first:end], codes_b[first:end] = block_a, block_b
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, ctrl_at_limits(1, k), edge=4)
    stop = case.write(CTRL, ctrl_at_limits(0, k), edge=case.next_edge(first1))
    assert stop + DELAY_MAX <= end1 + CONFIG_TAKE - 1
    case.read(STATUS, case.next_edge(end1 + ADAPTING_FALL[1]))
    for level in HIT_LEVELS:
        case.readback(0, 0, level)
    case.readback(0, 1, 30)
    case.readback(1, 0, 50)
    case.readback(6, 1, 20)
    case.read(BLOCK_COUNT)
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    case.text = (
        f"Accumulator hit distances. Two blocks of 2^{k} samples run with the steps at their limits "
        f"(mu_offset = {k + 2}, mu_slope = {k + 13}). In every block, channel 0 hits levels 10, 20, 30, 40 "
        f"and 50 at distances 1, 2, 3, 4 and 5, and levels 60 to 110 in chains that mix the distances "
        f"(1-1-1, 2-1, 1-2, 3-1-1, 2-2 across a sample in which only one half is at the level, and 5-1-4). "
        f"Both halves of a hit are at the level with residuals at least 8 apart, so every hit carries a "
        f"large step. Channel c repeats the pattern c mod 6 samples later with its own residuals, "
        f"so every level is also hit in other lanes and channels at distances 0 to 5. Between hits the "
        f"halves sit at levels 120 to 127 with equal codes, which gives zero steps. A CTRL write with "
        f"adapt_en clear, performed during the second block, stops adaptation after that block's update. "
        f"The accumulators of channel 0 half A at every hit level, and of three other lanes at one hit "
        f"level each, are then read through the coefficient window and checked exactly.")
    return case


def case_collide(p):
    k = min(7, p.k_max)
    case = Case("collide")
    (first0, end0), = schedule([k])
    samples = 6000
    rng = np.random.default_rng(3)
    channels = np.arange(CHANNELS)
    codes_a = np.zeros((samples, CHANNELS), dtype=np.int64)
    codes_b = np.zeros((samples, CHANNELS), dtype=np.int64)

    # level 127 around the first valid sample, whose read meets the last initialisation write
    codes_a[:first0] = code(127, rng.integers(0, 32, (first0, CHANNELS)))
    codes_b[:first0] = code(127, rng.integers(0, 32, (first0, CHANNELS)))
    codes_a[N_FIRST] = code(127, (3 * channels) % 32)
    codes_b[N_FIRST] = code(127, (7 * channels + 5) % 32)
    codes_b[N_FIRST + 2:first0:3] = code(126, 9)

    # block: every lane hits every level once with a large error
    for i in range(1 << k):
        level = (i + 9 * channels) % LEVELS
        even = (i + channels) % 2 == 0
        codes_a[first0 + i] = code(level, np.where(even, 31, 0))
        codes_b[first0 + i] = code(level, np.where(even, 0, 31))

    # pause: sample B+12+L reads level L on the edge that the update engine writes it
    for n in range(end0, end0 + NEXT_BLOCK + 1):
        level = np.clip(n - end0 - 12, 0, LEVELS - 1)
        shift_a = np.zeros(CHANNELS, dtype=np.int64)
        shift_b = np.zeros(CHANNELS, dtype=np.int64)
        shift_b[12], shift_a[13], shift_a[14], shift_b[14], shift_a[15], shift_b[15] = -1, 1, -1, -1, 1, 1
        codes_a[n] = code(np.clip(level + shift_a, 0, LEVELS - 1), 31 - channels)
        codes_b[n] = code(np.clip(level + shift_b, 0, LEVELS - 1), channels)

    # stopped: four lanes stay on the levels that the window writes
    start = end0 + NEXT_BLOCK + 1
    later_a, later_b = filler_stream(samples - start, 9)
    codes_a[start:], codes_b[start:] = later_a, later_b
    window = [(0, 0, 127, (1 << (p.acc_width - 1)) - 1, identity_slope(p.acc_width), 10, 12),
              (5, 1, 64,
               int(identity_offset(64, p.acc_width)) + 5 * (1 << (p.acc_width - 20)) + (1 << (p.acc_width - 21)),
               identity_slope(p.acc_width) - 3 * (1 << (p.acc_width - 14)) - (1 << (p.acc_width - 15)), 20, 17),
              (10, 0, 0, -(1 << (p.acc_width - 1)), identity_slope(p.acc_width), 3, 5),
              (15, 1, 100, int(identity_offset(100, p.acc_width)), -(1 << (p.acc_width - 1)), 25, 27)]
    for channel, half, level, _, _, r_a, r_b in window:
        codes_a[start:, channel] = code(level, r_a)
        codes_b[start:, channel] = code(level, r_b)
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, ctrl_at_limits(1, k), edge=4)
    stop = case.write(CTRL, ctrl_at_limits(0, k))
    assert stop + DELAY_MAX <= end0 + CONFIG_TAKE - 1
    edge = case.next_edge(end0 + ADAPTING_FALL[1])
    case.read(STATUS, edge)
    for channel, half, level, offset, slope, _, _ in window:
        case.window_write(channel, half, level, offset, slope)
    case.read(STATUS)
    case.readback(0, 0, 127)
    case.readback(5, 1, 64)
    case.readback(3, 0, 50)
    case.read(WIN_CMD)
    case.allow_alternative = True
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    case.text = (
        f"Collisions at the table write port. Every lane reads level 127 at sample {N_FIRST}, on the edge "
        f"of the last initialisation write. One block of 2^{k} samples then hits every level of every lane "
        f"once with an error of 124 LSB, so that its update changes every table word. During the pause, "
        f"sample B+12+L reads level L in every lane of channels 0 to 11, on the edge at which the update "
        f"engine writes that level, and channels 12 to 15 read one level below or above in one or both "
        f"halves. A CTRL write in the block stops adaptation after the update. Four window writes then "
        f"change a level that its channel reads on every sample: channel 0 half A level 127 to the largest "
        f"offset (table offset and sample saturate), channel 5 half B level 64 to offset and slope exactly "
        f"half a table LSB from a rounding step, channel 10 half A level 0 to the most negative offset, and "
        f"channel 15 half B level 100 to the most negative slope. The outputs of samples whose table read "
        f"may meet a window write carry the old pair as the alternative (flags bit 1), with the new pair "
        f"as expected. Window reads then check two written words and one word from the update.")
    return case


def case_dc(p):
    k0 = min(8, p.k_max)
    k = p.k_max
    level = 80
    case = Case("dc")
    (first0, end0), (first1, end1), (first2, end2) = schedule([k0, k, k])
    channels = np.arange(CHANNELS)
    spread = 2 + (5 * channels) % 15
    samples = end2 + 8000
    codes_a = np.full((samples, CHANNELS), code(level, 31), dtype=np.int64)
    codes_b = np.full((samples, CHANNELS), code(level, 31), dtype=np.int64)
    codes_b[:first1] = code(level, 31 - spread)
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, ctrl_at_limits(1, k0), edge=4)
    retune = case.write(CTRL, ctrl_at_limits(1, k))
    assert retune + DELAY_MAX <= end0 + CONFIG_TAKE - 1
    watched = list(range(CHANNELS))
    running = schedule([k0] + [k] * 64)
    for channel in watched:
        case.read(MON_RESULT + 4 * channel, place_clear_of(case, end1, monitor_ranges(running)))
    case.write(CTRL, ctrl_at_limits(0, k), place_clear_of(case, 0, take_ranges(running)))
    blocks = model_blocks(case, p)
    end = blocks[-1][1]
    for channel in watched:
        case.read(MON_RESULT + 4 * channel, place_clear_of(case, end, monitor_ranges(blocks)))
    case.read(BLOCK_COUNT, case.next_edge(end + COUNT_STEP[1]))
    case.read(STATUS)
    case.read(ACTIVE_CTRL)
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    case.text = (
        f"DC input at residual 31 of level {level}, the worst case for the loop gain. A first block of "
        f"2^{k0} samples (mu_offset = {k0 + 2}, mu_slope = {k0 + 13}) has half B 2 to 16 codes below half "
        f"A at the same level, so that its update pulls the two halves' tables of level {level} apart. A "
        f"CTRL write during that block retunes to the largest block, 2^{k} samples, with mu_offset = "
        f"{k + 2} and mu_slope = {k + 13}. From the second block on both halves are at code "
        f"{code(level, 31)}, and each block's update multiplies the error by about -0.44, so it changes sign "
        f"and shrinks from block to block. MON_RESULT of every channel is read after the second "
        f"block and again after block {len(blocks)}, the last before adaptation stops.")
    return case


def case_sine(p):
    k = p.k_max
    case = Case("sine")
    (first0, end0), (first1, end1) = schedule([k, k])
    samples = end1 + 8000
    half_a, half_b = bow_and_s_curve(noise=1.0, seed=51)
    x = sine(samples, 0.0123457, amplitude=MID_SCALE)
    case.codes_a, case.codes_b = half_a.convert(x), half_b.convert(x)

    case.write(CTRL, ctrl_at_limits(1, k), edge=4)
    watched = list(range(CHANNELS))
    running = schedule([k] * 64)
    for channel in watched:
        case.read(MON_RESULT + 4 * channel, place_clear_of(case, end0, monitor_ranges(running)))
    case.write(CTRL, ctrl_at_limits(0, k), place_clear_of(case, 0, take_ranges(running)))
    blocks = model_blocks(case, p)
    end = blocks[-1][1]
    for channel in watched:
        case.read(MON_RESULT + 4 * channel, place_clear_of(case, end, monitor_ranges(blocks)))
    case.read(BLOCK_COUNT, case.next_edge(end + COUNT_STEP[1]))
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = case.codes_a[:samples], case.codes_b[:samples]
    case.text = (
        f"Full-scale sine (amplitude 2047.5 codes, 0.0123457 cycles per converter sample) through the same "
        f"two half-converter models as the workload, with 1 LSB rms of noise in each stream, at the largest "
        f"block length 2^{k} with mu_offset = {k + 2} and mu_slope = {k + 13}. Adaptation runs for "
        f"{len(blocks)} blocks and then stops. MON_RESULT of every channel is read after the first and the "
        f"last block.")
    return case


def case_noise(p):
    k = min(8, p.k_max)
    case = Case("noise")
    blocks = schedule([k] * 4)
    samples = 8000
    half_a, half_b = ideal_pair(noise=1.0, seed=61)
    x = sine(samples, 0.0002, amplitude=100.0, centre=2000.0)
    codes_a, codes_b = half_a.convert(x), half_b.convert(x)
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, ctrl_at_limits(1, k), edge=4)
    first3, end3 = blocks[3]
    stop = case.write(CTRL, ctrl_at_limits(0, k), edge=case.next_edge(first3))
    assert stop + DELAY_MAX <= end3 + CONFIG_TAKE - 1
    case.read(STATUS, case.next_edge(end3 + ADAPTING_FALL[1]))
    hits = np.zeros((CHANNELS, LEVELS), dtype=np.int64)
    for first, end in blocks:
        same = (codes_a[first:end] >> 5) == (codes_b[first:end] >> 5)
        for channel in range(CHANNELS):
            hits[channel] += np.bincount(codes_a[first:end, channel][same[:, channel]] >> 5, minlength=LEVELS)
    case.busiest = {}
    for channel in (0, 9):
        levels = [int(level) for level in np.argsort(-hits[channel], kind="stable")[:2]]
        case.busiest[channel] = levels
        for level in levels:
            case.readback(channel, 0, level)
            case.readback(channel, 1, level)
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    case.text = (
        f"Ideal halves with 1 LSB rms of independent noise in each stream, on a slow sine of 100 codes "
        f"amplitude around code 2000 that moves across levels {(codes_a >> 5).min()} to "
        f"{(codes_a >> 5).max()}. Four blocks of 2^{k} samples run "
        f"with mu_offset = {k + 2} and mu_slope = {k + 13}, then adaptation stops. For channels 0 and 9 the "
        f"two levels with the most accepted samples are read back in both halves. The A and B words of each "
        f"level add up to twice the identity word, as the equal and opposite steps require, and the "
        f"generator checks this.")
    return case


def case_retune(p):
    k0 = min(10, p.k_max)
    k1 = 11 if p.k_max >= 11 else k0 - 1
    k2 = p.k_min + 1
    config0 = ctrl_at_limits(1, k0)
    config1 = ctrl_word(1, k1, min(k1 + 3, p.mu_o_max), min(k1 + 14, p.mu_s_max))
    config2 = ctrl_word(0, k2, k2 + 3, k2 + 14)
    config3 = ctrl_word(0, p.k_min, p.k_min + 3, p.k_min + 14)
    case = Case("retune")
    samples = 12000
    half_a, half_b = ripple_and_bow(noise=1.0, seed=71)
    x = multitone(samples, WORKLOAD_TONES)
    codes_a, codes_b = half_a.convert(x), half_b.convert(x)
    codes_a[:, 15], codes_b[:, 15] = 4095, 0  # stuck halves: e saturates and is never accepted
    case.codes_a, case.codes_b = codes_a, codes_b

    case.write(CTRL, config0, edge=4)
    retune = case.write(CTRL, config1)
    (first0, end0), = model_blocks(case, p)[:1]
    assert retune + DELAY_MAX < end0 + CONFIG_TAKE
    case.read(CTRL)
    if case.next_edge() + DELAY_MAX < end0 + CONFIG_TAKE:
        case.read(ACTIVE_CTRL)
    case.write(WIN_LO, 0x5A5A5A5A)
    case.write(WIN_HI, 0xA5A5A5A5)
    case.write(WIN_CMD, window_command(3, 0, 60, True))
    case.read(STATUS)
    case.write(STATUS, 0x8)
    case.read(ACTIVE_CTRL, case.next_edge(end0 + CONFIG_TAKE + 1))
    blocks = model_blocks(case, p)
    case.read(MON_RESULT + 4 * 15, place_clear_of(case, 0, monitor_ranges(blocks)))
    case.read(STATUS)
    stop = case.write(CTRL, config2)
    blocks = model_blocks(case, p)
    first1, end1 = blocks[-1]
    last = len(blocks)
    assert first1 <= stop + DELAY_MAX and stop + DELAY_MAX < end1 + CONFIG_TAKE
    case.read(CTRL)
    if case.next_edge() + DELAY_MAX < end1 + CONFIG_TAKE:
        case.read(ACTIVE_CTRL)
    edge = place_clear_of(case, 0, count_ranges(blocks), latest=end1)
    if edge is not None and edge + DELAY_MAX < end1 + COUNT_STEP[0]:
        case.read(BLOCK_COUNT, edge)
    edge = case.next_edge(end1)
    if edge + DELAY_MAX < end1 + ADAPTING_FALL[0]:
        case.read(STATUS, edge)
    case.read(STATUS, case.next_edge(end1 + ADAPTING_FALL[1]))
    case.read(ACTIVE_CTRL)
    case.read(BLOCK_COUNT, case.next_edge(end1 + COUNT_STEP[1]))
    case.read(MON_RESULT + 4 * 15)
    case.read(MON_RESULT)
    case.readback(3, 0, 60)
    for config in (ctrl_word(0, p.k_min - 1, p.k_min + 1, p.k_min + 12),
                   ctrl_word(0, p.k_max + 1, p.mu_o_max, p.k_max + 14),
                   ctrl_word(0, p.k_min, p.k_min + 1, p.k_min + 13),
                   ctrl_word(0, p.k_min, p.mu_o_max + 1, p.k_min + 13),
                   ctrl_word(0, p.k_min, p.k_min + 2, p.k_min + 12),
                   ctrl_word(0, p.k_min, p.k_min + 2, p.mu_s_max + 1),
                   ctrl_word(0, p.k_min, p.k_min + 3, p.k_min + 13)):
        case.write(CTRL, config | 1)
        case.read(STATUS)
        case.write(STATUS, 0x4)
    case.read(CTRL)
    case.read(ACTIVE_CTRL)
    case.write(CTRL, config3 | 0xE0E0E0FE)
    case.read(CTRL)
    case.read(ACTIVE_CTRL)
    case.read(STATUS)
    samples = case.next_edge() + 60
    case.codes_a, case.codes_b = codes_a[:samples], codes_b[:samples]
    saturates = k1 >= 11
    case.text = (
        f"Configuration changes. The input is the workload's three tones through a second pair of "
        f"half-converter models (half A a ripple of 1.5 LSB with a period of 1024 codes and a gain error "
        f"of -0.3%, half B a bow of -2 LSB and steps of 1 LSB every 512 codes). Channel 15 has half A "
        f"stuck at 4095 and half B at 0, so its error saturates at 2047 and is never accepted. The first "
        f"block runs with k = {k0} and the steps at their limits. A CTRL write performed in that block sets "
        f"k = {k1}, mu_offset = {min(k1 + 3, p.mu_o_max)} and mu_slope = {min(k1 + 14, p.mu_s_max)}, which "
        f"CTRL shows at once and ACTIVE_CTRL only after the block's update. A window write command while "
        f"adaptation runs is rejected and sets window_reject, which is read and cleared, and the level it "
        f"named is read back unchanged at the end. A CTRL write in block {last} clears adapt_en and "
        f"sets k = {k2}, and adaptation stops after that block's update. STATUS shows adapting high "
        f"during that update and low after it. "
        + (f"MON_RESULT of channel 15 is 1024 x 2047^2 = 4290774016 after the first block and saturates "
           f"at 0xFFFFFFFF after the second. " if saturates and last == 2 else "")
        + f"With adaptation stopped, seven CTRL writes with adapt_en set each break one bound of the set "
        f"check (k below K_MIN, k above K_MAX, which also puts mu_offset below k+2, mu_offset below k+2, "
        f"mu_offset above MU_O_MAX, mu_slope = k+12, mu_slope above MU_S_MAX, and mu_slope = k+13 with "
        f"mu_offset = k+3, below mu_offset+11). Each sets ctrl_reject, "
        f"which is read and cleared, and CTRL and ACTIVE_CTRL keep their values. A last valid write with "
        f"every reserved bit set is taken into ACTIVE_CTRL at once, since adaptation is stopped, and reads "
        f"back without the reserved bits.")
    return case


CASES = [case_workload, case_hits, case_collide, case_dc, case_sine, case_noise, case_retune]


# BUILD

def model_blocks(case, p):
    """Blocks (first sample, end) that the operations so far give, from the model."""
    operations = [Operation(edge, kind, address, data) for edge, kind, address, data, _ in case.ops]
    model = ThawLinModel(case.codes_a, case.codes_b, operations, delay=DELAY_MIN,
                         length=len(case.codes_a) + OUTPUT_DELAY - 1, acc_width=p.acc_width).run()
    return [(block["first"], block["end"]) for block in model.blocks]


def run_model(case, operations, length, delay, acc_width):
    return ThawLinModel(case.codes_a, case.codes_b, operations, delay=delay, length=length,
                        acc_width=acc_width).run()


def evaluate(case, p):
    samples = len(case.codes_a)
    length = samples + OUTPUT_DELAY - 1
    last = max(case.ops[-1][0] + DELAY_MAX, INIT_SERVE) + TRANSFER
    if last > length:
        raise ValueError(f"{case.name}: operations run to edge {last}, past the end at {length}")
    operations = [Operation(edge, kind, address, data) for edge, kind, address, data, _ in case.ops]
    early = run_model(case, operations, length, DELAY_MIN, p.acc_width)
    late = run_model(case, operations, length, DELAY_MAX, p.acc_width)

    def plan(model):
        return [(b["first"], b["end"], b["k"], b["mu_o"], b["mu_s"]) for b in model.blocks]
    if plan(early) != plan(late):
        raise ValueError(f"{case.name}: the block sequence depends on register timing")

    reads = []
    for index, (edge, kind, address, data, require) in enumerate(case.ops):
        if kind != "read":
            reads.append(None)
            continue
        first, last = early.performed[index], late.performed[index]
        value_early, mask_early = early.read(address, first, last)
        value_late, mask_late = late.read(address, first, last)
        mask = mask_early & mask_late & ~(value_early ^ value_late) & ALL
        if mask & require != require:
            raise ValueError(f"{case.name}: read of 0x{address:04x} at edge {edge} is uncertain in "
                             f"0x{require & ~mask & ALL:08x}")
        reads.append((value_early & mask, mask))
    return length, early, late, reads


def write_case(case, p, folder):
    length, early, late, reads = evaluate(case, p)
    if getattr(case, "threshold_from", None):
        index = case.ops.index(next(op for op in case.ops if op[2] == CONVERGED))
        performed = early.performed[index]
        latched = [b for b in early.blocks if b.get("monitor") is not None and b["end"] + MONITOR_LATCH[1] < performed]
        results = np.sort(latched[-1]["monitor"])
        threshold = int(results[CHANNELS // 2])
        if results[CHANNELS // 2 - 1] == threshold:
            raise ValueError("workload: monitor results tie at the median")
        for op in case.ops:
            if op[2] == MON_THRESHOLD:
                op[3] = threshold
        case.threshold_from = None
        length, early, late, reads = evaluate(case, p)

    os.makedirs(folder, exist_ok=True)
    samples = len(case.codes_a)
    lookup = np.array([f"{value:03x}" for value in range(4096)])
    order = np.concatenate([case.codes_b[:, ::-1], case.codes_a[:, ::-1]], axis=1)
    with open(os.path.join(folder, "stim.hex"), "w") as stream:
        stream.write("\n".join("".join(row) for row in lookup[order]))
        stream.write("\n")

    rows = range(N_FIRST, samples)
    window_edges = [(early.performed[i], late.performed[i]) for i, op in enumerate(case.ops)
                    if op[1] == "write" and op[2] == WIN_CMD]
    alternatives = 0
    lines = []
    for n in rows:
        expected = pack_samples(early.sample[n])
        alternative = pack_samples(late.sample[n])
        flags = 1
        if alternative != expected:
            if not getattr(case, "allow_alternative", False) or not any(
                    first <= n + TABLE_READ <= last for first, last in window_edges):
                raise ValueError(f"{case.name}: output of sample {n} depends on register timing")
            flags |= 2
            alternatives += 1
        lines.append(f"{flags:x}{expected:056x}{alternative:056x}")
    with open(os.path.join(folder, "expect.hex"), "w") as stream:
        stream.write("\n".join(lines))
        stream.write("\n")

    with open(os.path.join(folder, "ops.hex"), "w") as stream:
        for (edge, kind, address, data, _), read in zip(case.ops, reads):
            if kind == "write":
                stream.write(f"{edge:08x}{OP_WRITE:02x}{address:04x}{data:08x}{0:08x}\n")
            else:
                value, mask = read
                stream.write(f"{edge:08x}{OP_READ:02x}{address:04x}{value:08x}{mask:08x}\n")
        stream.write(f"{0:08x}{OP_END:02x}{0:04x}{0:08x}{0:08x}\n")

    with open(os.path.join(folder, "length.hex"), "w") as stream:
        stream.write(f"{length:08x}\n")

    size = sum(os.path.getsize(os.path.join(folder, name))
               for name in ("stim.hex", "expect.hex", "ops.hex", "length.hex"))
    return {"model": early, "length": length, "samples": samples, "size": size, "reads": reads,
            "alternatives": alternatives}


def check_noise_sums(case, info, p):
    model = info["model"]
    total = model.acc_offset[0] + model.acc_offset[1]
    identity = np.broadcast_to(2 * identity_offset(np.arange(LEVELS), p.acc_width), total.shape)
    modulus = 1 << p.acc_width
    if np.any((total - identity) % modulus) or np.any((model.acc_slope[0] + model.acc_slope[1]
                                                      - 2 * identity_slope(p.acc_width)) % modulus):
        raise ValueError("noise: the A and B accumulators do not add up to the identity")


README_HEAD = [
    "These vectors are generated. Do not edit them: run `python3 model/gen_cases.py` from the project "
    "root, which needs Python 3 and numpy, and commit the result. The generator runs the bit-exact model "
    "in model/thaw_lin_model.py with ACC_WIDTH = {acc_width} (model/params.py), and must be run again "
    "whenever ACC_WIDTH or the model changes.",

    "params.hex holds, one 8-digit hex value a line, ACC_WIDTH, K_MIN, K_MAX, MU_O_MAX and MU_S_MAX.",

    "Each folder holds one case in files that $readmemh reads. Edge numbers count clk edges after R, the "
    "first edge at which the first flop of the core reset synchroniser samples rst_n high. Line i of "
    "stim.hex is the sample captured at the pins on edge R+i, as {{adc_b_code, adc_a_code}} in 96 hex "
    "digits, and the last line is held after the end. Line j of expect.hex gives the pins after edge "
    "R+137+j, the output of sample 127+j, as {{flags[3:0], expected[223:0], alternative[223:0]}}. Flags "
    "bit 0 is the expected dout_valid, and bit 1 marks a line whose output may also equal the "
    "alternative, because a window write may or may not have reached the table read of that sample. The "
    "expected field then holds the output with the new word and the alternative the output with the old "
    "word. Each line of ops.hex is {{edge[31:0], op[7:0], addr[15:0], data[31:0], mask[31:0]}}, with op 01 "
    "for a write, 02 for a read that must give (csr_rdata & mask) == (data & mask), 03 for a wait, and 00 "
    "ending the list. length.hex gives the last edge after R that the run checks.",

    "Every expectation holds for a register access that the core performs anywhere from {delay_min} to "
    "{delay_max} clk edges after the edge of its line. Lines are at least {spacing} edges apart, which "
    "leaves every transfer time to end before the next one starts. A request issued before "
    "initialisation ends is performed at edge 136 exactly. Where the specification leaves the edge of a "
    "register change open (the monitor latch, the BLOCK_COUNT step, the fall of STATUS.adapting), a read "
    "either lies clear of the change or masks the bits that could differ.",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--acc-width", type=int, default=params.ACC_WIDTH)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    p = params.Params(arguments.acc_width)
    os.makedirs(arguments.out, exist_ok=True)

    with open(os.path.join(arguments.out, "params.hex"), "w") as stream:
        stream.write("".join(f"{value:08x}\n" for value in p.as_list()))

    paragraphs = []
    total_cycles = 0
    total_size = 0
    print(f"ACC_WIDTH {p.acc_width}  K_MAX {p.k_max}  MU_O_MAX {p.mu_o_max}  MU_S_MAX {p.mu_s_max}")
    print(f"{'case':10s} {'samples':>8s} {'length':>8s} {'blocks':>6s} {'ops':>4s} {'alt':>5s} {'bytes':>10s}")
    for make in CASES:
        case = make(p)
        if arguments.only and case.name not in arguments.only:
            continue
        info = write_case(case, p, os.path.join(arguments.out, case.name))
        if case.name == "noise":
            check_noise_sums(case, info, p)
        model = info["model"]
        blocks = [b for b in model.blocks if b["end"] <= info["samples"]]
        total_cycles += info["length"]
        total_size += info["size"]
        print(f"{case.name:10s} {info['samples']:8d} {info['length']:8d} {len(blocks):6d} {len(case.ops):4d} "
              f"{info['alternatives']:5d} {info['size']:10d}")
        paragraphs.append(f"{case.name}: {case.text} The run lasts {info['length']} clk edges after R, with "
                          f"{len(case.ops)} register operations.")
    print(f"{'total':10s} {'':8s} {total_cycles:8d} {'':6s} {'':4s} {'':5s} {total_size:10d}")

    if not arguments.only:
        head = [paragraph.format(acc_width=p.acc_width, delay_min=DELAY_MIN, delay_max=DELAY_MAX,
                                 spacing=DELAY_MAX + TRANSFER) for paragraph in README_HEAD]
        with open(os.path.join(arguments.out, "README"), "w") as stream:
            stream.write("\n\n".join(wrap_text(paragraph) for paragraph in head + paragraphs) + "\n")
    return 0


def wrap_text(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
