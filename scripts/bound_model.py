#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import check_views as views

# Delay and constraint tables of each kind of arc, by port edge.
TABLES = {kind: {"rise": rise, "fall": fall} for kind, (_, _, rise, fall) in views.ARCS.items()}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"FAIL bound model: {message}")
    sys.exit(1)


def shifted(line, delta):
    def move(match):
        text = f"{float(match.group(0)) + delta:.2f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    head, marker, values = line.rpartition("values(")
    return head + marker + NUMBER.sub(move, values)


def timing_groups(lines):
    """Yield (pin, first line, last line) of every timing group."""
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*$', line)
        if found:
            pin = found.group(1)
        found = re.match(r"^(\s*)timing\(\)\s*\{\s*$", line)
        if found:
            end = index + 1
            while end < len(lines) and lines[end] != found.group(1) + "}":
                end += 1
            if end == len(lines):
                fail(f"timing group at line {index + 1} has no end")
            if pin is None:
                fail(f"timing group at line {index + 1} lies outside a pin")
            yield pin, index, end
            index = end
        index += 1


def group_key(lines, pin, first, last):
    related, timing_type, early = pin, None, False
    for line in lines[first:last]:
        found = re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if found:
            related = found.group(1)
        found = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            timing_type = found.group(1)
        if re.match(r"^\s*sdf_cond\s*:", line):
            early = True
    return related, timing_type, early


def move_table(lines, first, last, table, delta):
    """Shift every value of one table of a timing group by delta."""
    start = None
    for index in range(first, last):
        if re.match(rf"^\s*{table}\(\w*\)\s*\{{\s*$", lines[index]):
            start = index
            break
    if start is None:
        return False
    index = start + 1
    if "values(" not in lines[index]:
        fail(f"table {table} at line {start + 1} has no values on its next line")
    while True:
        lines[index] = shifted(lines[index], delta)
        if lines[index].rstrip().endswith(");"):
            return True
        index += 1
        if index >= last:
            fail(f"table {table} at line {start + 1} has no end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model writer's Liberty file")
    parser.add_argument("--closed", required=True, help="flat timing with the mode's exceptions")
    parser.add_argument("--raw", required=True, help="flat timing without them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", required=True, help="first sentence of the model's header comment")
    args = parser.parse_args()

    header, closed = views.read_flat(args.closed)
    raw_header, raw = views.read_flat(args.raw)
    if (header["mode"], header["corner"]) != (raw_header["mode"], raw_header["corner"]):
        fail(f"{args.closed} and {args.raw} are of different modes or corners")
    load = float(header["load_ff"])
    name, arcs = views.model_arcs(args.model, load)
    if name != f"dia_{header['mode']}_{header['corner']}":
        fail(f"{args.model} holds library {name}, the flat timing is of {header['mode']} {header['corner']}")
    _, moves, _, _, _ = views.judge(arcs, closed, raw)

    # MOVES
    # Each optimistic arc moves to its flat figure, rounded away from the
    # optimistic side at the tables' 0.01 ps.
    lines = views.read_text(args.model).split("\n")
    if lines and lines[0].startswith("/*") and lines[0].rstrip().endswith("*/"):
        lines = lines[1:]
    groups = {}
    for pin, first, last in timing_groups(lines):
        related, timing_type, early = group_key(lines, pin, first, last)
        groups.setdefault((pin, related, timing_type, early), []).append((first, last))
    notes = []
    for key, figure in moves:
        port, clock, kind, edge = key
        timing_type, early, _, _ = views.ARCS[kind]
        found = groups.get((port, clock, timing_type, early), [])
        if len(found) != 1:
            fail(f"{len(found)} timing groups for {views.describe(key)}")
        first, last = found[0]
        gap = (figure - arcs[key]) * 100
        delta = (math.floor(gap + 1e-6) if kind in views.EARLY_KINDS else math.ceil(gap - 1e-6)) / 100
        if not move_table(lines, first, last, TABLES[kind][edge], delta):
            fail(f"no {TABLES[kind][edge]} table for {views.describe(key)}")
        notes.append(f"   {views.describe(key)}: {arcs[key]:.2f} to {arcs[key] + delta:.2f} ps ({delta:+.2f})")

    # CHECK
    text = "\n".join(lines)
    with open(args.out + ".new", "w") as out:
        out.write(text)
    _, bounded = views.model_arcs(args.out + ".new", load)
    _, left, _, _, _ = views.judge(bounded, closed, raw)
    if left:
        fail(f"{len(left)} arcs still optimistic after the moves, first {views.describe(left[0][0])}")
    if set(bounded) != set(arcs):
        fail("the moves changed the set of arcs")

    summary = (f"scripts/bound_model.py moved {len(notes)} arcs of the model writer's output "
               f"to the flat figures of the routed block" + (":" if notes else "."))
    with open(args.out + ".new", "w") as out:
        out.write("\n".join([f"/* {args.header}", summary] + notes) + " */\n")
        out.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"pass bound model: {args.out}, {len(notes)} arcs moved")


if __name__ == "__main__":
    main()
