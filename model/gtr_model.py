#!/usr/bin/env python3
"""Cycle-accurate reference model of gtr_top at the sample and detector ports."""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_tables import coefficient_table, seed_table  # noqa: E402

TILES = 8
TRACKS = 4
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
BOUND = 1 << 21
SRAM_WORDS = 256
MARKER_WORD = 7 << 61
FEEDER_DELAY = 3
ALL_ONES = 0xFFFFFFFF

RUN, COAST, REACQ = 0, 1, 2
# false-lock indicator (release 1.1): net in-band samples for a move, and the half-UI move
FALSE_LOCK_COUNT = 128
MOVE_SAMPLES = 8
MOVE_STEP = 1 << 20
ARMED, MOVED, WAITING = 0, 1, 2
STATE_NAMES = ("RUN", "COAST", "REACQ")

# register addresses
TRACK_ENABLE = 0x02
SLICE_LEVEL = 0x03
TRACK_LOOP = 0x04
GLOBAL_LOOP = 0x05
RELIABILITY = 0x06
THRESHOLD = 0x07
FREQ_INIT = 0x08
COAST_REG = 0x09

SEED = seed_table()


def sat(value, bound):
    if value > bound:
        return bound
    if value < -bound:
        return -bound
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Settings:
    def __init__(self):
        self.enable = 0xFFFFFFFF
        self.level = 200
        self.kp = 8
        self.ki = 15
        self.gkp = 2
        self.gki = 8
        self.avg_shift = 4
        self.weight_shift = 5
        self.threshold = 8192
        self.freq_init = 0
        self.coast_len = 1024
        self.reacq_len = 64

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == TRACK_ENABLE:
            self.enable = data
        elif addr == SLICE_LEVEL:
            self.level = data & 0x3FF
        elif addr == TRACK_LOOP:
            self.kp = data & 0xF
            self.ki = (data >> 4) & 0xF
        elif addr == GLOBAL_LOOP:
            self.gkp = data & 0xF
            self.gki = (data >> 4) & 0xF
        elif addr == RELIABILITY:
            self.avg_shift = data & 0xF
            self.weight_shift = (data >> 4) & 0xF
        elif addr == THRESHOLD:
            self.threshold = data & 0x3FFFFF
        elif addr == FREQ_INIT:
            self.freq_init = signed(data, 24)
        elif addr == COAST_REG:
            self.coast_len = data & 0xFFFF
            self.reacq_len = (data >> 16) & 0xFFFF

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for addr, data in writes:
            settings.write(addr, data)
        return settings


class Stimulus:
    """Port values per cycle: valid[i][c], data[i][c] and the ready mask per cycle."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.valid = [[0] * cycles for _ in range(TILES)]
        self.data = [[0] * cycles for _ in range(TILES)]
        self.ready = [0xFF] * cycles

    def put(self, stream, cycle, sample, track, erasure=0):
        self.valid[stream][cycle] = 1
        self.data[stream][cycle] = ((erasure & 1) << 12) | ((track & 3) << 10) | (sample & 0x3FF)


class TrackState:
    def __init__(self, taps):
        self.phi = 0
        self.window = 0
        self.delay = [0] * (taps + 2)
        self.prev_y = 0
        self.prev_a = 0
        self.avg = 0
        self.integrator = 0
        self.state = RUN
        self.count = 0
        self.saved = 0
        self.residuals = [0, 0, 0]
        self.samples = 0
        self.band_count = 0
        self.false_lock = 0
        self.lock_state = ARMED
        self.move = 0
        self.move_down = 0


class Tile:
    """One gtr_tile: four tracks sharing the accept-driven pipeline P1 to P12."""

    detector_sign = 1

    def __init__(self, index, settings, taps=16, trace=None):
        self.index = index
        self.settings = settings
        self.taps = taps
        self.coef = coefficient_table(taps)
        self.enable = [(settings.enable >> (4 * index + k)) & 1 for k in range(TRACKS)]
        self.tracks = [TrackState(taps) for _ in range(TRACKS)]
        self.expected = 0
        self.accepts = 0
        self.history = deque(maxlen=12)
        self.sum_e = 0
        self.sum_w = 0
        self.err_sum = 0
        self.err_weight = 0
        self.weight_zero = [0] * TRACKS
        self.track_errors = 0
        self.trace = trace

    def cycle(self, cycle, valid, data, freq, strobe):
        """One core cycle with the pin register holding (valid, data); returns the ipo register for the next cycle."""
        accept = False
        if valid:
            track = (data >> 10) & 3
            if track == self.expected:
                accept = True
            else:
                self.track_errors += 1

        ipo = None
        add_e = 0
        add_w = 0
        if accept:
            history = self.history
            depth = len(history)
            if depth >= 6:
                record = history[-6]
                ipo = (record[0], record[1], record[2], record[3])
            if depth >= 9:
                record = history[-9]
                self.weight_zero[record[0]] = 1 if record[5] == 0 else 0
            if depth >= 11:
                record = history[-11]
                add_e = record[4]
                add_w = record[5]
            sample = data & 0x3FF
            if sample & 0x200:
                sample -= 0x400
            history.append(self.process(cycle, self.expected, sample, (data >> 12) & 1, freq))
            self.expected = (self.expected + 1) & 3
            self.accepts += 1

        if strobe:
            self.err_sum = self.sum_e + add_e
            self.err_weight = self.sum_w + add_w
            self.sum_e = 0
            self.sum_w = 0
        else:
            self.sum_e += add_e
            self.sum_w += add_w
        return ipo

    def stage_settings(self, stage):
        """The settings with which the sample in process moves into stage Pk (k = stage).

        A sample moves into Pk at the (k - 1)-th accept after its own. Settings change only while the
        run bit is clear, so without a stop every stage sees the same ones.
        """
        return self.settings

    def average(self, avg, e2):
        """The P9 update of a track's average by a sample that is not held."""
        return avg + ((e2 - avg) >> self.stage_settings(9).avg_shift)

    def process(self, cycle, t, x, erasure, freq):
        track = self.tracks[t]

        # P1 phase accumulator and window
        residual = track.residuals[0]
        step = sat(freq + residual, BOUND)
        total = track.phi + step
        slip = 0
        direction = 0
        if step >= 0 and total > PHASE_MASK:
            if track.window == 1:
                slip = 1
            else:
                track.window += 1
        elif step < 0 and total < 0:
            if track.window == -1:
                slip = 1
                direction = 1
            else:
                track.window -= 1
        track.phi = total & PHASE_MASK
        phase = track.phi >> 19
        delay = track.delay
        delay.pop()
        delay.insert(0, x)

        # P2 to P6 interpolating filter
        base = 1 - track.window
        coef = self.coef[phase]
        acc = 0
        for j in range(self.taps):
            acc += coef[j] * delay[base + j]
        if acc >= 0:
            y = (acc + 32) >> 6
        else:
            y = -((-acc + 32) >> 6)
        if y > 511:
            y = 511
        elif y < -512:
            y = -512

        # P7, P8 slicer and phase detector
        level = self.stage_settings(7).level
        threshold = level >> 1
        if y >= threshold:
            a = 1
        elif y <= -threshold:
            a = -1
        else:
            a = 0
        e = y - a * level
        ph = self.detector_sign * (track.prev_y * a - y * track.prev_a)
        track.prev_y = y
        track.prev_a = a
        e2 = e * e

        # P9, P10 reliability
        held = erasure or not self.enable[t]
        if not held:
            track.avg = self.average(track.avg, e2)

        # P9 false-lock indicator. The weight takes the indicator as it stood before this sample.
        # A count of samples whose average lies in the band above (L * L) >> 4 and at or below
        # THRESHOLD, against those outside it, moves the track's phase by half a UI at
        # FALSE_LOCK_COUNT net samples: later from ARMED, with the indicator set, and back from
        # MOVED, with it clear. MOVED and WAITING return to ARMED after as many net samples
        # outside the band.
        settings = self.stage_settings(10)
        false_lock = track.false_lock
        if not held:
            band_floor = (settings.level * settings.level) >> 4
            in_band = band_floor != 0 and band_floor < track.avg <= settings.threshold
            if track.avg <= band_floor:
                track.false_lock = 0
            if in_band:
                if track.band_count < FALSE_LOCK_COUNT - 1:
                    track.band_count += 1
                elif track.lock_state != WAITING:
                    track.band_count = 0
                    track.move = MOVE_SAMPLES
                    track.move_down = track.lock_state == MOVED
                    track.false_lock = 1 if track.lock_state == ARMED else 0
                    track.lock_state = WAITING if track.lock_state == MOVED else MOVED
            elif track.lock_state == ARMED:
                if track.band_count:
                    track.band_count -= 1
            elif track.band_count > 1 - FALSE_LOCK_COUNT:
                track.band_count -= 1
            else:
                track.band_count = 0
                track.false_lock = 0
                track.lock_state = ARMED
        if held or track.avg > settings.threshold or false_lock:
            weight = 0
        else:
            weight = 255 - min(255, track.avg >> settings.weight_shift)

        # P10 coast state machine and residual loop
        run = False
        restore = False
        if not held:
            if track.state == RUN:
                if weight or settings.coast_len == 0:
                    run = True
                else:
                    track.state = COAST
                    track.count = 0
            elif track.state == COAST:
                if weight:
                    run = True
                    track.state = RUN
                else:
                    track.count += 1
                    if track.count >= settings.coast_len:
                        track.saved = track.integrator
                        track.state = REACQ
                        track.count = 0
            else:
                run = True
                if weight:
                    track.state = RUN
                else:
                    track.count += 1
                    if track.count >= settings.reacq_len:
                        restore = True
                        track.state = COAST
                        track.count = 0
        if restore:
            track.integrator = track.saved
            r = track.integrator
        elif run:
            u = ph << 16
            track.integrator = sat(track.integrator - (u >> settings.ki), BOUND)
            r = sat(track.integrator - (u >> settings.kp), BOUND)
        else:
            r = track.integrator
        r_used = r
        if track.move:
            r_used = max(r - MOVE_STEP, -BOUND) if track.move_down else min(r + MOVE_STEP, BOUND)
            track.move -= 1
        track.residuals = [track.residuals[1], track.residuals[2], r_used]

        if self.trace is not None:
            self.trace.append((cycle, self.index, t, track.samples, x, erasure, freq, residual, step,
                               track.phi, track.window, phase, slip, direction, acc, y, a, e, ph,
                               track.avg, weight, track.state, track.count, track.integrator, r,
                               track.band_count, track.false_lock, r_used))
        track.samples += 1

        # P11 weighted error
        return (t, y, slip, direction, weight * ph, weight)


class Buffer:
    """Packing registers, the SRAM FIFO and the two-entry output buffer of one detector stream."""

    def __init__(self, capture_delay=1):
        self.capture = deque([None] * capture_delay) if capture_delay else None
        self.pack = [[] for _ in range(TRACKS)]
        self.group_mode = 0
        self.marker_owed = False
        self.write_word = None
        self.sram = deque()
        self.output = deque()
        self.read_last = False
        self.read_data = None
        self.drops = 0
        self.overflow = False
        self.words = []
        self.max_level = 0
        self.cycles = 0
        self.last_transfer = -1

    def cycle(self, ipo, ready):
        """ipo is the tile's ipo register in this cycle (None when ipo_valid is low)."""
        if self.capture is not None:
            self.capture.append(ipo)
            captured = self.capture.popleft()
        else:
            captured = ipo

        writing = self.write_word is not None
        count = len(self.sram)
        read = (not writing) and count > 0 and (len(self.output) + (1 if self.read_last else 0)) < 2
        transfer = ready and len(self.output) > 0

        # packing and group decision
        next_word = None
        if captured is not None:
            track = captured[0]
            pack = self.pack[track]
            pack.append(captured)
            if len(pack) == 6:
                if track == 0:
                    level = count + (1 if writing else 0)
                    if SRAM_WORDS - level < 4:
                        self.group_mode = 2
                        self.drops += 4
                        self.marker_owed = True
                        self.overflow = True
                    elif self.marker_owed:
                        self.group_mode = 1
                        self.drops += 4
                        self.marker_owed = False
                    else:
                        self.group_mode = 0
                if self.group_mode == 0:
                    next_word = pack_word(pack)
                elif self.group_mode == 1:
                    next_word = MARKER_WORD
                self.pack[track] = []

        # clock edge
        if writing:
            self.sram.append(self.write_word)
            if len(self.sram) > SRAM_WORDS:
                raise AssertionError("SRAM FIFO overrun")
        if transfer:
            self.words.append(self.output.popleft())
            self.last_transfer = self.cycles
        if self.read_last:
            self.output.append(self.read_data)
            if len(self.output) > 2:
                raise AssertionError("output buffer overrun")
        self.read_last = read
        self.read_data = self.sram.popleft() if read else None
        self.write_word = next_word
        level = len(self.sram) + (1 if next_word is not None else 0)
        if level > self.max_level:
            self.max_level = level
        self.cycles += 1

    def empty(self):
        return (not self.sram and not self.output and self.write_word is None and not self.read_last
                and (self.capture is None or all(entry is None for entry in self.capture)))


def pack_word(pack):
    word = 0
    flags = 0
    for position, (_, y, slip, direction) in enumerate(pack):
        word |= (y & 0x3FF) << (10 * position)
        if slip:
            if flags:
                raise AssertionError("two slips in one buffer word")
            flags = ((position + 1) << 1) | direction
    return word | (flags << 60)


class Result:
    pass


def normalize(e_total, w_total):
    if w_total == 0:
        return 0
    shift = 12 - (w_total.bit_length() - 1)
    m = w_total << shift
    e1 = e_total << shift
    x0 = SEED[(m >> 6) & 63]
    a = m * x0
    t16 = ((1 << 23) - a) >> 8
    b18 = (e1 * x0) >> 16
    ne = (b18 * t16) >> 16
    if not (0 <= a < (1 << 23) and 0 <= t16 < (1 << 16)):
        raise AssertionError("normalizer product out of range")
    if not (-(1 << 17) <= b18 < (1 << 17) and -(1 << 15) <= ne < (1 << 15)):
        raise AssertionError("normalizer result out of range")
    return ne


def simulate(settings, stim, drain, taps=16, frozen=False, extra_latency=0, capture_delay=1,
             trace_tiles=None, tile_class=Tile, stops=()):
    """Run the stimulus and the drain; return the detector words and the final register values.

    stops gives the cycles at which the run bit is cleared and set again, in a gap of every stream. The
    global loop then starts again from FREQ_INIT, and the frames still on their way to it are lost.
    """
    total_cycles = stim.cycles + drain
    stops = set(stops)
    traces = {}
    tiles = []
    for i in range(TILES):
        trace = None
        if trace_tiles is not None and i in trace_tiles:
            trace = traces.setdefault(i, [])
        tiles.append(tile_class(i, settings, taps, trace))
    buffers = [Buffer(capture_delay) for _ in range(TILES)]

    freq_start = sat(settings.freq_init, BOUND)
    integrator = freq_start
    freq_centre = freq_start
    broadcast = deque([freq_start] * (3 + extra_latency))
    pending = {}
    ipo = [None] * TILES
    first_weight_frame = ALL_ONES
    freq_trace = []
    frames = []
    updates = []
    gkp = settings.gkp
    gki = settings.gki

    for cycle in range(total_cycles):
        if cycle in stops:
            integrator = freq_start
            freq_centre = freq_start
            broadcast = deque([freq_start] * len(broadcast))
            pending.clear()
        tile_freq = broadcast[0]
        strobe = (cycle & 3) == 3
        port_cycle = cycle - FEEDER_DELAY
        in_stim = 0 <= port_cycle < stim.cycles
        ready = stim.ready[cycle] if cycle < stim.cycles else 0xFF

        next_ipo = [None] * TILES
        for i in range(TILES):
            tile = tiles[i]
            if in_stim and stim.valid[i][port_cycle]:
                next_ipo[i] = tile.cycle(cycle, 1, stim.data[i][port_cycle], tile_freq, strobe)
            else:
                next_ipo[i] = tile.cycle(cycle, 0, 0, tile_freq, strobe)
            buffers[i].cycle(ipo[i], (ready >> i) & 1)
        ipo = next_ipo

        if strobe:
            e_total = sum(tile.err_sum for tile in tiles)
            w_total = sum(tile.err_weight for tile in tiles)
            if w_total and first_weight_frame == ALL_ONES:
                first_weight_frame = cycle
            ne = normalize(e_total, w_total)
            frames.append((cycle, e_total, w_total, ne))
            pending[cycle + 10] = ne

        # loop filter at the centre, then the row and tile registers
        ne = pending.pop(cycle, None)
        if ne is not None and not frozen:
            u = ne << 8
            integrator = sat(integrator - (u >> gki), BOUND)
            freq_centre = sat(integrator - (u >> gkp), BOUND)
            updates.append((cycle, ne, integrator, freq_centre))
        broadcast.append(freq_centre)
        broadcast.popleft()
        freq_trace.append(tile_freq)

    result = Result()
    result.words = [buffer.words for buffer in buffers]
    result.freq = freq_centre
    result.drops = [buffer.drops for buffer in buffers]
    weight_zero = 0
    for i, tile in enumerate(tiles):
        for k in range(TRACKS):
            weight_zero |= tile.weight_zero[k] << (4 * i + k)
    result.weight_zero = weight_zero
    track_error = any(tile.track_errors for tile in tiles)
    overflow = any(buffer.overflow for buffer in buffers)
    result.status = (1 if track_error else 0) << 2 | (1 if overflow else 0) << 3
    result.first_weight_frame = first_weight_frame
    result.freq_trace = freq_trace
    result.frames = frames
    result.updates = updates
    result.tiles = tiles
    result.buffers = buffers
    result.traces = traces
    result.drained = all(buffer.empty() for buffer in buffers)
    return result


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    writes = [((v >> 32) & 0xFF, v & 0xFFFFFFFF) for v in read_hex(os.path.join(folder, "config.hex"))]
    lines = read_hex(os.path.join(folder, "stim.hex"))
    stim = Stimulus(len(lines))
    for c, value in enumerate(lines):
        for i in range(TILES):
            lane = (value >> (16 * i)) & 0xFFFF
            stim.valid[i][c] = lane >> 15
            stim.data[i][c] = lane & 0x1FFF
        stim.ready[c] = (value >> 128) & 0xFF
    return Settings.from_writes(writes), stim, meta


TRACE_HEADER = ("cycle tile track n x era F r_used step phi w p slip dir s y a e ph avg wt state count I r "
                "band fl r_moved")
TRACE_FIELDS = {name: index for index, name in enumerate(TRACE_HEADER.split())}


def format_trace(entry):
    fields = list(entry)
    fields[TRACE_FIELDS["phi"]] = f"{fields[TRACE_FIELDS['phi']]:06x}"
    fields[TRACE_FIELDS["state"]] = STATE_NAMES[fields[TRACE_FIELDS["state"]]]
    return " ".join(str(f) for f in fields)


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the model and print a tile trace.")
    parser.add_argument("case", help="case folder or name under tests/cases")
    parser.add_argument("--tile", type=int, default=0)
    parser.add_argument("--track", type=int, default=None)
    parser.add_argument("--frozen", action="store_true", help="hold the global loop at FREQ_INIT")
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--frames", action="store_true", help="print the frame sums and the loop update")
    parser.add_argument("--check", action="store_true", help="compare the model with the case's expected files")
    args = parser.parse_args()

    folder = args.case
    if not os.path.isdir(folder):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        folder = os.path.join(root, "tests", "cases", args.case)
    settings, stim, meta = read_case(folder)
    result = simulate(settings, stim, meta[1], taps=args.taps, frozen=args.frozen, trace_tiles={args.tile})

    if args.frames:
        print("cycle E W ne")
        for frame in result.frames:
            print(*frame)
    else:
        print(TRACE_HEADER)
        for entry in result.traces.get(args.tile, []):
            if args.track is None or entry[2] == args.track:
                print(format_trace(entry))

    if args.check:
        failures = []
        for i in range(TILES):
            expected = read_hex(os.path.join(folder, f"expect{i}.hex"))
            if expected != result.words[i]:
                failures.append(f"stream {i} words")
        measured = [len(words) for words in result.words]
        measured += [result.freq & ALL_ONES] + result.drops
        measured += [result.weight_zero, result.status >> 1, result.first_weight_frame]
        if meta[3:] != measured:
            failures.append("meta values")
        for failure in failures:
            print(f"check: {failure} differ", file=sys.stderr)
        print("check:", "FAIL" if failures else "PASS", file=sys.stderr)
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
