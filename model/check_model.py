#!/usr/bin/env python3
"""Lock, sign and slip checks of the model on a synthetic PR4 tape signal."""

import argparse
import importlib.util
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gtr_model as model  # noqa: E402
from gtr_model import TRACE_FIELDS as FIELD  # noqa: E402
from tape import PULSE_SPAN, Track  # noqa: E402

SCALE = 1 << 24

# Loop shifts that put most of the tape velocity into the global word (KP 8, KI 15, GKP 2, GKI 8).
TUNED_LOOPS = [(model.TRACK_LOOP, 0xF8), (model.GLOBAL_LOOP, 0x82)]


def start_frequency(epsilon):
    return [(model.FREQ_INIT, int(round(epsilon * SCALE)) & 0xFFFFFF)]


class FlippedTile(model.Tile):
    detector_sign = -1


def full_rate_stimulus(tracks):
    samples = tracks[0].samples
    data = [track.adc() for track in tracks]
    stim = model.Stimulus(samples * model.TRACKS)
    for i in range(model.TILES):
        for k in range(model.TRACKS):
            column = data[model.TRACKS * i + k]
            for m in range(samples):
                stim.put(i, model.TRACKS * m + k, int(column[m]), k)
    return stim


def make_tracks(seed, samples, epsilon, noise=8.0, phases=None):
    rng = np.random.default_rng(seed)
    tracks = []
    for n in range(32):
        phase = rng.uniform(-0.3, 0.3) if phases is None else phases[n]
        tracks.append(Track(rng, samples, epsilon, phase, noise=noise))
    return tracks


def track_entries(result, number):
    tile, k = divmod(number, model.TRACKS)
    return [entry for entry in result.traces[tile] if entry[FIELD['track']] == k]


def decision_error_rate(track, entries, first):
    """Align the decisions to the written symbols, counting a repeated or dropped sample at each slip."""
    index = []
    k = 0
    for entry in entries:
        if entry[FIELD['slip']]:
            k += -1 if entry[FIELD['dir']] == 0 else 1
        index.append(k)
        k += 1
    decisions = np.array([entry[FIELD['a']] for entry in entries[first:]])
    index = np.array(index[first:])
    best = None
    for offset in range(-PULSE_SPAN, PULSE_SPAN):
        symbols = np.array([track.symbol_level(i + offset) / 2 for i in index])
        errors = int(np.sum(symbols != decisions))
        if best is None or errors < best:
            best = errors
    return best / len(decisions)


class Checker:
    def __init__(self, tile_class):
        self.tile_class = tile_class
        self.failures = 0

    def expect(self, condition, text):
        print(("  ok    " if condition else "  FAIL  ") + text)
        if not condition:
            self.failures += 1

    def detector_sign(self):
        print("phase detector sign, loops held (all tracks disabled)")
        settings = model.Settings.from_writes([(model.TRACK_ENABLE, 0)])
        for late in (-0.45, -0.3, -0.15, 0.15, 0.3, 0.45):
            tracks = make_tracks(11, 600, 0.0, phases=[late] * 32)
            result = model.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                    tile_class=self.tile_class)
            ph = np.mean([entry[FIELD['ph']] for tile in range(8) for entry in result.traces[tile][40:]])
            text = f"sampled {late:+.2f} UI late: mean ph {ph:+.1f}"
            if abs(late) < 0.35:
                self.expect(np.sign(ph) == np.sign(late), text)
            else:
                # Beyond about 0.37 UI the detector pulls toward the false lock at 0.5 UI.
                print("  note  " + text)

    def lock(self, name, epsilon, writes, samples, global_share):
        target = epsilon * SCALE
        print(f"{name}: offset {epsilon:+.4f} (ideal word {target:.0f}), {samples} samples per track")
        settings = model.Settings.from_writes(writes)
        tracks = make_tracks(5, samples, epsilon)
        result = model.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                tile_class=self.tile_class)
        tail = samples * 3 // 4
        mean_ph = []
        weights = []
        steps = []
        error_rates = []
        slip_gaps = []
        directions = set()
        for number in range(32):
            entries = track_entries(result, number)
            mean_ph.append(np.mean([entry[FIELD['ph']] for entry in entries[tail:]]))
            weights.append(np.mean([entry[FIELD['wt']] for entry in entries[tail:]]))
            steps.append(np.mean([entry[FIELD['step']] for entry in entries[tail:]]))
            error_rates.append(decision_error_rate(tracks[number], entries, tail))
            slips = [entry[FIELD['n']] for entry in entries if entry[FIELD['slip']]]
            directions |= {entry[FIELD['dir']] for entry in entries if entry[FIELD['slip']]}
            slip_gaps += list(np.diff(slips))
        worst_ph = max(abs(v) for v in mean_ph)
        self.expect(worst_ph < 6.0, f"largest track mean ph over the last quarter {worst_ph:.2f}")
        self.expect(min(weights) > 200, f"smallest track mean weight {min(weights):.0f}")
        step = np.mean(steps)
        self.expect(abs(step - target) < 0.05 * abs(target), f"mean track step {step:.0f}")
        self.expect(max(error_rates) < 1e-3, f"worst decision error rate {max(error_rates):.4f}")
        share = result.freq / target
        if global_share:
            self.expect(abs(share - 1.0) < 0.15, f"global word {result.freq} ({share:.2f} of the offset)")
        else:
            print(f"  note  global word {result.freq} ({share:.2f} of the offset)")
        slip_count = len(slip_gaps) + 32
        expected_direction = {0} if epsilon > 0 else {1}
        self.expect(directions == expected_direction,
                    f"slip directions {sorted(directions)} (0 repeats a sample, 1 drops one)")
        self.expect(min(slip_gaps) >= 8, f"{slip_count} slips, closest two {min(slip_gaps)} samples apart")


# the lock study's cases: name, tape offset, register writes, samples per track, global share checked
LOCK_CASES = [
    ("default settings", 0.002, [], 6000, False),
    ("tuned loops, start +0.0024", 0.003, TUNED_LOOPS + start_frequency(0.0024), 3000, True),
    ("tuned loops, start -0.006", -0.008, TUNED_LOOPS + start_frequency(-0.006), 3000, True),
    ("tuned loops, start +0.008", 0.01, TUNED_LOOPS + start_frequency(0.008), 3000, True),
]
NOISE_LEVELS = (8.0, 16.0, 24.0, 32.0)


def indicator_sets(entries):
    """How often the false-lock indicator set on these trace entries (0 for a model without one)."""
    if 'fl' not in FIELD:
        return 0
    previous = 0
    sets = 0
    for entry in entries:
        if entry[FIELD['fl']] and not previous:
            sets += 1
        previous = entry[FIELD['fl']]
    return sets


def locked_from(entries, weight=200):
    """The first sample of the track from which every weight is above the given figure."""
    below = [i for i, entry in enumerate(entries) if entry[FIELD['wt']] <= weight]
    return below[-1] + 1 if below else 0


class FalseLockChecker(Checker):
    """The false-lock cases of release 1.1 (the specification's false-lock indicator)."""

    def false_lock(self, name, step_at, samples=2400, epsilon=0.002, noise=8.0, seed=21):
        """Track 5 sits at 0.5 UI, from the start or after a half-UI step; the others are in lock."""
        print(f"{name}: track 5 at 0.5 UI from sample {step_at}, offset {epsilon:+.4f}, noise {noise:.0f}")
        rng = np.random.default_rng(seed)
        phases = list(rng.uniform(-0.05, 0.05, 32))
        if step_at == 0:
            phases[5] = 0.5
        tracks = make_tracks(seed, samples, epsilon, noise=noise, phases=phases)
        if step_at:
            tracks[5].shift(step_at, 0.5)
        settings = model.Settings.from_writes(start_frequency(epsilon))
        result = model.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                tile_class=self.tile_class)
        entries = track_entries(result, 5)
        zero = [i for i, entry in enumerate(entries[step_at:]) if entry[FIELD['wt']] == 0]
        to_zero = zero[0] if zero else None
        self.expect(to_zero is not None and to_zero <= 300,
                    f"track 5: weight zero {to_zero} samples after entering the false lock (at most 300)")
        locked = locked_from(entries) - step_at
        shown = locked if locked < samples - step_at else "none"
        self.expect(locked <= 350, f"track 5: weight above 200 from {shown} samples after entering "
                    "the false lock to the end of the run (at most 350)")
        tail = entries[-samples // 4:]
        ph = np.mean([entry[FIELD['ph']] for entry in tail])
        self.expect(abs(ph) < 6.0, f"track 5: mean ph over the last quarter {ph:+.2f}")
        errors = decision_error_rate(tracks[5], entries, samples * 3 // 4)
        self.expect(errors < 1e-3, f"track 5: decision error rate over the last quarter {errors:.4f}")
        if 'fl' in FIELD:
            others = sum(indicator_sets(track_entries(result, n)) for n in range(32) if n != 5)
            self.expect(others == 0, f"the other 31 tracks set the indicator {others} times")
        weights = [np.mean([entry[FIELD['wt']] for entry in track_entries(result, n)[-samples // 4:]])
                   for n in range(32)]
        self.expect(min(weights) > 200, f"smallest track mean weight over the last quarter {min(weights):.0f}")
        print(f"  figure false_lock_to_zero {to_zero} false_lock_to_lock {locked}")

    def true_lock_quiet(self):
        """No track sets the indicator at any offset or noise level of the lock study."""
        print("indicator in true lock: the lock study's cases at noise 8, 16, 24 and 32, "
              "every track starting within 0.05 UI of its lock")
        if 'fl' not in FIELD:
            print("  note  this model has no false-lock indicator, so nothing is judged here")
            return
        for name, epsilon, writes, samples, _ in LOCK_CASES:
            for noise in NOISE_LEVELS:
                settings = model.Settings.from_writes(writes)
                phases = list(np.random.default_rng(7).uniform(-0.05, 0.05, 32))
                tracks = make_tracks(5, samples, epsilon, noise=noise, phases=phases)
                result = model.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                        tile_class=self.tile_class)
                sets = sum(indicator_sets(track_entries(result, n)) for n in range(32))
                tail = samples * 3 // 4
                weight = min(np.mean([entry[FIELD['wt']] for entry in track_entries(result, n)[tail:]])
                             for n in range(32))
                self.expect(sets == 0, f"{name}, noise {noise:.0f}: {sets} sets, smallest mean weight "
                            f"over the last quarter {weight:.0f}")

    def run_pair(self, base, samples, epsilon, noise, seed, change=None):
        """One run of this model and, if given, of release 1.0's, on the same tracks."""
        results = []
        for module in (model, base):
            if module is None:
                results.append(None)
                continue
            phases = list(np.random.default_rng(seed).uniform(-0.05, 0.05, 32))
            tracks = make_tracks(seed, samples, epsilon, noise=noise, phases=phases)
            if change:
                change(tracks)
            settings = module.Settings.from_writes(start_frequency(epsilon))
            tile_class = self.tile_class if module is model else module.Tile
            result = module.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                     tile_class=tile_class)
            results.append((result, module.TRACE_FIELDS))
        return results

    def moves_and_slips(self, run, number):
        result, field = run
        tile, k = divmod(number, model.TRACKS)
        entries = [e for e in result.traces[tile] if e[field['track']] == k]
        starts = 0
        if 'r_moved' in field:
            moved = [e[field['r_moved']] != e[field['r']] for e in entries]
            starts = sum(1 for i, m in enumerate(moved) if m and (i == 0 or not moved[i - 1]))
        slips = sum(e[field['slip']] for e in entries)
        return starts, slips, entries

    def band_without_false_lock(self, base):
        """Noisy locks, a fade and a quiet dropout put a locked track's average in the band."""
        print("tracks in true lock whose average lies in the band: moves in pairs, no net slip")
        if 'r_moved' not in FIELD:
            print("  note  this model has no half-UI move, so nothing is judged here")
            return
        for noise in (52.0, 56.0, 64.0):
            runs = self.run_pair(base, 3000, 0.002, noise, 5)
            moves = [self.moves_and_slips(runs[0], n)[0] for n in range(32)]
            slips = sum(self.moves_and_slips(runs[0], n)[1] for n in range(32))
            text = f"noise {noise:.0f}, all tracks: most moves of one track {max(moves)} (at most 6), {slips} slips"
            good = max(moves) <= 6
            if runs[1] is not None:
                base_slips = sum(self.moves_and_slips(runs[1], n)[1] for n in range(32))
                text += f" (release 1.0's model: {base_slips})"
                good = good and abs(slips - base_slips) <= 4
            self.expect(good, text)

        def fade(tracks):
            amplitude = tracks[5].amplitude
            amplitude[1000:1300] = np.linspace(100, 60, 300)
            amplitude[1300:2300] = 60
            amplitude[2300:2600] = np.linspace(60, 100, 300)

        def quiet_dropout(tracks):
            tracks[5].amplitude[1000:1600] = 0.0
            tracks[5].noise[1000:1600] = 75.0

        for name, change, samples in (("fade of track 5 to 60%", fade, 4000),
                                      ("quiet dropout of track 5 (noise 75)", quiet_dropout, 3000)):
            runs = self.run_pair(base, samples, 0.002, 8.0, 21, change)
            moves, slips, entries = self.moves_and_slips(runs[0], 5)
            back = locked_from(entries)
            text = f"{name}: {moves} moves, {slips} slips, weight above 200 from sample {back}"
            good = moves <= 2
            if runs[1] is not None:
                _, base_slips, base_entries = self.moves_and_slips(runs[1], 5)
                base_back = locked_from(base_entries)
                text += f" (release 1.0's model: {base_slips} slips, from sample {base_back})"
                good = good and slips == base_slips and back <= base_back + 20
            self.expect(good, text)

    def cold_start(self, base, seeds=range(1, 9), samples=3000, epsilon=0.002):
        """Samples until every track keeps a weight above 200, from phases anywhere in the UI."""
        print(f"cold start: phases uniform over one UI, offset {epsilon:+.4f}, default settings")
        figures = []
        for seed in seeds:
            rng = np.random.default_rng(100 + seed)
            phases = list(rng.uniform(-0.5, 0.5, 32))
            row = []
            for tile_class, module in ((self.tile_class, model), (None, base)):
                if module is None:
                    continue
                tracks = make_tracks(100 + seed, samples, epsilon, phases=phases)
                settings = module.Settings.from_writes(start_frequency(0.0))
                result = module.simulate(settings, full_rate_stimulus(tracks), 40, trace_tiles=set(range(8)),
                                         tile_class=tile_class or module.Tile)
                field = module.TRACE_FIELDS
                worst = 0
                for n in range(32):
                    tile, k = divmod(n, model.TRACKS)
                    entries = [e for e in result.traces[tile] if e[field['track']] == k]
                    below = [i for i, e in enumerate(entries) if e[field['wt']] <= 200]
                    worst = max(worst, below[-1] + 1 if below else 0)
                row.append(worst)
            figures.append(row)
            text = f"seed {seed}: every track above weight 200 from sample {row[0]}"
            if base is not None:
                text += f" (release 1.0's model: {row[1]})"
                self.expect(row[0] < samples and row[0] <= row[1], text)
            else:
                self.expect(row[0] < samples, text)
        worst = max(row[0] for row in figures)
        print(f"  figure cold_start_worst {worst}" +
              (f" base {max(row[1] for row in figures)}" if base is not None else ""))


def load_model(path):
    spec = importlib.util.spec_from_file_location(f"gtr_model_{abs(hash(path))}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    global model, FIELD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flip-detector", action="store_true",
                        help="run with the phase detector sign reversed; every lock check must fail")
    parser.add_argument("--model", help="run the study on this model file instead of the one beside this script")
    parser.add_argument("--base-model", help="release 1.0's model file, for the cold-start comparison")
    parser.add_argument("--only", choices=["lock", "false-lock"],
                        help="run only the lock study or only the false-lock cases")
    args = parser.parse_args()

    if args.model:
        model = load_model(os.path.abspath(args.model))
        FIELD = model.TRACE_FIELDS
    base = load_model(os.path.abspath(args.base_model)) if args.base_model else None
    tile_class = model.Tile
    if args.flip_detector:
        tile_class = type("FlippedTile", (model.Tile,), {"detector_sign": -1})

    checker = FalseLockChecker(tile_class)
    if args.only != "false-lock":
        checker.detector_sign()
        for name, epsilon, writes, samples, global_share in LOCK_CASES:
            checker.lock(name, epsilon, writes, samples, global_share=global_share)
    if args.only != "lock":
        checker.false_lock("false lock from the start", 0)
        checker.false_lock("false lock after a half-UI step", 1000)
        checker.true_lock_quiet()
        checker.band_without_false_lock(base)
        checker.cold_start(base)
    print("check_model:", "FAIL" if checker.failures else "PASS", f"({checker.failures} failed)")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
