from collections import namedtuple

import numpy as np

from params import ACC_WIDTH, Params

CHANNELS = 16
LEVELS = 128
HALVES = 2  # index 0 is half A, 1 is half B

# EVENT TIMING, clk edges after R or after the block end B
INIT_FIRST_WRITE = 3
N_FIRST = 127
INIT_SERVE = N_FIRST + 9
TABLE_READ = 3
OUTPUT_DELAY = 10
CTRL_TO_BLOCK = 7
UPDATE_READ = 12
UPDATE_WRITE = 15
CONFIG_TAKE = 132
NEXT_BLOCK = 139

# Register events that the specification does not pin to one edge. Each is
# given as the first and last edge at which a read may see it, and register
# reads in the cases are masked or placed so that the answer is the same
# anywhere in the range.
MONITOR_LATCH = (1, 40)
MONITOR_LATCH_ACTION = 8  # the model sums sample n at edge n+3, so it latches after B+2
COUNT_STEP = (12, 160)
ADAPTING_FALL = (132, 160)
ADAPTING_RISE = (0, 16)
ACTIVE_TAKE = (132, 133)

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0004
BLOCK_COUNT = 0x0008
MON_THRESHOLD = 0x000C
CONVERGED = 0x0010
ACTIVE_CTRL = 0x0014
MON_RESULT = 0x0040
WIN_LO = 0x0080
WIN_HI = 0x0084
WIN_CMD = 0x0088

CTRL_RESET = 0x11060400
WIN_CMD_FIELDS = 0x11F7F
MONITOR_MAX = (1 << 32) - 1

Operation = namedtuple("Operation", "edge kind address data")


class TimingError(Exception):
    pass


# ARITHMETIC

def wrap(value, width):
    half = 1 << (width - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << width) - 1)) - half


def correct(offset_t, slope_t, residual):
    return np.asarray(offset_t, dtype=np.int64) * 64 + np.asarray(slope_t, dtype=np.int64) * residual


def combine(y_a, y_b):
    y_a = np.asarray(y_a, dtype=np.int64)
    y_b = np.asarray(y_b, dtype=np.int64)
    sample = np.clip((y_a + y_b + 1024) >> 11, 0, 16383)
    error = np.clip((y_a - y_b + 512) >> 10, -2048, 2047)
    return sample, error


def round_offset(offset_acc, width):
    acc = np.asarray(offset_acc, dtype=np.int64)
    return np.clip((acc + (1 << (width - 21))) >> (width - 20), -(1 << 19), (1 << 19) - 1)


def round_slope(slope_acc, width):
    acc = np.asarray(slope_acc, dtype=np.int64)
    return np.clip((acc + (1 << (width - 18))) >> (width - 17), -(1 << 16), (1 << 16) - 1)


def lms_steps(error, h, mu_o, mu_s, width):
    error = np.asarray(error, dtype=np.int64)
    d_o = error * (1 << (width - 16 - mu_o))
    d_s = error * np.asarray(h, dtype=np.int64) * (1 << (width - 6 - mu_s))
    return d_o, d_s


def identity_offset(level, width):
    return np.asarray(level, dtype=np.int64) * 128 * (1 << (width - 16))


def identity_slope(width):
    return 4 * (1 << (width - 7))


def accepted(level_a, level_b):
    return np.asarray(level_a) == np.asarray(level_b)


# CTRL FIELDS

def ctrl_fields(value):
    return {"enable": value & 1, "k": (value >> 8) & 0x1F,
            "mu_o": (value >> 16) & 0x1F, "mu_s": (value >> 24) & 0x1F}


def ctrl_word(enable, k, mu_o, mu_s):
    return (enable & 1) | ((k & 0x1F) << 8) | ((mu_o & 0x1F) << 16) | ((mu_s & 0x1F) << 24)


def ctrl_valid(value, params):
    f = ctrl_fields(value)
    return (params.k_min <= f["k"] <= params.k_max
            and f["k"] + 2 <= f["mu_o"] <= params.mu_o_max
            and f["mu_o"] + 11 <= f["mu_s"] <= params.mu_s_max)


# WORD PACKING

def window_word(value, width):
    return int(wrap(value, width)) & 0xFFFFFFFF


def pack_samples(samples):
    value = 0
    for channel in range(CHANNELS - 1, -1, -1):
        value = (value << 14) | int(samples[channel])
    return value


# REGISTER HISTORY

class History:
    """Values of one register field, each change with the first and last edge at which it may be seen."""

    def __init__(self, value):
        self.initial = value
        self.changes = []

    def set(self, first, last, value):
        self.changes.append((first, last, value))

    @property
    def value(self):
        return self.changes[-1][2] if self.changes else self.initial

    def values(self, first, last):
        certain = sum(1 for change in self.changes if change[1] < first)
        possible = sum(1 for change in self.changes if change[0] <= last)
        sequence = [self.initial] + [change[2] for change in self.changes]
        return sequence[certain:possible + 1]

    def at(self, edge, name):
        values = set(self.values(edge, edge))
        if len(values) != 1:
            raise TimingError(f"{name} is changing at edge {edge}")
        return values.pop()


# CYCLE MODEL

class ThawLinModel:
    def __init__(self, codes_a, codes_b, operations=(), delay=1, length=None, acc_width=ACC_WIDTH):
        self.params = Params(acc_width)
        self.width = acc_width
        self.codes_a = np.asarray(codes_a, dtype=np.int64)
        self.codes_b = np.asarray(codes_b, dtype=np.int64)
        if self.codes_a.shape != self.codes_b.shape or self.codes_a.shape[1] != CHANNELS:
            raise ValueError("codes must be arrays of shape (samples, 16)")
        if self.codes_a.min() < 0 or self.codes_a.max() > 4095 or self.codes_b.min() < 0 or self.codes_b.max() > 4095:
            raise ValueError("codes must be 12-bit")
        self.operations = list(operations)
        self.delay = delay
        self.length = length if length is not None else len(self.codes_a) + OUTPUT_DELAY - 1

        shape = (HALVES, CHANNELS, LEVELS)
        self.table_offset = np.zeros(shape, dtype=np.int64)
        self.table_slope = np.zeros(shape, dtype=np.int64)
        self.acc_offset = np.zeros(shape, dtype=np.int64)
        self.acc_slope = np.zeros(shape, dtype=np.int64)

        self.fields = {
            "ctrl": History(CTRL_RESET),
            "init_done": History(0),
            "adapting": History(0),
            "ctrl_reject": History(0),
            "window_reject": History(0),
            "block_count": History(0),
            "threshold": History(0),
            "converged": History(0),
            "active": History(CTRL_RESET),
            "win_lo": History(0),
            "win_hi": History(0),
            "win_cmd": History(0),
        }
        for channel in range(CHANNELS):
            self.fields[f"monitor{channel}"] = History(0)

        self.performed = []
        self.blocks = []
        self.events = {}
        self.table_writes = {}
        self.block = None
        self.monitor = np.zeros(CHANNELS, dtype=np.int64)

    # SCHEDULING

    def _at(self, edge, action, *arguments):
        self.events.setdefault(edge, []).append((action, arguments))

    def _table_write(self, edge, write):
        self.table_writes.setdefault(edge, []).append(write)

    def _perform_edges(self):
        edges = []
        previous = -1
        for operation in self.operations:
            edge = max(operation.edge + self.delay, INIT_SERVE, previous + 1)
            edges.append(edge)
            previous = edge
        return edges

    # SEQUENCER

    def _start_block(self, first, config):
        fields = ctrl_fields(config)
        block = {"first": first, "end": first + (1 << fields["k"]), "k": fields["k"],
                 "mu_o": fields["mu_o"], "mu_s": fields["mu_s"], "monitor": None}
        self.block = block
        self.blocks.append(block)

    def _block_end(self, block):
        end = block["end"]
        self._at(end + MONITOR_LATCH_ACTION, self._latch_monitors, block)
        self._at(end + UPDATE_READ, self._update, block)
        self._at(end + CONFIG_TAKE, self._take_config, block)

    def _latch_monitors(self, edge, block):
        end = block["end"]
        first, last = end + MONITOR_LATCH[0], end + MONITOR_LATCH[1]
        threshold = self.fields["threshold"].at(first, "MON_THRESHOLD")
        if set(self.fields["threshold"].values(first, last)) != {threshold}:
            raise TimingError(f"MON_THRESHOLD written while the monitors latch at {first}")
        converged = 0
        for channel in range(CHANNELS):
            result = int(self.monitor[channel])
            self.fields[f"monitor{channel}"].set(first, last, result)
            if result < threshold:
                converged |= 1 << channel
        self.fields["converged"].set(first, last, converged)
        block["monitor"] = self.monitor.copy()
        self.monitor[:] = 0

    def _update(self, edge, block):
        block["acc_offset"] = self.acc_offset.copy()
        block["acc_slope"] = self.acc_slope.copy()
        offset_t = round_offset(self.acc_offset, self.width)
        slope_t = round_slope(self.acc_slope, self.width)
        for level in range(LEVELS):
            self._table_write(edge - UPDATE_READ + UPDATE_WRITE + level,
                              ("level", level, offset_t[:, :, level].copy(), slope_t[:, :, level].copy()))
        last_write = edge - UPDATE_READ + UPDATE_WRITE + LEVELS - 1
        self._at(last_write + 1, self._snapshot, block)
        end = block["end"]
        count = self.fields["block_count"]
        count.set(end + COUNT_STEP[0], end + COUNT_STEP[1], (count.value + 1) & 0xFFFFFFFF)

    def _snapshot(self, edge, block):
        block["table_offset"] = self.table_offset.copy()
        block["table_slope"] = self.table_slope.copy()

    def _take_config(self, edge, block):
        end = block["end"]
        pending = self.fields["ctrl"].value
        self.fields["active"].set(end + ACTIVE_TAKE[0], end + ACTIVE_TAKE[1], pending)
        if ctrl_fields(pending)["enable"]:
            self._start_block(end + NEXT_BLOCK, pending)
        else:
            self.block = None
            self.fields["adapting"].set(end + ADAPTING_FALL[0], end + ADAPTING_FALL[1], 0)

    # REGISTER PORT

    def _register_write(self, edge, address, data):
        fields = self.fields
        if address == CTRL:
            if not ctrl_valid(data, self.params):
                fields["ctrl_reject"].set(edge, edge, 1)
                return
            config = ctrl_word(**ctrl_fields(data))
            fields["ctrl"].set(edge, edge, config)
            if fields["adapting"].at(edge, "STATUS.adapting") == 0:
                fields["active"].set(edge, edge + 1, config)
                if ctrl_fields(config)["enable"]:
                    fields["adapting"].set(edge + ADAPTING_RISE[0], edge + ADAPTING_RISE[1], 1)
                    self._start_block(edge + CTRL_TO_BLOCK, config)
        elif address == STATUS:
            for bit, name in ((2, "ctrl_reject"), (3, "window_reject")):
                if data >> bit & 1:
                    fields[name].set(edge, edge, 0)
        elif address == MON_THRESHOLD:
            fields["threshold"].set(edge, edge, data & 0xFFFFFFFF)
        elif address == WIN_LO:
            fields["win_lo"].set(edge, edge, window_word(data, self.width))
        elif address == WIN_HI:
            fields["win_hi"].set(edge, edge, window_word(data, self.width))
        elif address == WIN_CMD:
            command = data & WIN_CMD_FIELDS
            fields["win_cmd"].set(edge, edge, command)
            self._window(edge, command)

    def _window(self, edge, command):
        if self.fields["adapting"].at(edge, "STATUS.adapting"):
            self.fields["window_reject"].set(edge, edge, 1)
            return
        level = command & 0x7F
        channel = (command >> 8) & 0xF
        half = (command >> 12) & 1
        if command >> 16 & 1:
            offset = int(wrap(self.fields["win_lo"].value, self.width))
            slope = int(wrap(self.fields["win_hi"].value, self.width))
            self.acc_offset[half, channel, level] = offset
            self.acc_slope[half, channel, level] = slope
            self._table_write(edge, ("lane", half, channel, level,
                                     int(round_offset(offset, self.width)), int(round_slope(slope, self.width))))
        else:
            self.fields["win_lo"].set(edge, edge, window_word(self.acc_offset[half, channel, level], self.width))
            self.fields["win_hi"].set(edge, edge, window_word(self.acc_slope[half, channel, level], self.width))

    def register_fields(self, address):
        """Fields of a register as (history, shift, width), or an empty list for a register that reads zero."""
        f = self.fields
        if address == CTRL:
            return [(f["ctrl"], 0, 32)]
        if address == STATUS:
            return [(f["init_done"], 0, 1), (f["adapting"], 1, 1),
                    (f["ctrl_reject"], 2, 1), (f["window_reject"], 3, 1)]
        if address == BLOCK_COUNT:
            return [(f["block_count"], 0, 32)]
        if address == MON_THRESHOLD:
            return [(f["threshold"], 0, 32)]
        if address == CONVERGED:
            return [(f["converged"], 0, 16)]
        if address == ACTIVE_CTRL:
            return [(f["active"], 0, 32)]
        if MON_RESULT <= address < MON_RESULT + 4 * CHANNELS and address % 4 == 0:
            return [(f[f"monitor{(address - MON_RESULT) // 4}"], 0, 32)]
        if address == WIN_LO:
            return [(f["win_lo"], 0, 32)]
        if address == WIN_HI:
            return [(f["win_hi"], 0, 32)]
        if address == WIN_CMD:
            return [(f["win_cmd"], 0, 32)]
        return []

    # TABLES

    def _initialise(self, edge, level):
        offset = identity_offset(level, self.width)
        slope = identity_slope(self.width)
        self.acc_offset[:, :, level] = offset
        self.acc_slope[:, :, level] = slope
        self._table_write(edge, ("level", level,
                                 np.full((HALVES, CHANNELS), int(round_offset(offset, self.width))),
                                 np.full((HALVES, CHANNELS), int(round_slope(slope, self.width)))))

    def _apply_table_writes(self, edge):
        for write in self.table_writes.pop(edge, ()):
            if write[0] == "level":
                _, level, offset_t, slope_t = write
                self.table_offset[:, :, level] = offset_t
                self.table_slope[:, :, level] = slope_t
            else:
                _, half, channel, level, offset_t, slope_t = write
                self.table_offset[half, channel, level] = offset_t
                self.table_slope[half, channel, level] = slope_t

    # RUN

    def run(self):
        width = self.width
        samples_total = self.length - TABLE_READ + 1
        stimulus_a = self.codes_a[np.minimum(np.arange(samples_total), len(self.codes_a) - 1)]
        stimulus_b = self.codes_b[np.minimum(np.arange(samples_total), len(self.codes_b) - 1)]
        level_a, residual_a = stimulus_a >> 5, stimulus_a & 31
        level_b, residual_b = stimulus_b >> 5, stimulus_b & 31
        regressor = residual_a + residual_b
        same_level = level_a == level_b

        self.sample = np.zeros((samples_total, CHANNELS), dtype=np.int64)
        self.error = np.zeros((samples_total, CHANNELS), dtype=np.int64)
        self.in_block = np.zeros(samples_total, dtype=bool)

        for level in range(LEVELS):
            self._at(INIT_FIRST_WRITE + level, self._initialise, level)
        self._at(INIT_SERVE, lambda edge: self.fields["init_done"].set(edge, edge + 1, 1))
        operation_edges = self._perform_edges()
        for operation, edge in zip(self.operations, operation_edges):
            self.performed.append(edge)
            if operation.kind == "write":
                self._at(edge, lambda e, op: self._register_write(e, op.address, op.data & 0xFFFFFFFF), operation)

        channels = np.arange(CHANNELS)
        table_offset, table_slope = self.table_offset, self.table_slope
        acc_offset, acc_slope = self.acc_offset, self.acc_slope
        for edge in range(self.length + 1):
            # sequencer events come first, so a CTRL write on edge B+132 misses the take
            for action, arguments in sorted(self.events.pop(edge, ()), key=lambda item: item[0] != self._take_config):
                action(edge, *arguments)
            self._apply_table_writes(edge)

            n = edge - TABLE_READ
            if n < 0:
                continue
            la, lb = level_a[n], level_b[n]
            ra, rb = residual_a[n], residual_b[n]
            y_a = table_offset[0, channels, la] * 64 + table_slope[0, channels, la] * ra
            y_b = table_offset[1, channels, lb] * 64 + table_slope[1, channels, lb] * rb
            sample, error = combine(y_a, y_b)
            self.sample[n] = sample
            self.error[n] = error

            block = self.block
            if block is None or not block["first"] <= n < block["end"]:
                continue
            self.in_block[n] = True
            self.monitor = np.minimum(self.monitor + error * error, MONITOR_MAX)
            hit = same_level[n]
            if hit.any():
                lane = channels[hit]
                level = la[hit]
                d_o, d_s = lms_steps(error[hit], regressor[n][hit], block["mu_o"], block["mu_s"], width)
                acc_offset[0, lane, level] = wrap(acc_offset[0, lane, level] - d_o, width)
                acc_offset[1, lane, level] = wrap(acc_offset[1, lane, level] + d_o, width)
                acc_slope[0, lane, level] = wrap(acc_slope[0, lane, level] - d_s, width)
                acc_slope[1, lane, level] = wrap(acc_slope[1, lane, level] + d_s, width)
            if n == block["end"] - 1:
                self._block_end(block)
        return self

    # RESULTS

    def read(self, address, first, last):
        """Value and mask of the bits that a read performed anywhere in edges first .. last is sure to return."""
        value = 0
        mask = 0xFFFFFFFF
        for history, shift, bits in self.register_fields(address):
            field_mask = (1 << bits) - 1
            values = history.values(first, last)
            varying = 0
            for item in values:
                varying |= item ^ values[0]
            mask &= ~((varying & field_mask) << shift)
            value |= (values[0] & field_mask) << shift
        return value & mask, mask
