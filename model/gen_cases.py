#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import bisect
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gtr_model as model  # noqa: E402
from tape import Track  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"
SCALE = 1 << 24
SIZE_LIMIT = 4 * 1024 * 1024
TAPS = 16
FILTER_DELAY = TAPS // 2 + 1

# A pause comes after at least this many idle cycles on every stream, so that the frames of the samples
# before it have reached the global loop, which the stop then loads with FREQ_INIT.
STOP_QUIET = 8

TUNED_TRACK_LOOP = 0xF8
TUNED_GLOBAL_LOOP = 0x82

# The cases read the model's trace with the false-lock state S added at the end of every entry.
FIELD = dict(model.TRACE_FIELDS)
FIELD["S"] = len(FIELD)


def word(value):
    return value & 0xFFFFFFFF


def freq_word(epsilon):
    return int(round(epsilon * SCALE)) & 0xFFFFFF


def coast_word(coast, reacq):
    return (reacq << 16) | coast


class Case:
    def __init__(self, name, cycles, writes, seed):
        self.name = name
        self.writes = list(writes)
        self.settings = model.Settings.from_writes(self.writes)
        self.stim = model.Stimulus(cycles)
        self.rng = np.random.default_rng(seed)
        self.checks = []
        # setting writes in pauses, as (cycle, address, data); reads of WEIGHT_ZERO at given cycles
        self.pauses = []
        self.watch = []
        self.status_timeline = False
        self.interrupt = None

    def tracks(self, samples, epsilon, phases=None, noise=8.0, amplitude=100.0):
        """Tracks whose first samples are interpolated within 0.2 UI of a symbol."""
        if phases is None:
            phases = self.rng.uniform(-0.2, 0.2, 32)
        start = float(np.asarray(epsilon).flat[0])
        # The filter's delay is counted in sample periods, which are not symbol periods.
        centre = -FILTER_DELAY * start / (1 + start)
        return [Track(self.rng, samples, epsilon, phases[n] + centre, amplitude=amplitude, noise=noise)
                for n in range(32)]

    def fill(self, stream, samples, erasures=None, valid=None, first=0):
        """Send the four tracks of a stream in rotation in every valid cycle from first on."""
        k = 0
        index = [0, 0, 0, 0]
        for c in range(first, self.stim.cycles):
            if valid is not None and not valid[c]:
                continue
            n = index[k]
            erasure = int(erasures[k][n]) if erasures is not None else 0
            self.stim.put(stream, c, int(samples[k][n]), k, erasure)
            index[k] += 1
            k = (k + 1) & 3
        return index

    def fill_all(self, data, erasures=None, valid=None):
        for i in range(model.TILES):
            columns = data[4 * i:4 * i + 4]
            marks = erasures[4 * i:4 * i + 4] if erasures is not None else None
            self.fill(i, columns, marks, valid[i] if valid is not None else None)

    def check(self, condition, text):
        self.checks.append(text)
        if not condition:
            raise AssertionError(f"{self.name}: {text}")


class StateTile(model.Tile):
    def process(self, cycle, t, x, erasure, freq):
        record = super().process(cycle, t, x, erasure, freq)
        if self.trace is not None:
            self.trace[-1] += (self.tracks[t].lock_state,)
        return record


def accept_cycles(stim, stream):
    """Cycles in which a tile accepts a sample of its stream."""
    cycles = []
    expected = 0
    for c in range(stim.cycles):
        if stim.valid[stream][c] and (stim.data[stream][c] >> 10) & 3 == expected:
            cycles.append(c + model.FEEDER_DELAY)
            expected = (expected + 1) & 3
    return cycles


class CaseTile(StateTile):
    """The model's tile with the setting writes of the case's pauses and a record of its weight-zero status.

    A pause stops the run in a gap of every stream, between two accepted samples. The samples that wait in
    the pipeline take the new settings at each stage that they enter after it, so a stage looks up the
    settings of the accept that moves the sample into it, from the accept cycles of the stimulus.
    A variant, used only to show that a case's words tell a fault, gives the residual that P1 takes
    instead of the model's, or None to keep it. For the same purpose, shifted takes the writes of a pause
    for stage Pk at the edge into P(k + edges) instead, as {(pause cycle, k): edges}.
    """

    schedule = ()
    stimulus = None
    variant = None
    shifted = {}

    def __init__(self, index, settings, taps=16, trace=None):
        super().__init__(index, copy.copy(settings), taps, trace)
        accepts = accept_cycles(self.stimulus, index) if self.schedule else []
        self.versions = [self.settings]
        self.boundaries = []
        self.stops = []
        for cycle, address, value in sorted(self.schedule, key=lambda write: write[0]):
            if not self.stops or self.stops[-1] != cycle:
                self.versions.append(copy.copy(self.versions[-1]))
                self.boundaries.append(bisect.bisect_left(accepts, cycle))
                self.stops.append(cycle)
            self.versions[-1].write(address, value)
        self.stage_boundaries = {}
        self.recorded = list(self.weight_zero)
        self.status = []

    def stage_settings(self, stage):
        boundaries = self.stage_boundaries.get(stage)
        if boundaries is None:
            boundaries = [boundary - self.shifted.get((cycle, stage), 0)
                          for cycle, boundary in zip(self.stops, self.boundaries)]
            self.stage_boundaries[stage] = boundaries
        return self.versions[bisect.bisect_right(boundaries, self.accepts + stage - 1)]

    def stop_between(self, stage, following):
        """The pause that falls between the sample's moves into two stages, or None."""
        first = bisect.bisect_right(self.boundaries, self.accepts + stage - 1)
        second = bisect.bisect_right(self.boundaries, self.accepts + following - 1)
        return self.stops[first] if second == first + 1 else None

    def cycle(self, cycle, valid, data, freq, strobe):
        ipo = super().cycle(cycle, valid, data, freq, strobe)
        if self.weight_zero != self.recorded:
            self.recorded = list(self.weight_zero)
            self.status.append((cycle + 1, self.recorded))
        return ipo

    def process(self, cycle, t, x, erasure, freq):
        self.settings = self.stage_settings(1)
        self.enable = [(self.settings.enable >> (4 * self.index + k)) & 1 for k in range(model.TRACKS)]
        track = self.tracks[t]
        state = track.state
        record = super().process(cycle, t, x, erasure, freq)
        entry = self.trace[-1]
        if self.variant is not None:
            residual = self.variant(self, t, entry, state)
            if residual is not None:
                track.residuals[2] = residual
        return record


class SplitAverageTile(CaseTile):
    """The average update formed over two edges, avg (2^A - 1) at the edge into P8 and the shift at the edge
    into P9, for the sample that waits in P8 at the stops in split. Used only to show that a case's words
    tell it.
    """

    split = ()

    def average(self, avg, e2):
        stop = self.stop_between(8, 9)
        if stop not in self.split:
            return super().average(avg, e2)
        scaled = (avg << self.stage_settings(8).avg_shift) - avg
        return ((scaled + e2) >> self.stage_settings(9).avg_shift) & ((1 << 22) - 1)


def dropped(selected):
    """A variant that drops the move from the samples that selected(tile, t, entry, state) picks."""
    return lambda tile, t, entry, state: entry[FIELD["r"]] if selected(tile, t, entry, state) else None


def reversed_move(tile, t, entry, state):
    """A variant that moves every track the other way."""
    residual = entry[FIELD["r"]]
    moved = entry[FIELD["r_moved"]]
    if moved == residual:
        return None
    if moved > residual:
        return max(residual - model.MOVE_STEP, -model.BOUND)
    return min(residual + model.MOVE_STEP, model.BOUND)


def run(case, drain, variant=None, tile=CaseTile, shifted=None, **options):
    tile_settings = (model.TRACK_ENABLE, model.SLICE_LEVEL, model.TRACK_LOOP, model.RELIABILITY, model.THRESHOLD,
                     model.COAST_REG)
    stops = sorted({cycle for cycle, _, _ in case.pauses})
    for _, address, _ in case.pauses:
        if address not in tile_settings:
            raise AssertionError(f"{case.name}: a pause may only write tile settings")
    for cycle in stops:
        if any(case.stim.valid[i][c] for i in range(model.TILES) for c in range(max(0, cycle - STOP_QUIET), cycle)):
            raise AssertionError(f"{case.name}: a stream is not idle for {STOP_QUIET} cycles before the pause at "
                                 f"{cycle}")
    attributes = {"schedule": tuple(case.pauses), "stimulus": case.stim,
                  "variant": staticmethod(variant) if variant else None, "shifted": shifted or {}}
    tile_class = type("CaseTile", (tile,), attributes)
    return model.simulate(case.settings, case.stim, drain, taps=TAPS, trace_tiles=set(range(model.TILES)),
                          tile_class=tile_class, stops=stops, **options)


def status_timeline(result):
    """WEIGHT_ZERO as (first cycle, value) at every change, from the tiles' status registers."""
    changes = sorted((cycle, tile.index, bits) for tile in result.tiles for cycle, bits in tile.status)
    value = 0
    timeline = [(0, 0)]
    for cycle, index, bits in changes:
        for k in range(model.TRACKS):
            value = value & ~(1 << (4 * index + k)) | (bits[k] << (4 * index + k))
        if timeline[-1][0] == cycle:
            timeline[-1] = (cycle, value)
        else:
            timeline.append((cycle, value))
    return timeline


def status_at(timeline, first, last):
    """The values that WEIGHT_ZERO takes from cycle first to cycle last."""
    values = []
    for index, (cycle, value) in enumerate(timeline):
        following = timeline[index + 1][0] if index + 1 < len(timeline) else None
        if cycle <= last and (following is None or following > first):
            values.append(value)
    return values


def quiet_status(timeline, first, last, mask, want, steady=0xFFFFFFFF):
    """A cycle from first to last around which the bits of steady in WEIGHT_ZERO hold still, with the bits of
    mask equal to want.

    A read of the register can be taken some cycles either side of the cycle at which it is asked for, so
    the value must hold from 24 cycles before to 80 after. The middle of the first such stretch is taken.
    """
    good = []
    for cycle in range(first, last):
        values = {value & steady for value in status_at(timeline, cycle - 24, cycle + 80)}
        if len(values) == 1 and values.pop() & mask == want:
            good.append(cycle)
        elif good:
            break
    return good[len(good) // 2] if good else None


def words_differ(case, drain, result, **options):
    return run(case, drain, **options).words != result.words


def changed_constant(name, value, case, drain, result):
    """Whether the words change when one of the model's false-lock constants has another value."""
    saved = getattr(model, name)
    setattr(model, name, value)
    try:
        return words_differ(case, drain, result)
    finally:
        setattr(model, name, saved)


def settle(case):
    """Pick the drain length, and hold the outputs to every capture latency from zero to two."""
    probe = run(case, 3000)
    last = max(buffer.last_transfer for buffer in probe.buffers)
    trace = probe.freq_trace
    last_change = max([c for c in range(1, len(trace)) if trace[c] != trace[c - 1]], default=0)
    drain = max(last, last_change) + 48 - case.stim.cycles
    drain = max(64, (drain + 15) // 16 * 16)
    result = run(case, drain)
    case.check(result.drained, "buffers drain within the drain cycles")
    for capture in (0, 2):
        other = run(case, drain, capture_delay=capture)
        same = other.words == result.words and other.drops == result.drops and other.status == result.status
        case.check(same, f"outputs do not depend on a capture latency of {capture}")
    return drain, result


def write_lines(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, drain, result, frozen=None):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    tag = f"// {GENERATOR} case {case.name}:"

    write_lines(os.path.join(folder, "config.hex"), f"{tag} register writes {{addr, data}}",
                [(addr << 32) | word(data) for addr, data in case.writes], 10)

    stim = case.stim
    lines = []
    for c in range(stim.cycles):
        value = stim.ready[c] << 128
        for i in range(model.TILES):
            value |= ((stim.valid[i][c] << 15) | stim.data[i][c]) << (16 * i)
        lines.append(value)
    write_lines(os.path.join(folder, "stim.hex"), f"{tag} stimulus {{ready[7:0], lane7 .. lane0}}", lines, 34)

    for i in range(model.TILES):
        write_lines(os.path.join(folder, f"expect{i}.hex"), f"{tag} detector words of stream {i}",
                    result.words[i], 16)
        if frozen is not None:
            write_lines(os.path.join(folder, f"expect_frozen{i}.hex"),
                        f"{tag} detector words of stream {i} with the global loop held at FREQ_INIT",
                        frozen.words[i], 16)

    meta = [stim.cycles, drain, len(case.writes)]
    meta += [len(words) for words in result.words]
    meta.append(word(result.freq))
    meta += result.drops
    meta.append(result.weight_zero)
    meta.append(result.status >> 1)
    meta.append(result.first_weight_frame)
    write_lines(os.path.join(folder, "meta.hex"), f"{tag} meta", meta, 8)

    if case.pauses:
        write_lines(os.path.join(folder, "pauses.hex"), f"{tag} setting writes in pauses {{cycle, addr, data}}",
                    [(cycle << 40) | (addr << 32) | word(data) for cycle, addr, data in case.pauses], 18)
    if case.status_timeline:
        write_lines(os.path.join(folder, "weight_zero.hex"), f"{tag} WEIGHT_ZERO from a cycle on {{cycle, value}}",
                    [(cycle << 32) | value for cycle, value in status_timeline(result)], 16)
    if case.watch:
        write_lines(os.path.join(folder, "watch.hex"), f"{tag} cycles at which WEIGHT_ZERO is read",
                    case.watch, 8)
    if case.interrupt is not None:
        write_lines(os.path.join(folder, "interrupt.hex"),
                    f"{tag} cycle of a core reset in mid-detection, and the first word that shows a move",
                    case.interrupt, 8)


def entries(result, number):
    tile, k = divmod(number, model.TRACKS)
    return [entry for entry in result.traces[tile] if entry[FIELD["track"]] == k]


# cases

def case_workload():
    """All eight streams valid in every cycle, ready always high, a locked tape signal."""
    epsilon = 0.003
    writes = [(model.TRACK_LOOP, TUNED_TRACK_LOOP), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(epsilon))]
    case = Case("workload", 4000, writes, 100)
    tracks = case.tracks(1000, epsilon)
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)
    case.check(result.weight_zero == 0, "every track has weight at the end")
    case.check(sum(result.drops) == 0, "no word is dropped")
    case.check(abs(result.freq / (epsilon * SCALE) - 1) < 0.1, "the global word stays near the tape offset")
    slips = sum(entry[FIELD["slip"]] for tile in result.traces.values() for entry in tile)
    case.check(slips > 0, "the tape offset makes the tracks slip")
    return case, drain, result


def case_gaps():
    """Gaps of many lengths, on and around the frame strobe, different on every stream."""
    epsilon = 0.003
    cycles = 2000
    writes = [(model.FREQ_INIT, freq_word(epsilon))]
    case = Case("gaps", cycles, writes, 101)
    rng = case.rng
    valid = [[True] * cycles for _ in range(model.TILES)]

    # stream 0: one-cycle gap on the port cycle of every tile strobe
    for c in range(200, 900):
        if c % 4 == 0:
            valid[0][c] = False

    # stream 1: three-cycle gaps around the strobe in every third frame
    for k in range(100, 400, 3):
        for c in (4 * k - 1, 4 * k, 4 * k + 1):
            valid[1][c] = False

    # stream 2: random runs and gaps of Fibonacci lengths
    c = 0
    while c < cycles:
        c += int(rng.integers(1, 30))
        length = int(rng.choice([1, 2, 3, 5, 8, 13]))
        for g in range(c, min(cycles, c + length)):
            valid[2][g] = False
        c += length

    # stream 3: a few long gaps
    for start, length in ((150, 60), (700, 150), (1300, 97)):
        for g in range(start, start + length):
            valid[3][g] = False

    # stream 4: every other cycle for a stretch
    for c in range(300, 1100, 2):
        valid[4][c] = False

    # stream 5: one cycle in three for a stretch
    for c in range(400, 1400):
        if c % 3:
            valid[5][c] = False

    # stream 6: random single cycles
    for c in range(cycles):
        if rng.random() < 0.3:
            valid[6][c] = False

    # stream 7: four-cycle gaps at random places
    for start in rng.integers(0, cycles - 4, 25):
        for g in range(int(start), int(start) + 4):
            valid[7][g] = False

    tracks = case.tracks(cycles // 4 + 8, epsilon)
    case.fill_all([track.adc() for track in tracks], valid=valid)
    strobe_gaps = sum(1 for i in range(8) for c in range(0, cycles, 4) if not valid[i][c])
    case.check(strobe_gaps > 300, "many gaps fall on the strobe port cycle")
    drain, result = settle(case)
    case.check(result.weight_zero == 0, "every track has weight at the end")
    sent = [sum(stream) for stream in valid]
    case.check(all(result.tiles[i].accepts == sent[i] for i in range(8)), "every sample sent is accepted")
    return case, drain, result


def normalizer_error_ok(frame):
    _, e_total, w_total, ne = frame
    if w_total == 0:
        return ne == 0
    exact = 16.0 * e_total / w_total
    return abs(ne - exact) <= max(2.0, 0.01 * abs(exact))


def case_erasures():
    """Erasure bursts on 31 of 32 tracks and their return, short bursts, and three disabled tracks."""
    epsilon = 0.003
    samples = 500
    disabled = (5, 18, 30)
    live = 12
    enable = 0xFFFFFFFF
    for number in disabled:
        enable &= ~(1 << number)
    writes = [(model.TRACK_ENABLE, enable), (model.FREQ_INIT, freq_word(epsilon))]
    case = Case("erasures", samples * 4, writes, 102)
    tracks = case.tracks(samples, epsilon)
    marks = [np.zeros(samples, dtype=int) for _ in range(32)]
    for number in range(32):
        if number != live:
            marks[number][150:250] = 1
    rng = case.rng
    for _ in range(40):
        number = int(rng.integers(0, 32))
        start = int(rng.integers(260, samples - 40))
        marks[number][start:start + int(rng.integers(1, 20))] = 1
    case.fill_all([track.adc() for track in tracks], erasures=marks)
    drain, result = settle(case)
    single = [f for f in result.frames if 0 < f[2] <= 255]
    full = [f for f in result.frames if f[2] > 6000]
    case.check(len(single) > 50, "frames with one live track during the burst")
    case.check(len(full) > 50, "frames with every enabled track live after the return")
    case.check(all(normalizer_error_ok(f) for f in result.frames), "the normalizer is within 1% of 16 E / W")
    disabled_bits = sum(1 << number for number in disabled)
    case.check(result.weight_zero & disabled_bits == disabled_bits, "disabled tracks report zero weight")
    return case, drain, result


def state_changes(track_entries):
    changes = {}
    previous = model.RUN
    for entry in track_entries:
        state = entry[FIELD["state"]]
        if state != previous:
            key = (model.STATE_NAMES[previous], model.STATE_NAMES[state])
            changes[key] = changes.get(key, 0) + 1
        previous = state
    return changes


def case_dropout():
    """Two tracks drop out in noise and return off phase, by 0.30 UI and by 0.45 UI.

    Near 0.5 UI the phase detector has almost no pull, so the track that returns 0.45 UI off
    wanders through many re-acquisition windows before it is pulled in.
    """
    epsilon = 0.003
    samples = 625
    writes = [(model.TRACK_LOOP, 0xF5), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(epsilon)), (model.THRESHOLD, 2048),
              (model.COAST_REG, coast_word(16, 64))]
    case = Case("dropout", samples * 4, writes, 103)
    tracks = case.tracks(samples, epsilon)
    returns = {9: 0.30, 22: 0.45}
    for number, offset in returns.items():
        tracks[number].amplitude[150:250] = 0.0
        tracks[number].noise[150:250] = 150.0
        tracks[number].shift(250, offset)
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    pulled = entries(result, 9)
    case.check(all(entry[FIELD["wt"]] == 0 for entry in pulled[200:250]), "track 9 has zero weight in the dropout")
    case.check(all(entry[FIELD["wt"]] == 0 for entry in pulled[250:270]), "track 9 returns with zero weight")
    case.check(min(entry[FIELD["wt"]] for entry in pulled[-100:]) > 200, "track 9 regains its weight")
    changes = state_changes(pulled)
    case.check(changes.get(("COAST", "REACQ"), 0) >= 2 and changes.get(("REACQ", "COAST"), 0) >= 1,
               "track 9 coasts and is re-acquired in windows")
    case.check(changes.get(("REACQ", "RUN"), 0) >= 1, "track 9 leaves re-acquisition on its own weight")

    slow = entries(result, 22)
    case.check(all(entry[FIELD["wt"]] == 0 for entry in slow[250:500]), "track 22 has zero weight for a long time")
    case.check(state_changes(slow).get(("REACQ", "COAST"), 0) >= 4,
               "track 22 restores its integrator after each window")
    case.check(min(entry[FIELD["wt"]] for entry in slow[-20:]) > 200, "track 22 regains its weight")
    return case, drain, result


def case_defect():
    """A full-width defect with a tape velocity step inside it, then recovery."""
    before = 0.003
    after = 0.0036
    samples = 625
    writes = [(model.TRACK_LOOP, 0xF5), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(before)), (model.THRESHOLD, 2048),
              (model.COAST_REG, coast_word(24, 48))]
    case = Case("defect", samples * 4, writes, 104)
    velocity = np.full(samples, before)
    velocity[200:] = after
    tracks = case.tracks(samples, velocity)
    marks = [np.zeros(samples, dtype=int) for _ in range(32)]
    for number in range(32):
        if number < 16:
            marks[number][150:230] = 1
        else:
            tracks[number].amplitude[150:230] = 0.0
            tracks[number].noise[150:230] = 150.0
    case.fill_all([track.adc() for track in tracks], erasures=marks)
    drain, result = settle(case)

    empty = [f for f in result.frames if f[2] == 0 and f[0] > 700]
    case.check(len(empty) > 20, "the defect gives frames with no weight at all")
    case.check(result.weight_zero == 0, "every track has weight again at the end")
    target = after * SCALE
    case.check(abs(result.freq - target) < 0.5 * abs(target - before * SCALE),
               "the global word follows the velocity step")
    return case, drain, result


def case_saturation():
    """FREQ_INIT beyond the bound, a tape faster than the step bound, then a slower tape."""
    bound = model.BOUND
    samples = 500
    writes = [(model.TRACK_LOOP, TUNED_TRACK_LOOP), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, bound + 4096)]
    case = Case("saturation", samples * 4, writes, 105)
    velocity = np.full(samples, 0.128)
    velocity[250:] = 0.100
    tracks = case.tracks(samples, velocity)
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    updates = result.updates
    case.check(result.freq_trace[0] == bound, "FREQ_INIT is clamped to the bound")
    case.check(sum(1 for u in updates if u[2] == bound) >= 3, "the global integrator saturates")
    case.check(sum(1 for u in updates if u[3] == bound and u[2] < bound) >= 10,
               "the global word saturates on its proportional term")
    steps = [entry[FIELD["step"]] for trace in result.traces.values() for entry in trace]
    case.check(sum(1 for v in steps if v == bound) > 500, "track steps saturate")
    late = [u for u in updates if u[0] > 1200]
    case.check(all(u[2] < bound for u in late[-20:]), "the integrator comes back from the bound")
    return case, drain, result


def slip_words(words):
    forward = backward = 0
    for value in words:
        position = value >> 61
        if 1 <= position <= 6:
            if (value >> 60) & 1:
                backward += 1
            else:
                forward += 1
    return forward, backward


def case_slips():
    """Steady offsets of both signs on different tracks, and tracks dithering across a wrap."""
    samples = 600
    epsilon = 0.008
    writes = [(model.TRACK_LOOP, 0xA5), (model.GLOBAL_LOOP, 0xFF)]
    case = Case("slips", samples * 4, writes, 106)
    rng = case.rng
    sign = []
    tracks = []
    for number in range(32):
        if number % 4 == 3:
            value = 0
            phase = 0.0
        else:
            value = 1 if (number // 4) % 2 == 0 else -1
            phase = rng.uniform(-0.2, 0.2)
        offset = epsilon * value
        sign.append(value)
        tracks.append(Track(rng, samples, offset, phase - FILTER_DELAY * offset / (1 + offset)))
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    for number in range(32):
        track_entries = entries(result, number)
        slips = [entry for entry in track_entries if entry[FIELD["slip"]]]
        spacing = np.diff([entry[FIELD["n"]] for entry in slips])
        case.check(all(spacing >= 8), f"track {number} slips at least eight samples apart")
        if sign[number] == 0:
            windows = [entry[FIELD["w"]] for entry in track_entries]
            moves = np.diff(windows)
            case.check(not slips, f"track {number} dithers across a wrap without a slip")
            case.check(np.sum(moves > 0) >= 3 and np.sum(moves < 0) >= 3,
                       f"track {number} wraps both ways")
        else:
            direction = 0 if sign[number] > 0 else 1
            case.check(slips and all(e[FIELD["dir"]] == direction for e in slips),
                       f"track {number} slips in direction {direction}")
    forward = backward = 0
    for words in result.words:
        counts = slip_words(words)
        forward += counts[0]
        backward += counts[1]
    case.check(forward >= 20 and backward >= 20, "words carry slip flags of both directions")
    return case, drain, result


def rounding_targets(samples, rng):
    """A target per sample: ties of both signs, with runs near both saturation limits."""
    targets = []
    while len(targets) < samples:
        for _ in range(30):
            targets.append("tie+" if rng.random() < 0.5 else "tie-")
        targets += ["top"] * 18
        for _ in range(20):
            targets.append("tie+" if rng.random() < 0.5 else "tie-")
        targets += ["bottom"] * 18
    return targets[:samples]


def rounding_samples(phases, bases, targets, rng, coef):
    """Choose each track's samples so that the filter sum of each output meets its target.

    Each output is steered through the newest sample of its window (tap 0), whose
    coefficient is small and not zero at most phases. A phase whose tap-0 coefficient is zero
    is left to chance.
    """
    count = len(phases)
    x = [0] * (count + 2)
    chosen = 0
    for n in range(count):
        p = phases[n]
        base = bases[n]
        control = n - base
        target = targets[n]
        if control >= chosen:
            for m in range(chosen, control):
                x[m] = fill_value(target, rng)
            chosen = control + 1
            x[control] = 0
            rest = sum(coef[p][j] * x[n - base - j] for j in range(len(coef[p])) if n - base - j >= 0)
            x[control] = steer(rest, coef[p][0], target, rng)
    for m in range(chosen, count):
        x[m] = fill_value("tie+", rng)
    return x[:count]


def fill_value(target, rng):
    if target == "top":
        return 511
    if target == "bottom":
        return -512
    return int(rng.integers(-300, 300))


def steer(rest, weight, target, rng):
    if target == "top":
        wanted = [32736, 32768, 32800]
    elif target == "bottom":
        wanted = [-32736, -32800, -32768]
    else:
        wanted = []
    candidates = np.arange(-512, 512)
    sums = rest + weight * candidates
    for value in wanted:
        hit = candidates[sums == value]
        if len(hit):
            return int(hit[0])
    if target in ("top", "bottom"):
        return 511 if target == "top" else -512
    sign = 1 if target == "tie+" else -1
    good = candidates[(sums % 64 == 32) & (np.sign(sums) == sign) & (np.abs(sums) < 30000)]
    if len(good):
        return int(rng.choice(good))
    return int(rng.integers(-300, 300))


def case_rounding():
    """Directed samples that put the filter sum on exact ties of both signs and at both limits."""
    samples = 200
    freq = 0x123457
    writes = [(model.TRACK_ENABLE, 0), (model.FREQ_INIT, freq)]
    case = Case("rounding", samples * 4, writes, 107)
    rng = case.rng

    # phases and window offsets do not depend on the data while every loop holds
    case.fill_all([[0] * samples for _ in range(32)])
    probe = run(case, 64)
    first = entries(probe, 0)
    phases = [entry[FIELD["p"]] for entry in first]
    bases = [1 - entry[FIELD["w"]] for entry in first]
    coef = model.coefficient_table(TAPS)

    data = []
    for _ in range(32):
        targets = rounding_targets(samples, rng)
        data.append(rounding_samples(phases, bases, targets, rng, coef))
    case.fill_all(data)
    drain, result = settle(case)

    sums = [entry[FIELD["s"]] for trace in result.traces.values() for entry in trace]
    outputs = [entry[FIELD["y"]] for trace in result.traces.values() for entry in trace]
    ties_up = sum(1 for v in sums if v > 0 and v % 64 == 32)
    ties_down = sum(1 for v in sums if v < 0 and v % 64 == 32)
    case.check(ties_up > 500 and ties_down > 500, f"ties of both signs ({ties_up}, {ties_down})")
    case.check(sum(1 for v in sums if v > 32735) > 100, "sums that saturate at 511")
    case.check(sum(1 for v in sums if v < -32736) > 100, "sums that saturate at -512")
    case.check(32736 in sums and -32736 in sums, "sums exactly on the half-code limits")
    case.check(511 in outputs and -512 in outputs, "outputs at both limits")
    return case, drain, result


def marker_groups(words):
    """Indices of the first word of every marker group."""
    return [i for i in range(0, len(words) - 3)
            if words[i] == model.MARKER_WORD and (i == 0 or words[i - 1] != model.MARKER_WORD)]


def case_backpressure():
    """Ready patterns that overflow some buffers, with drops, marker groups and recovery."""
    epsilon = 0.02
    cycles = 3000
    writes = [(model.TRACK_LOOP, TUNED_TRACK_LOOP), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(epsilon))]
    case = Case("backpressure", cycles, writes, 108)
    rng = case.rng
    ready = [[1] * cycles for _ in range(model.TILES)]
    for c in range(100, 2000):
        ready[0][c] = 0
    for c in range(0, 2400):
        ready[1][c] = 1 if rng.random() < 0.03 else 0
    for c in range(0, 2400):
        ready[2][c] = 0 if c < 1700 else (1 if c % 8 == 0 else 0)
    for c in range(500, 2300):
        ready[4][c] = 0
    for c in range(cycles):
        ready[5][c] = c & 1
        ready[6][c] = 0 if (c // 200) % 2 else 1
        ready[7][c] = 1 if c % 6 == 0 else 0
    for c in range(cycles):
        case.stim.ready[c] = sum(ready[i][c] << i for i in range(model.TILES))
    tracks = case.tracks(cycles // 4, epsilon)
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    for i in (0, 1, 2, 4):
        case.check(result.drops[i] > 0, f"stream {i} drops words")
        case.check(result.buffers[i].max_level > model.SRAM_WORDS - 4, f"stream {i} fills its SRAM")
    for i in (3, 5, 6, 7):
        case.check(result.drops[i] == 0, f"stream {i} drops nothing")
    case.check(result.status & 8, "the overflow status is set")
    slip_after_drop = 0
    for i in range(model.TILES):
        words = result.words[i]
        groups = marker_groups(words)
        for start in groups:
            case.check(words[start:start + 4] == [model.MARKER_WORD] * 4, f"stream {i} marker groups are whole")
            case.check(start % 4 == 0, f"stream {i} marker groups keep the track order")
            following = words[start + 4] if start + 4 < len(words) else 0
            if 1 <= following >> 61 <= 6:
                slip_after_drop += 1
    case.check(slip_after_drop >= 1, "a slip is flagged in the first word after a drop")
    return case, drain, result


def case_handshake():
    """Detector ready that changes in every cycle, with and without a backlog in the SRAM.

    Ready toggles with a phase that alternates from stream to stream, and later the ready mask
    takes a new random value in every cycle. Before each of these, rare ready cycles let every
    SRAM collect a backlog, so that the output buffers then run full while ready changes. The
    toggling after the first backlog starts one cycle later on each stream, so the streams begin
    to drain at different points of the word pattern.
    """
    epsilon = 0.003
    cycles = 3400
    toggle = range(1400, 2100)
    shuffle = range(2700, cycles)
    writes = [(model.TRACK_LOOP, TUNED_TRACK_LOOP), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(epsilon))]
    case = Case("handshake", cycles, writes, 115)
    rng = case.rng

    # toggling and rare ready, per stream
    ready = [[0] * cycles for _ in range(model.TILES)]
    for i in range(model.TILES):
        for c in range(shuffle.start):
            if c < 300 or toggle.start + i <= c < toggle.stop:
                ready[i][c] = (c + i) & 1
            else:
                ready[i][c] = 1 if rng.random() < 0.02 else 0
    for c in range(shuffle.start):
        case.stim.ready[c] = sum(ready[i][c] << i for i in range(model.TILES))

    # a new mask in every cycle, drawn evenly from the 255 that differ from the last
    for c in shuffle:
        mask = int(rng.integers(0, 255))
        previous = case.stim.ready[c - 1]
        case.stim.ready[c] = mask + 1 if mask >= previous else mask

    tracks = case.tracks(cycles // 4, epsilon)
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    masks = case.stim.ready
    changing = [c for c in range(1, cycles) if masks[c] != masks[c - 1]]
    case.check(all(c in changing for c in range(1, 300)), "the mask changes in every cycle of the first toggling")
    case.check(all(masks[c] ^ masks[c - 1] == 0xFF for c in range(toggle.start + 8, toggle.stop)),
               "every stream toggles in the second toggling")
    case.check(all(c in changing for c in shuffle), "the mask changes in every cycle of the random stretch")
    case.check(sum(result.drops) == 0, "no word is dropped")
    for i in range(model.TILES):
        case.check(result.buffers[i].max_level > 150, f"stream {i} holds a backlog of over 150 words")
    return case, drain, result


def case_weights():
    """Every weight zero in heavy noise, then a single live track."""
    samples = 375
    live = 13
    writes = [(model.FREQ_INIT, freq_word(0.003)), (model.COAST_REG, coast_word(20, 10))]
    case = Case("weights", samples * 4, writes, 109)
    tracks = case.tracks(samples, 0.003, noise=250.0)
    tracks[live].noise[150:] = 8.0
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    frames = [f for f in result.frames if f[0] > 200]
    case.check(sum(1 for f in frames if f[2] == 0) > 20, "frames with every weight zero")
    single = [f for f in frames if 0 < f[2] <= 255]
    case.check(len(single) > 100, "frames with one live track")
    case.check(all(normalizer_error_ok(f) for f in result.frames), "the normalizer is within 1% of 16 E / W")
    case.check(result.weight_zero == 0xFFFFFFFF & ~(1 << live), "only the live track has weight at the end")
    restores = sum(state_changes(entries(result, n)).get(("REACQ", "COAST"), 0) for n in range(32) if n != live)
    case.check(restores > 100, "noisy tracks cycle through coast and re-acquisition")
    return case, drain, result


def case_track_errors():
    """Sources out of rotation: skipped, repeated, shifted and corrupted track fields."""
    cycles = 1000
    writes = [(model.FREQ_INIT, freq_word(0.003))]
    case = Case("track_errors", cycles, writes, 110)
    rng = case.rng
    tracks = case.tracks(cycles // 4 + 32, 0.003)
    data = [track.adc() for track in tracks]
    expected_discards = {}

    def send(stream, fields, valid=None):
        index = [0, 0, 0, 0]
        for c, field in enumerate(fields):
            if valid is not None and not valid[c]:
                continue
            k = field & 3
            case.stim.put(stream, c, int(data[4 * stream + k][index[k]]), k)
            index[k] += 1

    rotation = [c & 3 for c in range(cycles)]

    send(0, rotation)
    expected_discards[0] = 0

    # one track skipped at cycle 200
    fields = rotation[:202] + [(c + 1) & 3 for c in range(202, cycles)]
    send(1, fields)
    expected_discards[1] = 3

    # one track repeated at cycle 301
    fields = rotation[:302] + [(c - 1) & 3 for c in range(302, cycles)]
    send(2, fields)
    expected_discards[2] = 1

    # out of rotation from the first sample
    send(3, [(c + 2) & 3 for c in range(cycles)])
    expected_discards[3] = 2

    # corrupted fields on single samples
    fields = list(rotation)
    corrupted = sorted(int(c) for c in rng.choice(np.arange(20, cycles - 20, 8), 12, replace=False))
    for c in corrupted:
        fields[c] = (fields[c] + int(rng.integers(1, 4))) & 3
    send(4, fields)
    expected_discards[4] = 4 * len(corrupted)

    # a burst of track 0 only, then the rotation again
    fields = rotation[:400] + [0] * 20 + [(c + 1) & 3 for c in range(420, cycles)]
    send(5, fields)

    # shifted by one for a window
    fields = rotation[:500] + [(c + 1) & 3 for c in range(500, 700)] + rotation[700:]
    send(6, fields)

    # gaps and a corrupted field just after a gap
    valid = [True] * cycles
    for c in range(100, 900, 50):
        for g in range(c, c + 3):
            valid[g] = False
    fields = list(rotation)
    for c in range(103, 900, 100):
        fields[c] = (fields[c] + 2) & 3
    send(7, fields, valid)

    drain, result = settle(case)
    for stream, count in expected_discards.items():
        case.check(result.tiles[stream].track_errors == count,
                   f"stream {stream} loses {count} samples to re-alignment")
    case.check(all(result.tiles[i].track_errors > 0 for i in (5, 6, 7)), "streams 5 to 7 re-align")
    case.check(result.status & 4, "the track-error status is set")
    return case, drain, result


def first_difference(words, other):
    for i, (a, b) in enumerate(zip(words, other)):
        if a != b:
            return i
    return None


def case_latency():
    """The first frame with weight is known, so the loop latency can be measured at the ports.

    The streams start at port cycle 1, so track 0 is accepted in cycles 4n + 4. With the
    erasures ending at sample 30, the first frame with weight loads at the end of cycle 135
    and the first sample that uses the new word is sample 36 of track 0, the first sample of
    a word, so no word sent earlier holds a sample that uses it.
    """
    samples = 300
    primed = 30
    writes = [(model.GLOBAL_LOOP, 0x60)]
    case = Case("latency", samples * 4, writes, 111)
    rng = case.rng
    late = 0.25
    n = np.arange(samples)
    marks = (n < primed).astype(int)
    data = []
    for _ in range(32):
        wave = 250 * np.sqrt(2) * np.sin(np.pi / 2 * (n + late) + np.pi / 4) + rng.normal(0, 4, samples)
        data.append(np.clip(np.round(wave), -512, 511).astype(int))
    for i in range(model.TILES):
        case.fill(i, data[4 * i:4 * i + 4], [marks] * 4, first=1)
    drain, result = settle(case)
    frozen = run(case, drain, frozen=True)
    slower = run(case, drain, extra_latency=1)

    frame = result.first_weight_frame
    case.check(frame == 4 * primed + 15, "the first frame with weight is the one after the erasures")
    first_update = [u for u in result.updates if u[1] != 0][0]
    case.check(first_update[0] == frame + 10, "the first loop update comes from that frame")
    trace = result.freq_trace
    change = [c for c in range(1, len(trace)) if trace[c] != trace[c - 1]][0]
    case.check(change == frame + 13, "the tile frequency register is new from 13 cycles after the frame")
    case.check(abs(trace[change] - trace[0]) >= 1 << 19, "the first update moves the phase by a filter phase")

    event = change - 4
    track = event & 3
    sample = event >> 2
    case.check(track == 0 and sample % 6 == 0, "the first sample with the new word starts a word")
    stream_word = (sample // 6) * 4
    for i in range(model.TILES):
        case.check(first_difference(result.words[i], frozen.words[i]) == stream_word,
                   f"stream {i} departs from the frozen loop at word {stream_word}")
        case.check((result.words[i][stream_word] ^ frozen.words[i][stream_word]) & 0x3FF,
                   f"stream {i} departs at the first sample of that word")
        case.check(result.words[i] != slower.words[i], f"stream {i} changes with a 17-cycle loop")
        case.check(first_difference(result.words[i], slower.words[i]) == stream_word,
                   f"stream {i} tells a 17-cycle loop at word {stream_word}")
        case.check(not (slower.words[i][stream_word] ^ frozen.words[i][stream_word]) & 0x3FF,
                   f"stream {i} with a 17-cycle loop keeps the old word for the first sample")
    return case, drain, result, frozen


def case_limits():
    """Settings at the ends of their ranges: a slow average with a fine weight shift, REACQ_LEN 0.

    With A = 10 an average moves only on errors of 32 codes or more, so tiles 0 to 3 carry
    moderate noise and keep their weight, while tiles 4 to 7 are loud enough to lose it and
    cycle through coasting with one-sample re-acquisition windows.
    """
    epsilon = 0.003
    samples = 500
    writes = [(model.TRACK_LOOP, 0xB4), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, freq_word(epsilon)), (model.RELIABILITY, 0x3A),
              (model.COAST_REG, coast_word(4, 0))]
    case = Case("limits", samples * 4, writes, 112)
    tracks = case.tracks(samples, epsilon)
    for number in range(32):
        tracks[number].noise[:] = 45.0 if number < 16 else 250.0
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    quiet = [entry for n in range(16) for entry in entries(result, n)]
    averages = [entry[FIELD["avg"]] for entry in quiet if 0 < entry[FIELD["wt"]] < 255]
    case.check(sum(1 for v in averages if v & 8) > 500, "weights that depend on bit 3 of the average")
    loud = [entries(result, n) for n in range(16, 32)]
    windows = sum(state_changes(track).get(("REACQ", "COAST"), 0) for track in loud)
    case.check(windows > 200, "loud tracks restore their integrator after one-sample windows")
    lengths = []
    for track in loud:
        run_length = 0
        for entry in track:
            if entry[FIELD["state"]] == model.REACQ:
                run_length += 1
            elif run_length:
                lengths.append(run_length)
                run_length = 0
    case.check(lengths and max(lengths) == 1, "every re-acquisition window is one sample long")
    return case, drain, result


def case_loop_limits():
    """Track loop shifts of 0 and COAST_LEN 0 on a tape faster than the step bound.

    Loud tracks keep running on zero weight and drive their integrators into both bounds, quiet
    tracks keep their weight, and the global integrator is pushed past the positive bound.
    """
    bound = model.BOUND
    epsilon = 0.128
    samples = 300
    writes = [(model.TRACK_LOOP, 0x00), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP),
              (model.FREQ_INIT, bound + 4096), (model.COAST_REG, coast_word(0, 64))]
    case = Case("loop_limits", samples * 4, writes, 114)
    tracks = case.tracks(samples, epsilon)
    for number in range(32):
        if number % 2:
            tracks[number].noise[:] = 250.0
    case.fill_all([track.adc() for track in tracks])
    drain, result = settle(case)

    loud = [entry for n in range(1, 32, 2) for entry in entries(result, n)]
    case.check(sum(1 for entry in loud if entry[FIELD["wt"]] == 0) > 1000, "loud tracks lose their weight")
    case.check(all(entry[FIELD["state"]] == model.RUN for entry in loud), "no track leaves RUN with coasting off")
    integrators = [entry[FIELD["I"]] for entry in loud]
    case.check(bound in integrators and -bound in integrators, "integrators reach both bounds")
    integrator = bound
    pushed = 0
    for update in result.updates:
        pushed += integrator - ((update[1] << 8) >> case.settings.gki) > bound
        integrator = update[2]
    case.check(pushed >= 3, "the global integrator update goes past the positive bound")
    return case, drain, result


def case_restart():
    """Replayed right after a core reset that interrupts coasting traffic.

    The slicer level of 1 puts the threshold at 0, so the first sample of a track, which
    interpolates to 0, is decided +1 and its phase error is the previous sample of the track.
    After a reset that previous sample is 0, and the first phase error must be 0 too. Odd
    streams start with erasures and then lose their weight at once (threshold 0), so their
    coast state machines start from RUN on a zero weight.
    """
    epsilon = 0.003
    samples = 240
    erased = 12
    writes = [(model.SLICE_LEVEL, 1), (model.THRESHOLD, 0), (model.TRACK_LOOP, 0x84),
              (model.FREQ_INIT, freq_word(epsilon)), (model.COAST_REG, coast_word(3, 2))]
    case = Case("restart", samples * 4, writes, 113)
    tracks = case.tracks(samples, epsilon)
    marks = [np.zeros(samples, dtype=int) for _ in range(32)]
    for number in range(32):
        if (number // 4) % 2:
            marks[number][:erased] = 1
    case.fill_all([track.adc() for track in tracks], erasures=marks)
    drain, result = settle(case)

    first = [entries(result, n)[0] for n in range(32) if (n // 4) % 2 == 0]
    case.check(all(entry[FIELD["y"]] == 0 and entry[FIELD["a"]] == 1 for entry in first),
               "the first sample of a live track is 0 and decided +1")
    case.check(all(entry[FIELD["wt"]] > 0 for entry in first), "the first sample of a live track has weight")
    late = [entries(result, n)[erased] for n in range(32) if (n // 4) % 2]
    coasting = sum(1 for entry in late if entry[FIELD["wt"]] == 0 and entry[FIELD["state"]] == model.COAST)
    case.check(coasting >= 12, "most first samples after the erasures have zero weight and start coasting")
    return case, drain, result


# false-lock indicator (release 1.1)

def indicator_events(track_entries):
    """Samples at which the indicator sets and at which it clears."""
    sets = []
    clears = []
    previous = 0
    for index, entry in enumerate(track_entries):
        flag = entry[FIELD["fl"]]
        if flag and not previous:
            sets.append(index)
        elif previous and not flag:
            clears.append(index)
        previous = flag
    return sets, clears


def move_samples(track_entries):
    """Samples whose residual the half-UI move changes."""
    return [index for index, entry in enumerate(track_entries) if entry[FIELD["r_moved"]] != entry[FIELD["r"]]]


def move_starts(track_entries):
    """First samples of every move."""
    moved = set(move_samples(track_entries))
    return sorted(index for index in moved if index - 1 not in moved)


def moved_right(track_entries, start, later=True):
    """The eight samples from start on carry a move of 2^20 in its direction, and no sample next to them does."""
    moved = set(move_samples(track_entries))
    inside = all(start + j in moved for j in range(model.MOVE_SAMPLES))
    if later:
        steps = all(track_entries[start + j][FIELD["r_moved"]] ==
                    min(track_entries[start + j][FIELD["r"]] + model.MOVE_STEP, model.BOUND)
                    for j in range(model.MOVE_SAMPLES))
    else:
        steps = all(track_entries[start + j][FIELD["r_moved"]] ==
                    max(track_entries[start + j][FIELD["r"]] - model.MOVE_STEP, -model.BOUND)
                    for j in range(model.MOVE_SAMPLES))
    return inside and steps and start - 1 not in moved and start + model.MOVE_SAMPLES not in moved


def state_runs(track_entries):
    """The false-lock state as (first sample, state) at every change, from ARMED at the start."""
    runs = [(0, model.ARMED)]
    for index, entry in enumerate(track_entries):
        if entry[FIELD["S"]] != runs[-1][1]:
            runs.append((index, entry[FIELD["S"]]))
    return runs


def returns_to_armed(track_entries):
    """Samples that find a count of -127 in MOVED or WAITING and return the track to ARMED."""
    floor = 1 - model.FALSE_LOCK_COUNT
    return [index for index in range(1, len(track_entries))
            if track_entries[index - 1][FIELD["S"]] != model.ARMED and track_entries[index][FIELD["S"]] == model.ARMED
            and track_entries[index - 1][FIELD["band"]] == floor and track_entries[index][FIELD["band"]] == 0
            and not track_entries[index][FIELD["fl"]]]


def counts_down(track_entries, first, last):
    """The count falls by one on every sample from first to last, and erasures keep it."""
    return all(track_entries[index][FIELD["band"]] == track_entries[index - 1][FIELD["band"]] -
               (0 if track_entries[index][FIELD["era"]] else 1) for index in range(first, last + 1))


def move_shift(track_entries, start):
    """The phase that a move adds: what its eight residuals add to the steps of P1 three samples later."""
    total = 0
    for index in range(start + 3, start + 3 + model.MOVE_SAMPLES):
        entry = track_entries[index]
        total += entry[FIELD["step"]] - model.sat(entry[FIELD["F"]] + track_entries[index - 3][FIELD["r"]], model.BOUND)
    return total


def stream_cycles(case, stream, number):
    """Port cycles of every sample of a track, from the stimulus."""
    cycles = []
    k = number % model.TRACKS
    for c in range(case.stim.cycles):
        if case.stim.valid[stream][c] and (case.stim.data[stream][c] >> 10) & 3 == k:
            cycles.append(c)
    return cycles


def case_false_lock():
    """One track steps by half a UI from its lock at default settings, and the indicator moves it back.

    The move takes the track to its true lock, so the indicator clears, MOVED counts down to -127 and
    the track is ARMED again before the end. Stream 0 pauses for a while once its track 1 has zero
    weight, so that a read of WEIGHT_ZERO can be placed inside the short time for which the indicator
    is set.
    """
    epsilon = 0.002
    samples = 600
    number = 1
    step_at = 200
    writes = [(model.FREQ_INIT, freq_word(epsilon))]
    case = Case("false_lock", samples * 4, writes, 116)
    phases = case.rng.uniform(-0.05, 0.05, 32)
    tracks = case.tracks(samples, epsilon, phases=phases)
    tracks[number].shift(step_at, 0.5)
    data = [track.adc() for track in tracks]
    case.fill_all(data)
    probe = run(case, 200)
    sets, _ = indicator_events(entries(probe, number))
    case.check(len(sets) == 1 and sets[0] > step_at, "the probe sets the indicator once, after the step")

    # stream 0 idles for 120 cycles from the port cycle after sample S + 8 of the track
    gap_start = stream_cycles(case, 0, number)[sets[0] + 8] + 1
    valid = [[True] * case.stim.cycles for _ in range(model.TILES)]
    for c in range(gap_start, gap_start + 120):
        valid[0][c] = False
    case.stim = model.Stimulus(case.stim.cycles)
    case.fill_all(data, valid=valid)
    case.status_timeline = True
    drain, result = settle(case)

    track_entries = entries(result, number)
    sets, clears = indicator_events(track_entries)
    case.check(len(sets) == 1 and len(clears) == 1 and sets[0] < clears[0], "the indicator sets once and clears")
    start, end = sets[0], clears[0]
    case.check(start - step_at <= 300, "it sets within 300 samples of the step")
    case.check(track_entries[start - 1][FIELD["band"]] == model.FALSE_LOCK_COUNT - 1 and
               track_entries[start][FIELD["band"]] == 0, "it sets on an in-band sample after a count of 127")
    case.check(state_runs(track_entries)[:2] == [(0, model.ARMED), (start, model.MOVED)],
               "the track goes from ARMED to MOVED on the sample that sets the indicator")
    case.check(track_entries[start][FIELD["wt"]] > 0, "the sample that sets it keeps its weight")
    case.check(all(entry[FIELD["wt"]] == 0 for entry in track_entries[start + 1:end + 1]),
               "zero weight from the next sample to the one that clears it")
    case.check(end >= start + model.MOVE_SAMPLES, "the indicator clears after the move")
    case.check(track_entries[end][FIELD["avg"]] <= (case.settings.level ** 2) >> 4, "it clears at or below the floor")
    after = track_entries[end + 1]
    case.check(after[FIELD["wt"]] > 0 and after[FIELD["state"]] == model.RUN,
               "the track runs again with weight on the first sample after the indicator clears")
    case.check(track_entries[start + 1][FIELD["state"]] == model.COAST, "zero weight takes the track to COAST")
    case.check(moved_right(track_entries, start), "the move adds 2^20 to the residual of eight samples")
    case.check(move_samples(track_entries) == list(range(start, start + model.MOVE_SAMPLES)), "there is one move")
    case.check(move_shift(track_entries, start) == 1 << 23, "the move shifts the phase by half a UI")

    # MOVED counts down once the track is in true lock, and returns to ARMED
    back = returns_to_armed(track_entries)
    case.check(len(back) == 1 and state_runs(track_entries) == [(0, model.ARMED), (start, model.MOVED),
                                                                (back[0], model.ARMED)],
               "the track returns to ARMED once, from MOVED, on a sample that finds a count of -127")
    case.check(counts_down(track_entries, end, back[0] - 1), "MOVED counts down on every sample from the clear")
    case.check(all(entry[FIELD["band"]] == 0 for entry in track_entries[back[0]:]), "ARMED keeps a count of 0")
    case.check(back[0] + 20 < samples, "the track is ARMED for the last samples")

    case.check(min(entry[FIELD["wt"]] for entry in track_entries[-100:]) > 200, "the track regains its weight")
    tail = [entry[FIELD["ph"]] for entry in track_entries[-150:]]
    case.check(abs(np.mean(tail)) < 6.0, "the track is back in true lock")
    others = [n for n in range(32) if n != number and any(entry[FIELD["fl"]] or entry[FIELD["S"]] != model.ARMED
                                                          for entry in entries(result, n))]
    case.check(not others, "no other track sets the indicator or leaves ARMED")
    case.check(result.weight_zero == 0, "every track has weight at the end")

    timeline = status_timeline(result)
    inside = quiet_status(timeline, gap_start, gap_start + 120, 1 << number, 1 << number)
    before = quiet_status(timeline, 4 * step_at, 4 * step_at + 200, 0xFFFFFFFF, 0)
    case.check(inside is not None and before is not None, "reads of WEIGHT_ZERO with and without the track's bit")
    case.watch = [before, inside]

    case.check(words_differ(case, drain, result, variant=dropped(lambda tile, t, entry, state: True)),
               "the words tell a missing move")
    case.check(words_differ(case, drain, result, variant=reversed_move),
               "the words tell a move in the wrong direction")
    for value in (model.FALSE_LOCK_COUNT - 1, model.FALSE_LOCK_COUNT + 1):
        case.check(changed_constant("FALSE_LOCK_COUNT", value, case, drain, result),
                   f"the words tell a count of {value} from {model.FALSE_LOCK_COUNT}")
    for value in (model.MOVE_SAMPLES - 1, model.MOVE_SAMPLES + 1):
        case.check(changed_constant("MOVE_SAMPLES", value, case, drain, result),
                   f"the words tell a move of {value} samples")
    return case, drain, result


def case_false_lock_band():
    """Three tracks in true lock whose averages lie in the band: a fade, a quiet dropout and a noisy track.

    Track 6 fades to 60% amplitude and track 19 loses its signal in noise of 75 from sample 100 to 480,
    and track 28 carries noise of 64 throughout. Each moves later with the indicator set, stays in the
    band and moves back earlier into WAITING, with no net change of phase. The fade and the dropout end,
    their averages leave the band, and they return to ARMED.
    """
    epsilon = 0.006
    samples = 800
    fade, quiet, noisy = 6, 19, 28
    first, last = 100, 480
    writes = [(model.FREQ_INIT, freq_word(epsilon))]
    case = Case("false_lock_band", samples * 4, writes, 122)
    phases = case.rng.uniform(-0.05, 0.05, 32)
    tracks = case.tracks(samples, epsilon, phases=phases)
    amplitude = tracks[fade].amplitude
    amplitude[first:first + 40] = np.linspace(100, 60, 40)
    amplitude[first + 40:last] = 60
    amplitude[last:last + 40] = np.linspace(60, 100, 40)
    tracks[quiet].amplitude[first:last] = 0.0
    tracks[quiet].noise[first:last] = 75.0
    tracks[noisy].noise[:] = 64.0
    case.fill_all([track.adc() for track in tracks])
    case.status_timeline = True
    drain, result = settle(case)

    saved = model.FALSE_LOCK_COUNT
    model.FALSE_LOCK_COUNT = 1 << 30
    try:
        unmoved = run(case, drain)
    finally:
        model.FALSE_LOCK_COUNT = saved

    floor = (case.settings.level ** 2) >> 4
    cleared_by_move = 0
    for number in (fade, quiet, noisy):
        trace = entries(result, number)
        alone = entries(unmoved, number)
        starts = move_starts(trace)
        case.check(len(starts) == 2 and moved_right(trace, starts[0]) and moved_right(trace, starts[1], later=False),
                   f"track {number} moves later and then earlier")
        case.check(trace[starts[0]][FIELD["fl"]] and not any(entry[FIELD["fl"]] for entry in trace[starts[1]:]),
                   f"track {number} sets on its first move and is clear from its second")
        case.check(all(trace[start - 1][FIELD["band"]] == model.FALSE_LOCK_COUNT - 1 and
                       floor < trace[start][FIELD["avg"]] <= case.settings.threshold for start in starts),
                   f"track {number} moves on in-band samples at a count of 127")
        cleared_by_move += trace[starts[1] - 1][FIELD["fl"]]
        runs = state_runs(trace)
        case.check(runs[:3] == [(0, model.ARMED), (starts[0], model.MOVED), (starts[1], model.WAITING)],
                   f"track {number} goes from ARMED to MOVED to WAITING")
        case.check(move_shift(trace, starts[0]) + move_shift(trace, starts[1]) == 0,
                   f"the moves of track {number} add up to no change of phase")
        case.check(all(entry[FIELD["wt"]] > 0 for entry in trace[starts[1] + 1:]
                       if entry[FIELD["avg"]] <= case.settings.threshold and entry[FIELD["S"]] == model.WAITING and
                       entry[FIELD["avg"]] >> case.settings.weight_shift < 255),
                   f"track {number} has weight in WAITING as it would without the indicator")
        slips = sum(entry[FIELD["slip"]] for entry in trace)
        base_slips = sum(entry[FIELD["slip"]] for entry in alone)
        travel = sum(entry[FIELD["step"]] for entry in trace) - sum(entry[FIELD["step"]] for entry in alone)
        allowed = 2 if number == noisy else 0
        case.check(slips > 0 and abs(slips - base_slips) <= allowed and abs(travel) < 1 << 20,
                   f"track {number} slips {slips} times, as without the indicator, and ends within 1/16 UI of its "
                   f"phase without it")
        if number != noisy:
            back = returns_to_armed(trace)
            case.check(len(back) == 1 and runs == [(0, model.ARMED), (starts[0], model.MOVED),
                                                   (starts[1], model.WAITING), (back[0], model.ARMED)] and
                       back[0] > last and counts_down(trace, back[0] - model.FALSE_LOCK_COUNT, back[0] - 1),
                       f"track {number} returns to ARMED after its average has left the band")
            case.check(min(entry[FIELD["wt"]] for entry in trace[-50:]) > 200, f"track {number} regains its weight")
        else:
            case.check(len(runs) == 3, f"track {number} stays WAITING")
    case.check(cleared_by_move >= 1, "a second move clears an indicator that is still set")
    others = [n for n in range(32) if n not in (fade, quiet, noisy) and
              any(entry[FIELD["S"]] != model.ARMED for entry in entries(result, n))]
    case.check(not others, "no other track leaves ARMED")
    case.check(sum(entry[FIELD["slip"]] for trace in result.traces.values() for entry in trace) ==
               sum(entry[FIELD["slip"]] for trace in unmoved.traces.values() for entry in trace),
               "all tracks together slip as often as without the indicator")

    # reads of WEIGHT_ZERO with the indicators of the fade and the noisy track set
    timeline = status_timeline(result)
    case.watch = []
    for number in (fade, noisy):
        trace = entries(result, number)
        sets, clears = indicator_events(trace)
        cycles = stream_cycles(case, number // 4, number)
        case.watch.append(quiet_status(timeline, cycles[sets[0] + 2], cycles[clears[0]], 1 << number, 1 << number,
                                       steady=1 << number))
    case.check(None not in case.watch, "WEIGHT_ZERO holds still long enough for each read")
    case.watch.sort()

    case.check(words_differ(case, drain, result, variant=dropped(
        lambda tile, t, entry, state: entry[FIELD["r_moved"]] < entry[FIELD["r"]])),
        "the words tell a missing move back")
    case.check(words_differ(case, drain, result, variant=reversed_move), "the words tell moves in the wrong direction")
    return case, drain, result


def case_false_lock_coast():
    """Four tracks step to the false lock with short coast windows and a weight shift of 3.

    A weight shift of 3 gives a track at the false lock zero weight before its indicator sets, so the
    track is already coasting, and two-sample COAST and REACQ windows put a save, a re-acquisition
    and a restore inside every move.
    """
    epsilon = 0.002
    samples = 640
    steps = {2: 150, 13: 200, 22: 250, 31: 300}
    writes = [(model.FREQ_INIT, freq_word(epsilon)), (model.RELIABILITY, 0x34), (model.COAST_REG, coast_word(2, 2))]
    case = Case("false_lock_coast", samples * 4, writes, 120)
    phases = case.rng.uniform(-0.05, 0.05, 32)
    tracks = case.tracks(samples, epsilon, phases=phases)
    for number, step_at in steps.items():
        tracks[number].shift(step_at, 0.5)
    case.fill_all([track.adc() for track in tracks])
    case.status_timeline = True
    drain, result = settle(case)

    states_at_set = set()
    moving_states = set()
    restores = 0
    changed = 0
    for number, step_at in steps.items():
        trace = entries(result, number)
        sets, clears = indicator_events(trace)
        case.check(len(sets) == 1 and len(clears) == 1 and step_at < sets[0] < clears[0],
                   f"track {number} sets its indicator once after the step and clears it")
        start = sets[0]
        case.check(moved_right(trace, start) and move_starts(trace) == [start], f"track {number} moves once")
        case.check(move_shift(trace, start) == 1 << 23, f"the move of track {number} shifts its phase by half a UI")
        back = returns_to_armed(trace)
        case.check(len(back) == 1 and
                   state_runs(trace) == [(0, model.ARMED), (start, model.MOVED), (back[0], model.ARMED)],
                   f"track {number} is MOVED from the set and returns to ARMED")
        case.check(trace[start - 1][FIELD["wt"]] == 0, f"track {number} has zero weight before the set")
        case.check(min(entry[FIELD["wt"]] for entry in trace[-50:]) > 200, f"track {number} regains its weight")
        states_at_set.add(trace[start - 1][FIELD["state"]])
        before = restores
        for index in range(start, start + model.MOVE_SAMPLES):
            moving_states.add(trace[index][FIELD["state"]])
            if trace[index - 1][FIELD["state"]] == model.REACQ and trace[index][FIELD["state"]] == model.COAST:
                restores += 1
                changed += trace[index][FIELD["I"]] != trace[index - 1][FIELD["I"]]
        case.check(restores > before, f"the move of track {number} holds a restore")
    case.check(states_at_set == {model.COAST, model.REACQ}, "indicators set in COAST and in REACQ")
    case.check(moving_states == {model.COAST, model.REACQ}, "moves run through COAST and REACQ")
    case.check(changed >= 2, "restores inside moves change the integrator")
    case.check(indicator_events(entries(result, 2))[0] and
               entries(result, 2)[indicator_events(entries(result, 2))[0][0] - 1][FIELD["state"]] == model.COAST,
               "track 2 of tile 0 sets while coasting")
    others = [n for n in range(32) if n not in steps and any(entry[FIELD["fl"]] or entry[FIELD["S"]] != model.ARMED
                                                              for entry in entries(result, n))]
    case.check(not others, "no other track sets the indicator or leaves ARMED")

    def drop(selected):
        return dropped(lambda tile, t, entry, state: entry[FIELD["r_moved"]] != entry[FIELD["r"]] and
                       selected(entry, state))

    case.check(words_differ(case, drain, result, variant=drop(lambda entry, state: state == model.REACQ and
                                                              entry[FIELD["state"]] == model.COAST)),
               "the words tell a move lost on a restore")
    case.check(words_differ(case, drain, result, variant=drop(lambda entry, state: entry[FIELD["state"]] ==
                                                              model.REACQ)),
               "the words tell a move lost in REACQ")
    return case, drain, result


def lock_moves(track_entries):
    """First samples of every move, from the changes of the false-lock state.

    A residual already at the bound in the direction of a move keeps its value, so move_starts, which
    looks for changed residuals, can split or miss a move of a loop that pulls that hard.
    """
    return [index for index in range(1, len(track_entries))
            if track_entries[index][FIELD["S"]] != track_entries[index - 1][FIELD["S"]] and
            track_entries[index][FIELD["S"]] in (model.MOVED, model.WAITING)]


def unclamped(later):
    """A variant that lets the residual of a move in one direction past the bound."""
    def residual(tile, t, entry, state):
        r = entry[FIELD["r"]]
        moved = entry[FIELD["r_moved"]]
        if later and moved == model.BOUND and r > model.MOVE_STEP:
            return r + model.MOVE_STEP
        if not later and moved == -model.BOUND and r < -model.MOVE_STEP:
            return r - model.MOVE_STEP
        return None
    return residual


def case_false_lock_loop():
    """Noisy tracks with a strong residual loop (KP 1) that runs on zero weight move twice.

    Tracks 2 and 3 of every tile carry noise of 50 and 64, so their averages lie in the band, and each
    moves later and then back earlier. With COAST_LEN 0 the loop runs through both moves, and its
    residual often lies beyond 2^20, so the move saturates at 2^21 on some samples of either move. The
    residual integrators take up the tape offset, so the global word stays near FREQ_INIT. On this fast
    tape the word is positive, and the clamp of a move earlier changes the step of P1, while a move
    later would reach the step bound with or without its clamp.
    """
    samples = 700
    epsilon = 0.003
    writes = [(model.FREQ_INIT, freq_word(epsilon)), (model.TRACK_LOOP, 0x81), (model.COAST_REG, coast_word(0, 64))]
    case = Case("false_lock_loop", samples * 4, writes, 125)
    phases = case.rng.uniform(-0.05, 0.05, 32)
    tracks = case.tracks(samples, epsilon, phases=phases)
    noisy = [number for number in range(32) if number % 4 >= 2]
    for number in noisy:
        tracks[number].noise[:] = 50.0 if number % 4 == 2 else 64.0
    case.fill_all([track.adc() for track in tracks])
    case.status_timeline = True
    drain, result = settle(case)

    step = model.MOVE_STEP
    bound = model.BOUND
    clamped = {True: [], False: []}
    shown = {True: 0, False: 0}
    for number in noisy:
        trace = entries(result, number)
        starts = lock_moves(trace)
        case.check(len(starts) == 2 and state_runs(trace)[:3] == [(0, model.ARMED), (starts[0], model.MOVED),
                                                                  (starts[1], model.WAITING)],
                   f"track {number} goes from ARMED to MOVED to WAITING")
        for later, start in zip((True, False), starts):
            end = start + model.MOVE_SAMPLES
            moving = range(start, end)
            case.check(all(trace[index][FIELD["r_moved"]] == (min(trace[index][FIELD["r"]] + step, bound) if later
                                                              else max(trace[index][FIELD["r"]] - step, -bound))
                           for index in moving) and
                       trace[start - 1][FIELD["r_moved"]] == trace[start - 1][FIELD["r"]] and
                       trace[end][FIELD["r_moved"]] == trace[end][FIELD["r"]],
                       f"track {number} moves {'later' if later else 'earlier'} on eight samples, saturated")
            case.check(all(trace[index][FIELD["state"]] == model.RUN for index in moving),
                       f"the loop of track {number} runs through the move")
            for index in moving:
                r = trace[index][FIELD["r"]]
                if (r > step) if later else (r < -step):
                    clamped[later].append((number, index))
                    # the step of P1 three samples later, with the move clamped and without
                    freq = trace[index + 3][FIELD["F"]]
                    beyond = r + step if later else r - step
                    shown[later] += model.sat(freq + beyond, bound) != model.sat(freq + trace[index][FIELD["r_moved"]],
                                                                                 bound)
        case.check(any(trace[index][FIELD["wt"]] == 0 for index in range(starts[0] + 1, starts[1])),
                   f"track {number} has zero weight while its indicator is set")
    for later in (True, False):
        name = "later" if later else "earlier"
        within = [(number, index) for number, index in clamped[later]
                  if step < abs(entries(result, number)[index][FIELD["r"]]) < bound]
        case.check(len({number for number, _ in clamped[later]}) >= 4 and len(within) >= 4,
                   f"moves {name} of at least four tracks meet a residual beyond 2^20, four samples inside the bound")
    case.check(shown[False] >= 2 and not shown[True], "the clamp changes the step of P1 only in moves earlier")
    case.check(words_differ(case, drain, result, variant=unclamped(False)),
               "the words tell a move earlier that is not clamped")
    others = [n for n in range(32) if n not in noisy and any(entry[FIELD["S"]] != model.ARMED
                                                             for entry in entries(result, n))]
    case.check(not others, "no quiet track leaves ARMED")
    return case, drain, result


# Edge case settings: with the slicer level at 1020 every sample below 510 is decided 0, so no track
# has a phase error, the loops and the global word stay at FREQ_INIT and the filter is a pure delay
# until a move. The averaging shift of 1 lets an average approach a level from above through exactly
# one more than it, so constant samples of 255 and 300 put it on the floor and on THRESHOLD. Half a
# UI later the filter's coefficients add up to 66/64, and samples of 247 interpolate to 255.
EDGE_LEVEL = 1020
EDGE_FLOOR = (EDGE_LEVEL * EDGE_LEVEL) >> 4
EDGE_THRESHOLD = 300 * 300
EDGE_RELIABILITY = 0xF1
EDGE_SAMPLES = 600
EDGE_FLOOR_MOVED = 247
EDGE_PAUSE_GAP = 24
EDGE_FIRST_GAP = 160
EDGE_FIRST_SAMPLES = 13


def edge_probe(settings, xs, erasures, enabled, writes, freq=0):
    """One track of an edge case through the model's tile alone, with the global word constant."""
    tile = StateTile(0, copy.copy(settings), TAPS, [])
    for n, x in enumerate(xs):
        for address, data in writes.get(n, ()):
            tile.settings.write(address, data)
        tile.enable[0] = enabled[n]
        tile.process(n, 0, int(x), int(erasures[n]), freq)
    return tile.trace


class EdgeTrack:
    """Samples of one track of the edge case, built in segments."""

    def __init__(self, rng, sign):
        self.rng = rng
        self.sign = sign
        self.xs = []
        self.erasures = []

    def add(self, values, erase=0):
        self.xs += [self.sign * int(v) for v in values]
        self.erasures += [erase] * len(values)

    def band(self, count, erase=0):
        """In-band samples; the first three are the largest, so the average enters the band on the third."""
        values = list(self.rng.integers(272, 289, count))
        values[:3] = [288] * min(3, count)
        self.add(values, erase)

    def level(self, value, count, erase=0):
        self.add([value] * count, erase)

    def quiet(self, count):
        self.add(self.rng.integers(120, 200, count))

    def to(self, end):
        return end - len(self.xs)

    def erase(self, first, last):
        for n in range(first, last):
            self.erasures[n] = 1


def first_where(track_entries, condition, start=0):
    for index in range(start, len(track_entries)):
        if condition(track_entries[index]):
            return index
    return None


def case_false_lock_edges():
    """The indicator at the edges of its window, on tracks with erasures and a disabled track.

    Track 0 of every tile counts to 127, sets and moves, and clears after the move on an average
    exactly at the floor, so MOVED counts down to -127 and returns to ARMED. Track 1 counts to 126 and
    down on an average exactly at the floor, then meets THRESHOLD and one above it, and counts to 127
    and down. Track 2 has erasures while its count runs and during its move, and track 3 is disabled
    while its count runs and during its move. A last pause sets THRESHOLD to the floor, which empties
    the band while track 2 is MOVED with a count over 100. Odd tiles send the same shapes with negative
    samples.
    """
    writes = [(model.SLICE_LEVEL, EDGE_LEVEL), (model.THRESHOLD, EDGE_THRESHOLD),
              (model.RELIABILITY, EDGE_RELIABILITY)]
    settings = model.Settings.from_writes(writes)
    rng = np.random.default_rng(117)
    samples = EDGE_SAMPLES
    on = [1] * samples
    first_pause, second_pause, third_pause, fourth_pause, fifth_pause = 110, 140, 236, 260, 350
    pauses = (first_pause, second_pause, third_pause, fourth_pause, fifth_pause)
    empty = {fifth_pause: [(model.THRESHOLD, EDGE_FLOOR)]}
    enabled_three = [0 if first_pause <= n < second_pause or third_pause <= n < fourth_pause else 1
                     for n in range(samples)]

    def probe(track, enabled=on):
        return edge_probe(settings, track.xs, track.erasures, enabled, empty)

    def new_track(sign):
        return EdgeTrack(np.random.default_rng(int(rng.integers(1 << 30))), sign)

    # track 0: in band to 40 samples after its move, then down in small steps, so that the filter's ripple
    # keeps the average above the floor, to samples that interpolate to 255 half a UI later
    def track_zero(sign):
        track = new_track(sign)
        track.level(0, 10)
        track.band(track.to(samples))
        first = move_starts(probe(track))[0]
        del track.xs[first + 40:], track.erasures[first + 40:]
        track.level(262, 20)
        track.level(250, 20)
        track.level(EDGE_FLOOR_MOVED, track.to(samples))
        track.erase(fifth_pause - 3, fifth_pause)
        return track

    # track 1: 115 in-band samples bring the count to 126 on the average one above the floor
    def track_one(sign, top):
        track = new_track(sign)
        track.level(0, 10)
        track.band(115)
        track.level(255, 30)
        track.level(320, 4)
        track.level(300, top)
        track.level(320, 3)
        track.quiet(track.to(samples))
        track.erase(fifth_pause - 3, fifth_pause)
        return track

    # track 2: erasures while the count runs and during the move, then MOVED with a count over 100 when
    # the band empties
    def track_two(sign, rest):
        track = new_track(sign)
        track.level(0, 10)
        track.band(track.to(60))
        track.band(20, erase=1)
        track.band(track.to(samples))
        start = move_starts(probe(track))[0]
        track.erase(start + 1, start + 5)
        del track.xs[start + 40:], track.erasures[start + 40:]
        track.quiet(track.to(rest))
        track.band(track.to(samples))
        track.erase(fifth_pause - 3, fifth_pause)
        return track

    # track 3: disabled from the first pause to the second, and from the third, which comes four samples
    # after its set, to the fourth
    def track_three(sign, zeros):
        track = new_track(sign)
        track.level(0, zeros)
        track.band(track.to(fourth_pause + 40))
        track.quiet(track.to(samples))
        for pause in pauses:
            track.erase(pause - 3, pause)
        return track

    # segment lengths, found on probes of the positive shape; the probes draw from rng, which is then put back
    state = rng.bit_generator.state
    top_one = next((top for top in range(20, 120) if max(
        entry[FIELD["band"]] for entry in probe(track_one(1, top))[200:]) == model.FALSE_LOCK_COUNT - 1), None)
    rest_two = next((rest for rest in range(220, 300) if 100 <= probe(track_two(1, rest))[fifth_pause - 4][
        FIELD["band"]] <= 115), None)
    zeros_three = next((zeros for zeros in range(100) if move_starts(
        probe(track_three(1, zeros), enabled_three))[:1] == [third_pause - 4]), None)
    if None in (top_one, rest_two, zeros_three):
        raise AssertionError("false_lock_edges: no segment lengths give tracks 1 to 3 their edges")
    rng.bit_generator.state = state

    tracks = []
    for i in range(model.TILES):
        sign = 1 if i % 2 == 0 else -1
        tracks += [track_zero(sign), track_one(sign, top_one), track_two(sign, rest_two),
                   track_three(sign, zeros_three)]

    # every stream sends 13 samples and idles, and stops for each pause before sample 4P
    gaps = {EDGE_FIRST_SAMPLES: EDGE_FIRST_GAP}
    for pause in pauses:
        gaps[4 * pause] = EDGE_PAUSE_GAP
    cycles, valid, pause_cycles = edge_stream(samples, gaps)
    case = Case("false_lock_edges", cycles, writes, 117)
    three = sum(1 << (4 * i + 3) for i in range(model.TILES))
    case.pauses = [(pause_cycles[first_pause], model.TRACK_ENABLE, 0xFFFFFFFF & ~three),
                   (pause_cycles[second_pause], model.TRACK_ENABLE, 0xFFFFFFFF),
                   (pause_cycles[third_pause], model.TRACK_ENABLE, 0xFFFFFFFF & ~three),
                   (pause_cycles[fourth_pause], model.TRACK_ENABLE, 0xFFFFFFFF),
                   (pause_cycles[fifth_pause], model.THRESHOLD, EDGE_FLOOR)]
    case.fill_all([track.xs for track in tracks], erasures=[track.erasures for track in tracks],
                  valid=[valid] * model.TILES)
    case.status_timeline = True
    drain, result = settle(case)

    # no phase error anywhere, so only the moves change a filter phase
    everything = [entry for trace in result.traces.values() for entry in trace]
    case.check(all(entry[FIELD["ph"]] == 0 and entry[FIELD["F"]] == 0 for entry in everything),
               "no track has a phase error and the global word stays at 0")
    for number in range(32):
        alone = probe(tracks[number], enabled_three if number % 4 == 3 else on)
        same = [entry[FIELD["n"]:] for entry in entries(result, number)] == [entry[FIELD["n"]:] for entry in alone]
        case.check(same, f"track {number} behaves in the case as it does alone")

    def held(number, index):
        return tracks[number].erasures[index] or (number % 4 == 3 and not enabled_three[index])

    for i in range(model.TILES):
        # track 0
        trace = entries(result, 4 * i)
        sets, clears = indicator_events(trace)
        starts = move_starts(trace)
        case.check(len(sets) == 1 and starts == sets and trace[sets[0] - 1][FIELD["band"]] == model.FALSE_LOCK_COUNT - 1
                   and moved_right(trace, sets[0]) and move_shift(trace, sets[0]) == 1 << 23,
                   f"tile {i} track 0 sets at a count of 127 and moves once, later by half a UI")
        end = clears[0] if len(clears) == 1 else 0
        case.check(end > sets[0] + model.MOVE_SAMPLES and trace[end][FIELD["avg"]] == EDGE_FLOOR and
                   trace[end - 1][FIELD["avg"]] == EDGE_FLOOR + 1,
                   f"tile {i} track 0 clears after the move on an average exactly at the floor")
        case.check(trace[end - 1][FIELD["band"]] == trace[end - 2][FIELD["band"]] + 1 and
                   trace[end][FIELD["band"]] == trace[end - 1][FIELD["band"]] - 1,
                   f"tile {i} track 0 counts up one above the floor and down at it")
        case.check(trace[end][FIELD["wt"]] == 0 and trace[end + 1][FIELD["wt"]] > 0,
                   f"tile {i} track 0 has weight from the sample after the clear")
        back = returns_to_armed(trace)
        case.check(len(back) == 1 and counts_down(trace, end, back[0] - 1) and
                   state_runs(trace) == [(0, model.ARMED), (sets[0], model.MOVED), (back[0], model.ARMED)],
                   f"tile {i} track 0 counts down in MOVED from the clear to -127 and returns to ARMED")
        case.check(trace[-1][FIELD["avg"]] == EDGE_FLOOR and trace[-1][FIELD["wt"]] > 0 and
                   all(entry[FIELD["band"]] == 0 for entry in trace[back[0]:]),
                   f"tile {i} track 0 ends on the floor with weight and a count of 0")

        # track 1
        trace = entries(result, 4 * i + 1)
        counts = [entry[FIELD["band"]] for entry in trace]
        peak = counts.index(model.FALSE_LOCK_COUNT - 2)
        case.check(max(counts[:200]) == model.FALSE_LOCK_COUNT - 2 and counts[peak + 1] == counts[peak] - 1 and
                   trace[peak][FIELD["avg"]] == EDGE_FLOOR + 1 and trace[peak + 1][FIELD["avg"]] == EDGE_FLOOR,
                   f"tile {i} track 1 counts to 126 and down on an average exactly at the floor")
        over = first_where(trace, lambda entry: entry[FIELD["avg"]] == EDGE_THRESHOLD + 1, peak)
        case.check(over is not None and trace[over][FIELD["wt"]] == 0 and counts[over] == counts[over - 1] - 1,
                   f"tile {i} track 1 counts down with zero weight one above THRESHOLD")
        case.check(trace[over + 1][FIELD["avg"]] == EDGE_THRESHOLD and trace[over + 1][FIELD["wt"]] > 0 and
                   counts[over + 1] == counts[over] + 1, f"tile {i} track 1 counts up with weight at THRESHOLD")
        top = counts.index(model.FALSE_LOCK_COUNT - 1)
        case.check(top > over and counts[top + 1] == model.FALSE_LOCK_COUNT - 2 and
                   trace[top][FIELD["avg"]] == EDGE_THRESHOLD and trace[top + 1][FIELD["avg"]] > EDGE_THRESHOLD,
                   f"tile {i} track 1 counts to 127 at THRESHOLD and down above it")
        case.check(not any(entry[FIELD["fl"]] or entry[FIELD["S"]] != model.ARMED for entry in trace),
                   f"tile {i} track 1 never sets and stays ARMED")

        # tracks 2 and 3: held samples while the count runs and during the move
        for k in (2, 3):
            number = 4 * i + k
            trace = entries(result, number)
            start = move_starts(trace)[0]
            frozen = [index for index in range(1, start) if held(number, index)]
            case.check(len(frozen) >= 20 and all(
                trace[index][FIELD["band"]] == trace[index - 1][FIELD["band"]] > 0 and
                trace[index][FIELD["avg"]] == trace[index - 1][FIELD["avg"]] and trace[index][FIELD["wt"]] == 0
                for index in frozen), f"tile {i} track {k} keeps its count and average over held samples")
            inside = [index for index in range(start + 1, start + model.MOVE_SAMPLES) if held(number, index)]
            case.check(len(inside) >= 4 and moved_right(trace, start) and trace[start][FIELD["fl"]] and
                       move_shift(trace, start) == 1 << 23,
                       f"tile {i} track {k} sets and moves through {len(inside)} held samples")
            case.check(move_starts(trace) == [start], f"tile {i} track {k} moves once")
            if k == 3:
                case.check(start == third_pause - 4 and not any(enabled_three[start + 4:start + 8]),
                           f"tile {i} track 3 is disabled for the last four samples of its move")

    # the empty band: track 2 is MOVED with a count over 100 and returns to ARMED
    counted = [entries(result, number)[fifth_pause - 1][FIELD["band"]] for number in range(2, 32, 4)]
    case.check(min(counted) >= 100, "track 2 of every tile has a count over 100 when the band empties")
    case.check(all(entries(result, number)[fifth_pause - 1][FIELD["S"]] == model.MOVED for number in range(2, 32, 4)),
               "track 2 of every tile is MOVED when the band empties")
    case.check(not any(move_starts(entries(result, number)[fifth_pause - 1:]) for number in range(32)),
               "no track moves once THRESHOLD is at the floor")
    for number in range(2, 32, 4):
        trace = entries(result, number)
        back = returns_to_armed(trace)
        case.check(len(back) == 1 and back[0] > fifth_pause and counts_down(trace, fifth_pause + 1, back[0] - 1) and
                   trace[-1][FIELD["S"]] == model.ARMED,
                   f"track {number} counts down to -127 once the band is empty and returns to ARMED")
    later = [entry for number in range(2, 32, 4) for entry in entries(result, number)[fifth_pause:]]
    case.check(all(entry[FIELD["wt"]] == 0 for entry in later if entry[FIELD["avg"]] > EDGE_FLOOR),
               "averages above the floor have zero weight once THRESHOLD is at the floor")

    # reads of WEIGHT_ZERO: after the first samples, with track 0 set, and with the band empty
    timeline = status_timeline(result)
    case.watch = [quiet_status(timeline, EDGE_FIRST_SAMPLES, EDGE_FIRST_SAMPLES + EDGE_FIRST_GAP, 0xFFFFFFFF, 0),
                  quiet_status(timeline, pause_cycles[second_pause], pause_cycles[fifth_pause], 0x1, 0x1),
                  quiet_status(timeline, pause_cycles[fifth_pause] + 200, cycles, 0x5, 0x4)]
    case.check(None not in case.watch, "WEIGHT_ZERO holds still long enough for each read")

    case.check(words_differ(case, drain, result, variant=dropped(
        lambda tile, t, entry, state: entry[FIELD["era"]] or not tile.enable[t])),
        "the words tell a move that skips held samples")
    for value in (model.FALSE_LOCK_COUNT - 1, model.FALSE_LOCK_COUNT + 1):
        case.check(changed_constant("FALSE_LOCK_COUNT", value, case, drain, result),
                   f"the words tell a count of {value} from {model.FALSE_LOCK_COUNT}")
    return case, drain, result


def case_false_lock_states():
    """MOVED and WAITING on synthetic tracks, then a slicer level below 4, which empties the band.

    Track 0 of every tile moves later and back earlier, holds a count of 127 in WAITING, counts down
    on an average above THRESHOLD and back up. Track 1 counts down in MOVED on an average above
    THRESHOLD, returns to ARMED once its average is below the floor, and then moves later again.
    Track 2 counts up and down in ARMED, and track 3 moves twice, each time later than track 0. The edge settings
    hold every phase error at 0. A pause then sets the slicer level to 3, so B is 0 and an average that
    lies between B and THRESHOLD counts nothing up: the MOVED and WAITING tracks count down to -127 and
    return to ARMED, and the ARMED track counts down to 0. The core-reset test stops the case when track
    0 is half-way through its move back, with track 1 MOVED at a negative count, track 2 ARMED at a count
    over 100 and track 3 MOVED with its indicator set.
    """
    writes = [(model.SLICE_LEVEL, EDGE_LEVEL), (model.THRESHOLD, EDGE_THRESHOLD),
              (model.RELIABILITY, EDGE_RELIABILITY)]
    settings = model.Settings.from_writes(writes)
    rng = np.random.default_rng(121)
    pause = 500
    samples = pause + 300
    low_level = 3
    steady = 280
    on = [1] * samples
    lowered = {pause: [(model.SLICE_LEVEL, low_level)]}

    def probe(track):
        return edge_probe(settings, track.xs, track.erasures, on, lowered)

    def new_track(sign):
        return EdgeTrack(np.random.default_rng(int(rng.integers(1 << 30))), sign)

    def cut(track, end):
        del track.xs[end:], track.erasures[end:]

    # Every track is held at 0 for the 20 samples before the pause, so that the samples still in the
    # pipeline interpolate to 0 and slice to 0 at either level. The next 20 are held too, while the
    # filter fills with constant samples that slice to +1 or -1 with no phase error.
    def lower(track):
        cut(track, pause - 20)
        track.level(0, 20, erase=1)
        track.level(steady, 20, erase=1)
        track.level(steady, track.to(samples))
        return track

    # track 0: two moves, then WAITING at 127, above THRESHOLD for a while, and back to 127
    def track_zero(sign):
        track = new_track(sign)
        track.level(0, 10)
        track.band(track.to(samples))
        second = move_starts(probe(track))[1]
        full = first_where(probe(track), lambda entry: entry[FIELD["band"]] == model.FALSE_LOCK_COUNT - 1, second)
        cut(track, full + 15)
        track.level(320, 12)
        track.band(track.to(pause))
        return lower(track)

    # track 1: above THRESHOLD in MOVED, below the floor to ARMED, and a new move later
    def track_one(sign):
        track = new_track(sign)
        track.level(0, 10)
        track.band(track.to(samples))
        first = move_starts(probe(track))[0]
        cut(track, first + 10)
        track.level(320, 20)
        track.quiet(track.to(samples))
        back = returns_to_armed(probe(track))[0]
        cut(track, back + 5)
        track.band(track.to(pause))
        return lower(track)

    # track 2: a count of 48 that a count kept through the core reset would carry to 127, then a count
    # over 100 at the core reset, and about 95 at the pause
    def track_two(sign, moment):
        track = new_track(sign)
        track.level(0, 10)
        track.band(50)
        track.quiet(moment - 112 - len(track.xs))
        track.band(track.to(moment + 1))
        track.quiet(track.to(pause - 20 - 97))
        track.band(track.to(pause))
        return lower(track)

    # track 3: two moves, the first while track 0 moves back
    def track_three(sign, zeros):
        track = new_track(sign)
        track.level(0, zeros)
        track.band(track.to(pause))
        return lower(track)

    # segment lengths, found on probes of the positive shape; the probes draw from rng, which is then put back
    state = rng.bit_generator.state
    moment = move_starts(probe(track_zero(1)))[1] + 4
    zeros_three = next((zeros for zeros in range(200) if move_starts(probe(track_three(1, zeros)))[:1] ==
                        [moment - 40]), None)
    if zeros_three is None:
        raise AssertionError("false_lock_states: no length of zeros moves track 3 before the core reset")
    rng.bit_generator.state = state

    tracks = []
    for i in range(model.TILES):
        sign = 1 if i % 2 == 0 else -1
        tracks += [track_zero(sign), track_one(sign), track_two(sign, moment), track_three(sign, zeros_three)]
    if any(len(track.xs) != samples for track in tracks):
        raise AssertionError("false_lock_states: the tracks differ in length")

    gaps = {EDGE_FIRST_SAMPLES: EDGE_FIRST_GAP, 4 * pause: EDGE_PAUSE_GAP}
    cycles, valid, pause_cycles = edge_stream(samples, gaps)
    case = Case("false_lock_states", cycles, writes, 121)
    case.pauses = [(pause_cycles[pause], model.SLICE_LEVEL, low_level)]
    case.fill_all([track.xs for track in tracks], erasures=[track.erasures for track in tracks],
                  valid=[valid] * model.TILES)
    case.status_timeline = True
    drain, result = settle(case)

    everything = [entry for trace in result.traces.values() for entry in trace]
    case.check(all(entry[FIELD["ph"]] == 0 and entry[FIELD["F"]] == 0 for entry in everything),
               "no track has a phase error and the global word stays at 0")
    for number in range(32):
        alone = probe(tracks[number])
        same = [entry[FIELD["n"]:] for entry in entries(result, number)] == [entry[FIELD["n"]:] for entry in alone]
        case.check(same, f"track {number} behaves in the case as it does alone")
    held = [entry for entry in everything if pause - 3 <= entry[FIELD["n"]] < pause]
    case.check(all(entry[FIELD["era"]] and entry[FIELD["y"]] == 0 and entry[FIELD["a"]] == 0 for entry in held),
               "every track's last three samples before the pause are held and slice 0")
    after = [entry for entry in everything if entry[FIELD["n"]] >= pause + 20]
    case.check(all(entry[FIELD["a"]] != 0 and 0 < entry[FIELD["avg"]] <= EDGE_THRESHOLD for entry in after),
               "after the pause every track slices +1 or -1, with an average above 0 and at most THRESHOLD")

    maximum = model.FALSE_LOCK_COUNT - 1
    for i in range(model.TILES):
        # track 0
        trace = entries(result, 4 * i)
        starts = move_starts(trace)
        runs = state_runs(trace)
        case.check(len(starts) == 2 and moved_right(trace, starts[0]) and moved_right(trace, starts[1], later=False),
                   f"tile {i} track 0 moves later and then earlier")
        case.check(move_shift(trace, starts[0]) + move_shift(trace, starts[1]) == 0,
                   f"tile {i} track 0 ends its two moves at the phase it started from")
        case.check(trace[starts[0]][FIELD["fl"]] and not trace[starts[1]][FIELD["fl"]] and
                   trace[starts[1] - 1][FIELD["fl"]] and trace[starts[1] - 1][FIELD["band"]] == maximum and
                   trace[starts[1]][FIELD["band"]] == 0,
                   f"tile {i} track 0 sets on its first move and clears on its second, each at a count of 127")
        case.check(runs[:3] == [(0, model.ARMED), (starts[0], model.MOVED), (starts[1], model.WAITING)],
                   f"tile {i} track 0 goes from ARMED to MOVED to WAITING")
        full = [index for index in range(starts[1], pause) if trace[index][FIELD["band"]] == maximum]
        hold = [index for index in full if index - 1 in full]
        case.check(len(hold) >= 20 and all(trace[index][FIELD["avg"]] <= EDGE_THRESHOLD and
                                           trace[index][FIELD["S"]] == model.WAITING and
                                           not move_starts(trace[:index + 1])[2:] for index in hold),
                   f"tile {i} track 0 holds a count of 127 in WAITING over {len(hold)} in-band samples")
        over = [index for index in range(starts[1], pause) if trace[index][FIELD["avg"]] > EDGE_THRESHOLD]
        case.check(len(over) >= 8 and counts_down(trace, over[0], over[-1]) and trace[over[0] - 1][FIELD["band"]] ==
                   maximum and all(trace[index][FIELD["wt"]] == 0 for index in over),
                   f"tile {i} track 0 counts down from 127 in WAITING with zero weight above THRESHOLD")
        case.check(trace[pause - 21][FIELD["band"]] == maximum and trace[pause - 21][FIELD["S"]] == model.WAITING,
                   f"tile {i} track 0 is WAITING at 127 before the pause")

        # track 1
        trace = entries(result, 4 * i + 1)
        starts = move_starts(trace)
        back = returns_to_armed(trace)
        case.check(len(starts) == 2 and all(moved_right(trace, start) for start in starts) and
                   all(trace[start][FIELD["fl"]] for start in starts),
                   f"tile {i} track 1 moves later twice, with the indicator set")
        case.check(len(back) == 2 and starts[0] < back[0] < starts[1] < pause < back[1] and
                   state_runs(trace) == [(0, model.ARMED), (starts[0], model.MOVED), (back[0], model.ARMED),
                                         (starts[1], model.MOVED), (back[1], model.ARMED)],
                   f"tile {i} track 1 returns to ARMED between its moves and after the pause")
        over = [index for index in range(starts[0], back[0]) if trace[index][FIELD["avg"]] > EDGE_THRESHOLD]
        case.check(len(over) >= 15 and counts_down(trace, over[0], over[-1]) and
                   trace[over[-1]][FIELD["band"]] < 0 and trace[over[-1]][FIELD["fl"]],
                   f"tile {i} track 1 counts down in MOVED above THRESHOLD to below 0")
        case.check(all(trace[index][FIELD["fl"]] and trace[index][FIELD["wt"]] == 0
                       for index in range(starts[1] + 1, back[1])) and
                   not trace[back[1]][FIELD["fl"]] and trace[back[1] + 1][FIELD["wt"]] > 0,
                   f"tile {i} track 1 keeps its indicator with B at 0 until it returns to ARMED")
        case.check(counts_down(trace, pause, back[1] - 1), f"tile {i} track 1 counts down in MOVED from the pause")

        # track 2
        trace = entries(result, 4 * i + 2)
        counts = [entry[FIELD["band"]] for entry in trace]
        case.check(not move_starts(trace) and all(entry[FIELD["S"]] == model.ARMED for entry in trace),
                   f"tile {i} track 2 stays ARMED and never moves")
        zero = pause + 20 + counts[pause - 21]
        case.check(85 <= counts[pause - 21] < maximum and counts_down(trace, pause, zero - 1) and
                   all(count == 0 for count in counts[zero:]),
                   f"tile {i} track 2 counts down to 0 from the pause and stays there")

        # track 3
        trace = entries(result, 4 * i + 3)
        starts = move_starts(trace)
        back = returns_to_armed(trace)
        case.check(len(starts) == 2 and moved_right(trace, starts[0]) and moved_right(trace, starts[1], later=False)
                   and len(back) == 1 and back[0] > pause and
                   state_runs(trace) == [(0, model.ARMED), (starts[0], model.MOVED), (starts[1], model.WAITING),
                                         (back[0], model.ARMED)],
                   f"tile {i} track 3 moves twice and returns to ARMED from WAITING after the pause")
        case.check(counts_down(trace, pause, back[0] - 1), f"tile {i} track 3 counts down in WAITING from the pause")

    last = [entries(result, number)[-1] for number in range(32)]
    case.check(all(entry[FIELD["S"]] == model.ARMED for entry in last), "every track ends ARMED")
    nothing_up = [entry for entry in after if entry[FIELD["band"]] > 0]
    case.check(all(entry[FIELD["band"]] < previous[FIELD["band"]] for entry in nothing_up
                   for previous in [entries(result, entry[FIELD["tile"]] * 4 + entry[FIELD["track"]])[
                       entry[FIELD["n"]] - 1]]), "no count goes up once the level is 3")

    # The core reset comes when sample S + 4 of the move back of track 0 of tile 0 reaches P10.
    reset_cycle = stream_cycles(case, 0, 0)[moment] + 9
    states = [entries(result, number)[moment] for number in range(4)]
    case.check(states[0][FIELD["S"]] == model.WAITING and states[0][FIELD["r_moved"]] < states[0][FIELD["r"]] and
               states[1][FIELD["S"]] == model.MOVED and states[1][FIELD["band"]] < -50 and
               states[2][FIELD["S"]] == model.ARMED and states[2][FIELD["band"]] > 100 and
               states[3][FIELD["S"]] == model.MOVED and states[3][FIELD["fl"]] and states[3][FIELD["band"]] > 30,
               "at the core reset track 0 moves back, and tracks 1, 2 and 3 are MOVED, ARMED and MOVED")
    case.check(all(not reset_cycle - 100 < cycle < reset_cycle + 100 for cycle, _, _ in case.pauses),
               "no pause is near the core reset")
    saved = model.FALSE_LOCK_COUNT
    model.FALSE_LOCK_COUNT = 1 << 30
    try:
        unmoved = run(case, drain)
    finally:
        model.FALSE_LOCK_COUNT = saved
    shown = max(first_difference(result.words[i], unmoved.words[i]) for i in range(model.TILES))
    last_sample = stream_cycles(case, 0, shown % 4)[6 * (shown // 4) + 5]
    case.check(last_sample + 40 < reset_cycle, f"word {shown}, the first to show a move, leaves before the core reset")
    case.interrupt = [reset_cycle, shown]

    # reads of WEIGHT_ZERO: after the first samples, with track 3 set, and with track 1 set and clear at level 3
    timeline = status_timeline(result)
    one = entries(result, 1)
    three_clear = move_starts(entries(result, 3))[1]
    back_one = returns_to_armed(one)[1]
    case.watch = [quiet_status(timeline, EDGE_FIRST_SAMPLES, EDGE_FIRST_SAMPLES + EDGE_FIRST_GAP, 0xFFFFFFFF, 0),
                  quiet_status(timeline, reset_cycle + 100, stream_cycles(case, 0, 3)[three_clear], 0x8, 0x8),
                  quiet_status(timeline, pause_cycles[pause] + 100, stream_cycles(case, 0, 1)[back_one], 0x2, 0x2),
                  quiet_status(timeline, stream_cycles(case, 0, 1)[back_one] + 8, cycles, 0x2, 0x0)]
    case.check(None not in case.watch, "WEIGHT_ZERO holds still long enough for each read")

    case.check(words_differ(case, drain, result, variant=reversed_move), "the words tell moves in the wrong direction")
    for value in (model.FALSE_LOCK_COUNT - 1, model.FALSE_LOCK_COUNT + 1):
        case.check(changed_constant("FALSE_LOCK_COUNT", value, case, drain, result),
                   f"the words tell a count of {value} from {model.FALSE_LOCK_COUNT}")
    return case, drain, result


def step_bound_case(name, direction):
    """Moves on a tape 3/32 of a sample per sample off its nominal speed, where the step bound shortens
    one move of each pair.

    FREQ_INIT is 1.5 * 2^20 with the sign of direction, and with the edge settings no track has a phase
    error, so the global word stays there and every residual is 0. A move in the direction of the tape
    then reaches the bound of 2^21 after half of its 2^20, so it shifts the phase by a quarter of a UI,
    while a move against it shifts it by half. Every track moves later and back earlier, starting a few
    samples after the one before it.
    """
    freq = direction * 3 * (1 << 19)
    writes = [(model.SLICE_LEVEL, EDGE_LEVEL), (model.THRESHOLD, EDGE_THRESHOLD),
              (model.RELIABILITY, EDGE_RELIABILITY), (model.FREQ_INIT, freq)]
    settings = model.Settings.from_writes(writes)
    samples = 560
    case = Case(name, samples * 4, writes, 123 if direction > 0 else 124)
    data = []
    for number in range(32):
        sign = 1 if number % 2 == 0 else -1
        lead = [0] * (10 + 2 * number)
        data.append([sign * value for value in lead + [280] * (samples - len(lead))])
    case.fill_all(data)
    case.status_timeline = True
    drain, result = settle(case)

    everything = [entry for trace in result.traces.values() for entry in trace]
    case.check(all(entry[FIELD["ph"]] == 0 and entry[FIELD["F"]] == freq for entry in everything),
               "no track has a phase error and the global word stays at FREQ_INIT")
    case.check(sum(entry[FIELD["slip"]] for entry in everything) > 32 * 20, "every track slips often")
    later = 1 << 22 if direction > 0 else 1 << 23
    earlier = -(1 << 23) if direction > 0 else -(1 << 22)
    for number in range(32):
        trace = entries(result, number)
        alone = edge_probe(settings, data[number], [0] * samples, [1] * samples, {}, freq)
        case.check([entry[FIELD["n"]:] for entry in trace] == [entry[FIELD["n"]:] for entry in alone],
                   f"track {number} behaves in the case as it does alone")
        starts = move_starts(trace)
        case.check(len(starts) == 2 and moved_right(trace, starts[0]) and moved_right(trace, starts[1], later=False)
                   and state_runs(trace) == [(0, model.ARMED), (starts[0], model.MOVED), (starts[1], model.WAITING)],
                   f"track {number} moves later and back earlier")
        case.check(move_shift(trace, starts[0]) == later and move_shift(trace, starts[1]) == earlier,
                   f"track {number} moves by {later / (1 << 24)} and {earlier / (1 << 24)} of a UI")
        shortened = starts[0] if direction > 0 else starts[1]
        case.check(all(trace[index][FIELD["step"]] == direction * model.BOUND and
                       abs(freq + trace[index][FIELD["r_used"]]) > model.BOUND
                       for index in range(shortened + 3, shortened + 3 + model.MOVE_SAMPLES)),
                   f"every step of the shortened move of track {number} is at the bound")

    # reads of WEIGHT_ZERO with every track MOVED and with every track WAITING
    timeline = status_timeline(result)
    case.watch = [quiet_status(timeline, 0, case.stim.cycles, 0xFFFFFFFF, 0xFFFFFFFF),
                  quiet_status(timeline, 4 * 300, case.stim.cycles, 0xFFFFFFFF, 0)]
    case.check(None not in case.watch, "WEIGHT_ZERO holds still long enough for each read")
    case.check(words_differ(case, drain, result, variant=reversed_move), "the words tell moves in the wrong direction")
    return case, drain, result


def case_false_lock_fast():
    return step_bound_case("false_lock_fast", 1)


def case_false_lock_slow():
    return step_bound_case("false_lock_slow", -1)


def edge_stream(samples, gaps):
    """Valid cycles of a stream that idles before the samples that gaps gives, and the middle cycle of each gap."""
    cycles = 4 * samples + sum(gaps.values())
    valid = [True] * cycles
    middle = {}
    c = 0
    for index in range(4 * samples):
        if index in gaps:
            for g in range(c, c + gaps[index]):
                valid[g] = False
            middle[index // 4] = c + gaps[index] // 2
            c += gaps[index]
        c += 1
    return cycles, valid, middle


def stop_case(name, seed, samples, epsilon, writes, plan, last_track, noise):
    """A case on a tape at offset epsilon whose streams idle for 24 cycles after sample S of track last_track
    for every (S, address, data) of plan, with the run stopped in the middle of the gap to write the setting.
    """
    gaps = {4 * sample + last_track + 1: EDGE_PAUSE_GAP for sample, _, _ in plan}
    cycles, valid, middle = edge_stream(samples, gaps)
    case = Case(name, cycles, writes + [(model.FREQ_INIT, freq_word(epsilon))], seed)
    tracks = case.tracks(samples, epsilon)
    for number, track in enumerate(tracks):
        track.noise[:] = noise[number]
    case.fill_all([track.adc() for track in tracks], valid=[valid] * model.TILES)
    case.pauses = [(middle[sample], address, data) for sample, address, data in plan]
    return case


def waiting(case, result, cycle, stage):
    """The trace entries of every tile for the sample that waits in stage Pk at a pause."""
    return [result.traces[i][bisect.bisect_left(accept_cycles(case.stim, i), cycle) - stage]
            for i in range(model.TILES)]


def streams_differ(case, drain, result, **options):
    """How many streams carry other words when the case runs with the given options."""
    other = run(case, drain, **options)
    return sum(1 for i in range(model.TILES) if other.words[i] != result.words[i])


def case_average_stop():
    """Stops that change the averaging shift A while a sample that updates an average waits in P8.

    Tracks 0 and 1 of tile 0 are the only enabled tracks, on a clean signal with FREQ_INIT at the tape
    offset. The streams stop after a sample of track 0 about every 1,000 cycles, so the sample of track 1
    waits in P8 and must take the new A at the edge into P9. An update formed over two edges, with the
    old A at P8, changes the weight of track 1 and through the global loop the words of every stream.
    """
    shifts = [0x56, 0x54, 0x50, 0x54]
    plan = [(250 * (n + 1), model.RELIABILITY, value) for n, value in enumerate(shifts)]
    case = stop_case("average_stop", 126, 1250, 0.002, [(model.TRACK_ENABLE, 0x3)], plan, 0, [0.0] * 32)
    drain, result = settle(case)

    old = case.settings.avg_shift
    for cycle, _, value in case.pauses:
        new = value & 0xF
        sample = waiting(case, result, cycle, 8)[0]
        case.check(sample[FIELD["track"]] == 1 and not sample[FIELD["era"]] and case.settings.enable & 0x2,
                   f"a sample of enabled track 1 of tile 0 waits in P8 at the stop that writes {value:#x}")
        previous = entries(result, 1)[sample[FIELD["n"]] - 1][FIELD["avg"]]
        e2 = sample[FIELD["e"]] ** 2
        split = (((previous << old) - previous + e2) >> new) & ((1 << 22) - 1)
        case.check(sample[FIELD["avg"]] == previous + ((e2 - previous) >> new) != split,
                   f"its average takes A = {new} in one step, {sample[FIELD['avg']]}, where A = {old} at P8 gives "
                   f"{split}")
        old = new
        tile = type("SplitAverageTile", (SplitAverageTile,), {"split": (cycle,)})
        case.check(streams_differ(case, drain, result, tile=tile) == model.TILES,
                   f"every stream tells an average formed over two edges at the stop that writes {value:#x}")
    return case, drain, result


def case_settings_stop():
    """Stops that change every other setting that a waiting sample takes after the stop.

    The slicer takes SLICE_LEVEL at the edge into P7. The band floor from SLICE_LEVEL, THRESHOLD, the
    weight shift, the track loop shifts and the coast windows act at the edge into P10. Each stop changes
    one of them and a later stop puts it back, and the words must tell the setting taken one edge
    earlier or one edge later. The tracks carry noise of 8 to 64, so that averages lie around the band
    and both sides of a lowered THRESHOLD, and one in five is loud enough to coast and re-acquire in
    short windows. A strong track loop lets one sample's residual move the track's phase.
    """
    track_loop = 0xA4
    coast = coast_word(16, 16)
    writes = [(model.TRACK_LOOP, track_loop), (model.GLOBAL_LOOP, TUNED_GLOBAL_LOOP), (model.COAST_REG, coast)]
    plan = [(120, model.SLICE_LEVEL, 260), (230, model.SLICE_LEVEL, 200),
            (360, model.THRESHOLD, 600), (480, model.THRESHOLD, 8192),
            (600, model.RELIABILITY, 0x04), (720, model.RELIABILITY, 0x54),
            (840, model.TRACK_LOOP, 0x84), (960, model.TRACK_LOOP, track_loop),
            (1080, model.COAST_REG, coast_word(0, 4)), (1200, model.COAST_REG, coast)]
    noise = [(8.0, 24.0, 48.0, 64.0, 250.0)[number % 5] for number in range(32)]
    case = stop_case("settings_stop", 130, 1400, 0.003, writes, plan, 0, noise)
    drain, result = settle(case)

    stages = {model.SLICE_LEVEL: ("SLICE_LEVEL", (7, 10)), model.THRESHOLD: ("THRESHOLD", (10,)),
              model.RELIABILITY: ("RELIABILITY", (10,)), model.TRACK_LOOP: ("TRACK_LOOP", (10,)),
              model.COAST_REG: ("COAST", (10,))}
    enabled = case.settings.enable
    for cycle, address, value in case.pauses:
        name, acting = stages[address]
        for stage in acting:
            held = [entry for k in (stage - 1, stage) for entry in waiting(case, result, cycle, k)
                    if entry[FIELD["era"]] or not enabled >> (4 * entry[FIELD["tile"]] + entry[FIELD["track"]]) & 1]
            case.check(not held, f"no sample that waits in P{stage - 1} or P{stage} at the stop that writes {name} "
                       f"{value:#x} is held")
            for edges in (-1, 1):
                case.check(streams_differ(case, drain, result, shifted={(cycle, stage): edges}) > 0,
                           f"the words tell {name} {value:#x} taken at the edge into P{stage + edges} in place of "
                           f"P{stage}")
    return case, drain, result


CASE_BUILDERS = {
    "workload": case_workload,
    "gaps": case_gaps,
    "erasures": case_erasures,
    "dropout": case_dropout,
    "defect": case_defect,
    "saturation": case_saturation,
    "slips": case_slips,
    "rounding": case_rounding,
    "backpressure": case_backpressure,
    "handshake": case_handshake,
    "weights": case_weights,
    "track_errors": case_track_errors,
    "latency": case_latency,
    "limits": case_limits,
    "loop_limits": case_loop_limits,
    "restart": case_restart,
    "false_lock": case_false_lock,
    "false_lock_edges": case_false_lock_edges,
    "false_lock_coast": case_false_lock_coast,
    "false_lock_band": case_false_lock_band,
    "false_lock_fast": case_false_lock_fast,
    "false_lock_slow": case_false_lock_slow,
    "false_lock_states": case_false_lock_states,
    "false_lock_loop": case_false_lock_loop,
    "average_stop": case_average_stop,
    "settings_stop": case_settings_stop,
}


def main():
    names = sys.argv[1:] or list(CASE_BUILDERS)
    for name in names:
        if name not in CASE_BUILDERS:
            sys.exit(f"gen_cases: unknown case {name}")
    os.makedirs(CASES, exist_ok=True)
    for name in names:
        built = CASE_BUILDERS[name]()
        case, drain, result = built[:3]
        frozen = built[3] if len(built) > 3 else None
        write_case(case, drain, result, frozen)
        counts = " ".join(str(len(words)) for words in result.words)
        print(f"{name}: {case.stim.cycles} + {drain} cycles, words {counts}, {len(case.checks)} checks passed")
    total = 0
    for folder, _, files in os.walk(CASES):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files)
    print(f"tests/cases: {total / 1024:.0f} KiB")
    if total > SIZE_LIMIT:
        sys.exit("gen_cases: tests/cases exceeds 4 MiB")


if __name__ == "__main__":
    main()
