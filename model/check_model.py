#!/usr/bin/env python3
"""Lock, sign and slip checks of the model on a synthetic PR4 tape signal."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flip-detector", action="store_true",
                        help="run with the phase detector sign reversed; every lock check must fail")
    args = parser.parse_args()

    checker = Checker(FlippedTile if args.flip_detector else model.Tile)
    checker.detector_sign()
    checker.lock("default settings", 0.002, [], 6000, global_share=False)
    checker.lock("tuned loops, start +0.0024", 0.003, TUNED_LOOPS + start_frequency(0.0024), 3000,
                 global_share=True)
    checker.lock("tuned loops, start -0.006", -0.008, TUNED_LOOPS + start_frequency(-0.006), 3000,
                 global_share=True)
    checker.lock("tuned loops, start +0.008", 0.01, TUNED_LOOPS + start_frequency(0.008), 3000,
                 global_share=True)
    print("check_model:", "FAIL" if checker.failures else "PASS", f"({checker.failures} failed)")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
