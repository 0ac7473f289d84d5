#!/usr/bin/env python3
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import params
from block_model import BlockModel
from converters import (WORKLOAD_TONES, bow_and_s_curve, ideal_pair, multitone, ripple_and_bow,
                        sine)
from thaw_lin_model import (CTRL, CTRL_TO_BLOCK, INIT_SERVE, LEVELS, NEXT_BLOCK, UPDATE_WRITE,
                            Operation, ThawLinModel, combine, correct, ctrl_word, identity_offset,
                            identity_slope, round_offset, round_slope)

W = params.ACC_WIDTH
P = params.Params(W)
FIRST_BLOCK = INIT_SERVE + CTRL_TO_BLOCK
OUTPUT_LSB = 1 << (W - 16)  # accumulator offset LSBs per output LSB


def table(headers, rows):
    cells = [[str(item) for item in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def block_start(index, k):
    return FIRST_BLOCK + index * ((1 << k) + NEXT_BLOCK)


# EQUIVALENCE OF THE BLOCK MODEL AND THE CYCLE MODEL

def equivalence():
    k = 6
    samples = 6000
    half_a, half_b = bow_and_s_curve(noise=1.0, seed=5)
    x = multitone(samples, WORKLOAD_TONES)
    codes_a, codes_b = half_a.convert(x), half_b.convert(x)
    operations = [Operation(4, "write", CTRL, ctrl_word(1, k, k + 2, k + 13))]
    cycle = ThawLinModel(codes_a, codes_b, operations).run()
    fast = BlockModel(W)
    lane = np.arange(16)
    compared = {"block samples (sample and e)": 0, "pause samples (sample and e)": 0, "table and accumulator words": 0, "monitor sums": 0}
    mismatches = 0

    for block in cycle.blocks:
        if "table_offset" not in block:
            continue
        first, end = block["first"], block["end"]
        old_offset, old_slope = fast.table_offset.copy(), fast.table_slope.copy()
        sample, error, monitor = fast.run_block(codes_a[first:end], codes_b[first:end], block["mu_o"], block["mu_s"])
        mismatches += np.count_nonzero(sample != cycle.sample[first:end])
        mismatches += np.count_nonzero(error != cycle.error[first:end])
        compared["block samples (sample and e)"] += sample.size + error.size
        mismatches += np.count_nonzero(monitor != block["monitor"])
        compared["monitor sums"] += monitor.size
        for name in ("acc_offset", "acc_slope", "table_offset", "table_slope"):
            mismatches += np.count_nonzero(getattr(fast, name) != block[name])
            compared["table and accumulator words"] += block[name].size

        # sample n reads the updated level L when its write edge B+15+L is at or before n+3
        for n in range(end, end + NEXT_BLOCK):
            levels = (codes_a[n] >> 5, codes_b[n] >> 5)
            y = []
            for half, level in enumerate(levels):
                new = end + UPDATE_WRITE + level <= n + 3
                offset = np.where(new, fast.table_offset[half, lane, level], old_offset[half, lane, level])
                slope = np.where(new, fast.table_slope[half, lane, level], old_slope[half, lane, level])
                y.append(correct(offset, slope, (codes_a[n] if half == 0 else codes_b[n]) & 31))
            sample, error = combine(*y)
            mismatches += np.count_nonzero(sample != cycle.sample[n]) + np.count_nonzero(error != cycle.error[n])
            compared["pause samples (sample and e)"] += sample.size + error.size
    print(f"Equivalence run: {samples} samples, k = {k}, {sum('table_offset' in b for b in cycle.blocks)} blocks")
    table(["compared", "values", "mismatches"],
          [[name, count, ""] for name, count in compared.items()] + [["total", sum(compared.values()), mismatches]])
    return mismatches


# CONVERGENCE ON TWO CONVERTER PAIRS

def convergence():
    k = 8
    blocks = 2000
    marks = [1, 10, 30, 100, 300, 1000, 2000]
    pairs = [("bow + gain / S-curve + steps", bow_and_s_curve(noise=1.0, seed=11)),
             ("ripple + gain / bow + steps", ripple_and_bow(noise=1.0, seed=23)),
             ("ideal / ideal (noise floor)", ideal_pair(noise=1.0, seed=37))]
    results = {}
    for name, (half_a, half_b) in pairs:
        fast = BlockModel(W)
        energy = []
        for index in range(blocks):
            x = multitone(1 << k, WORKLOAD_TONES, start=block_start(index, k))
            _, _, monitor = fast.run_block(half_a.convert(x), half_b.convert(x), k + 2, k + 13)
            energy.append(monitor.mean() / (1 << k))
        results[name] = np.array(energy)
    print(f"Convergence: workload tones, k = {k}, mu_offset = {k + 2}, mu_slope = {k + 13}, 1 LSB rms noise "
          f"per stream; mean e^2 per sample over 16 channels, averaged over the 10 blocks ending at the block shown")
    rows = []
    for mark in marks:
        row = [mark]
        for name, _ in pairs:
            row.append(f"{results[name][max(0, mark - 10):mark].mean():.1f}")
        rows.append(row)
    table(["block"] + [name for name, _ in pairs], rows)
    return results


# STABILITY ON A DC INPUT AT THE LARGEST BLOCK

def split_tables(fast, level, offset_lsb=1.0, slope_fraction=0.01):
    offset = int(offset_lsb * OUTPUT_LSB)
    slope = int(slope_fraction * identity_slope(W))
    fast.acc_offset[0, :, level] += offset
    fast.acc_offset[1, :, level] -= offset
    fast.acc_slope[0, :, level] += slope
    fast.acc_slope[1, :, level] -= slope
    fast.update_tables()


def dc_stability(mu_s_margin, blocks):
    k = P.k_max
    level = 64
    errors = np.zeros((blocks + 1, 32), dtype=np.int64)
    for group in range(2):
        residual = np.arange(16) + 16 * group
        fast = BlockModel(W)
        split_tables(fast, level, offset_lsb=4.0, slope_fraction=0.02)
        codes = np.broadcast_to(level * 32 + residual, (1 << k, 16))
        for index in range(blocks + 1):
            before = fast.correct(codes[:1], codes[:1])[1][0]
            errors[index, residual] = before
            if index < blocks:
                fast.run_block(codes, codes, k + 2, k + mu_s_margin)
    return errors


def dc_study():
    k = P.k_max
    blocks = 12
    shown = [0, 8, 16, 24, 27, 28, 30, 31]
    for margin in (13, 12):
        errors = dc_stability(margin, blocks)
        print(f"DC input at level 64, both halves at residual r, k = {k}, mu_offset = {k + 2}, "
              f"mu_slope = {k + margin} (k+{margin}); tables split by +-4 LSB offset and +-2% slope; "
              f"e of every sample in each block")
        rows = []
        for r in shown:
            factor = 1 - (0.5 + 16 * r * r * 2.0 ** (k - 1 - (k + margin)))
            rows.append([r, f"{factor:+.3f}"] + [int(errors[i, r]) for i in (0, 1, 2, 3, 4, 6, 8, 12)])
        table(["r", "factor", "block 0", "1", "2", "3", "4", "6", "8", "12"], rows)
        worst = np.abs(errors[-1]).max()
        diverging = [r for r in range(32) if abs(errors[-1, r]) > abs(errors[0, r])]
        print(f"k+{margin}: largest |e| after {blocks} blocks over r = 0 .. 31: {worst}; "
              f"residuals whose |e| grew: {diverging if diverging else 'none'}")
        print()


# STABILITY ON A FULL-SCALE SINE AT THE LARGEST BLOCK

def sine_run(k, blocks, marks):
    half_a, half_b = bow_and_s_curve(noise=1.0, seed=51)
    fast = BlockModel(W)
    rows = []
    for index in range(blocks):
        x = sine(1 << k, 0.0123457, start=block_start(index, k))
        _, error, monitor = fast.run_block(half_a.convert(x), half_b.convert(x), k + 2, k + 13)
        if index + 1 in marks:
            split = np.abs(fast.acc_slope[0] - fast.acc_slope[1]) / identity_slope(W) * 100
            rows.append([index + 1, f"{monitor.mean() / (1 << k):.1f}", int(np.abs(error).max()),
                         int(fast.table_slope.min()), int(fast.table_slope.max()),
                         f"{split[:, 1:LEVELS - 1].max():.1f}", f"{split[:, [0, LEVELS - 1]].max():.1f}"])
    return rows


def sine_study():
    headers = ["block", "mean e^2", "max abs e", "min slope_t", "max slope_t", "A-B slope, levels 1-126 (%)",
               "A-B slope, levels 0 and 127 (%)"]
    k = P.k_max
    print(f"Full-scale sine (amplitude 2047.5 codes), k = {k}, mu_offset = {k + 2}, mu_slope = {k + 13}, "
          f"first converter pair with 1 LSB rms noise")
    table(headers, sine_run(k, 100, (1, 2, 5, 10, 20, 50, 100)))
    k = 10
    print(f"The same at k = {k}, mu_offset = {k + 2}, mu_slope = {k + 13}, for 3000 blocks")
    table(headers, sine_run(k, 3000, (1, 10, 100, 300, 1000, 2000, 3000)))


# R2: THE MEAN TABLE UNDER INDEPENDENT NOISE

NOISE_FREQUENCY = 0.0000731


def busy_levels(k, blocks=400):
    half_a, half_b = ideal_pair(noise=1.0, seed=61)
    hits = np.zeros(LEVELS)
    for index in range(blocks):
        x = sine(1 << k, NOISE_FREQUENCY, amplitude=100.0, centre=2000.0, start=block_start(index, k))
        codes_a, codes_b = half_a.convert(x), half_b.convert(x)
        same = (codes_a >> 5) == (codes_b >> 5)
        hits += np.bincount((codes_a >> 5)[same], minlength=LEVELS)
    return np.flatnonzero(hits > 0.01 * hits.sum())


def convergence_time(k, levels):
    half_a, half_b = ideal_pair(noise=0.0)
    fast = BlockModel(W)
    for level in levels:
        split_tables(fast, level)
    offset_split, slope_split = [], []
    for index in range(2000):
        offset_split.append(np.sqrt(np.mean((fast.acc_offset[0][:, levels] - fast.acc_offset[1][:, levels]) ** 2.0)))
        slope_split.append(np.sqrt(np.mean((fast.acc_slope[0][:, levels] - fast.acc_slope[1][:, levels]) ** 2.0)))
        x = sine(1 << k, NOISE_FREQUENCY, amplitude=100.0, centre=2000.0, start=block_start(index, k))
        fast.run_block(half_a.convert(x), half_b.convert(x), k + 2, k + 13)
    offset_split, slope_split = np.array(offset_split), np.array(slope_split)
    tau_offset = int(np.argmax(offset_split <= offset_split[0] / np.e))
    tau_slope = int(np.argmax(slope_split <= slope_split[0] / np.e))
    return tau_offset, tau_slope


def noise_study():
    k = P.k_min
    levels = busy_levels(k)
    tau_offset, tau_slope = convergence_time(k, levels)
    tau = max(tau_offset, tau_slope)
    blocks = 1000 * tau + 1000
    print(f"Slow sine of 100 codes around code 2000, {NOISE_FREQUENCY} cycles per converter sample, k = {k}, "
          f"mu_offset = {k + 2}, mu_slope = {k + 13}; busy levels {levels.min()} .. {levels.max()}")
    print(f"Convergence time without noise, from a +-1 LSB offset and +-1% slope split: offset {tau_offset} "
          f"blocks, slope {tau_slope} blocks; the noise runs last {blocks} blocks, {blocks / tau:.0f} "
          f"convergence times")
    print()
    identity_offset_t = round_offset(identity_offset(np.arange(LEVELS), W), W)[levels]
    identity_slope_t = int(round_slope(identity_slope(W), W))
    marks = sorted({tau, 10 * tau, 100 * tau, 300 * tau, 1000 * tau, blocks})
    rows = {mark: [] for mark in marks}
    summary = {}
    for rule in ("same level", "own level"):
        half_a, half_b = ideal_pair(noise=1.0, seed=61)
        fast = BlockModel(W)
        worst_offset = worst_slope = 0.0
        for index in range(blocks):
            x = sine(1 << k, NOISE_FREQUENCY, amplitude=100.0, centre=2000.0, start=block_start(index, k))
            fast.run_block(half_a.convert(x), half_b.convert(x), k + 2, k + 13, rule=rule)
            mean_offset = (fast.table_offset[0][:, levels] + fast.table_offset[1][:, levels]) / 2 - identity_offset_t
            mean_slope = (fast.table_slope[0][:, levels] + fast.table_slope[1][:, levels]) / 2 - identity_slope_t
            worst_offset = max(worst_offset, np.abs(mean_offset).max())
            worst_slope = max(worst_slope, np.abs(mean_slope).max())
            if index + 1 in rows:
                gain = mean_slope.mean() / identity_slope_t * 100
                rows[index + 1] += [f"{np.abs(mean_offset).max():.1f}", f"{np.abs(mean_slope).max():.1f}",
                                    f"{gain:+.3f}"]
        summary[rule] = (worst_offset, worst_slope)
    table(["block", "offset", "slope", "gain %", "offset", "slope", "gain %"],
          [[mark] + rows[mark] for mark in marks])
    for rule, (offset, slope) in summary.items():
        print(f"{rule}: largest deviation of the mean table from identity over the run: offset {offset:.1f}, "
              f"slope {slope:.1f} table LSBs")
    print()


# SECOND REVIEW CASE 4: A CTRL WRITE IN MID-BLOCK

def mid_block_study():
    k = 6
    end = FIRST_BLOCK + (1 << k)
    samples = end + 2 * NEXT_BLOCK + 400
    half_a, half_b = bow_and_s_curve(noise=1.0, seed=5)
    x = multitone(samples, WORKLOAD_TONES)
    codes_a, codes_b = half_a.convert(x), half_b.convert(x)
    rows = []
    for label, config in (("stop", ctrl_word(0, k, k + 2, k + 13)), ("retune to k = 5", ctrl_word(1, 5, 8, 19))):
        for edge in (FIRST_BLOCK + 20, FIRST_BLOCK + 40, end - 1, end, end + 100, end + 131, end + 132, end + 138):
            operations = [Operation(4, "write", CTRL, ctrl_word(1, k, k + 2, k + 13)),
                          Operation(edge - 1, "write", CTRL, config)]
            model = ThawLinModel(codes_a, codes_b, operations, delay=1).run()
            first = model.blocks[0]
            following = ", ".join(f"{b['first'] - end:+d} (2^{b['k']})" for b in model.blocks[1:3]) or "none"
            rows.append([label, f"B{edge - end:+d}", first["end"] - first["first"],
                         int(model.in_block[first["first"]:first["end"]].sum()), following])
    print(f"A CTRL write performed at the edge shown, during or after the first block (k = {k}, first sample "
          f"{FIRST_BLOCK}, end B = {end}); next blocks given by their first sample relative to B")
    table(["write", "edge", "block length", "samples taken", "next blocks"], rows)


def main():
    started = time.time()
    print(f"ACC_WIDTH = {W}, K_MAX = {P.k_max}")
    print()
    mismatches = equivalence()
    convergence()
    dc_study()
    sine_study()
    noise_study()
    mid_block_study()
    print(f"run time {time.time() - started:.0f} s")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
