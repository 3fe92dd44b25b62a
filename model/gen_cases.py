#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gtr_model as model  # noqa: E402
from gtr_model import TRACE_FIELDS as FIELD  # noqa: E402
from tape import Track  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"
SCALE = 1 << 24
SIZE_LIMIT = 4 * 1024 * 1024
TAPS = 16
FILTER_DELAY = TAPS // 2 + 1

TUNED_TRACK_LOOP = 0xF8
TUNED_GLOBAL_LOOP = 0x82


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


def run(case, drain, **options):
    return model.simulate(case.settings, case.stim, drain, taps=TAPS, trace_tiles=set(range(model.TILES)),
                          **options)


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
