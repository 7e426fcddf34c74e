#!/usr/bin/env python3
"""List the timing arcs of the hand-off Liberty models that moved between
two releases.

Each model is read as the views check reads it: every arc at zero port
slew and at the port's own capacitance plus the given load. An arc that
moved by more than the threshold, or that one release has and the other
lacks, is listed. A model that cannot be read, or that holds no arc, stops
the report with a failure, so an empty list always means that both models
were read in full.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import model_arcs  # noqa: E402


def fail(message):
    print(f"FAIL views_delta: {message}")
    sys.exit(1)


def read(path, load):
    if not os.path.isfile(path):
        fail(f"no model at {path}")
    try:
        name, arcs = model_arcs(path, load)
    except (ValueError, IndexError, KeyError, OSError) as error:
        fail(f"cannot read {path} ({error})")
    if not arcs:
        fail(f"{path} holds no timing arc")
    return name, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="folder of the earlier release's models")
    parser.add_argument("--new", required=True, help="folder of the later release's models")
    parser.add_argument("--models", nargs="+", required=True, help="model file names, present in both folders")
    parser.add_argument("--load", type=float, default=4.0, help="load beside the port's own (fF)")
    parser.add_argument("--threshold", type=float, default=1.0, help="smallest move listed (ps)")
    args = parser.parse_args()

    print("model\tport\tclock\tkind\tedge\told_ps\tnew_ps\tmoved_ps")
    summary = []
    for model in args.models:
        old_name, old = read(os.path.join(args.old, model), args.load)
        new_name, new = read(os.path.join(args.new, model), args.load)
        if old_name != new_name:
            fail(f"{model}: library {old_name} against {new_name}")
        moved = 0
        worst = 0.0
        for key in sorted(set(old) | set(new)):
            port, clock, kind, edge = key
            if key not in old or key not in new:
                side = "new" if key in new else "old"
                print(f"{model}\t{port}\t{clock}\t{kind}\t{edge}\t"
                      f"{old.get(key, 'none')}\t{new.get(key, 'none')}\tonly in the {side} model")
                moved += 1
                continue
            delta = new[key] - old[key]
            if abs(delta) > args.threshold:
                print(f"{model}\t{port}\t{clock}\t{kind}\t{edge}\t{old[key]:.2f}\t{new[key]:.2f}\t{delta:+.2f}")
                moved += 1
            if abs(delta) > abs(worst):
                worst = delta
        summary.append(f"views_delta: {model}: {len(new)} arcs, {moved} moved by more than "
                       f"{args.threshold:g} ps or present on one side only, largest move {worst:+.2f} ps")
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
