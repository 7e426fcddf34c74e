#!/usr/bin/env python3
"""Sort the nets that a change order rewired.

The start DEF, the change order's routed DEF (after its routing stage) and
its final DEF are compared net by net, the wiring of each net as the DEF
writes it. A net is touched when it reaches a cell that the change order's
table lists as added, repaired, swapped, resized or reconnected in the final DEF, or reached a
removed one in the start DEF. The report gives the nets whose wiring
differs from the start, those that are new or gone, and each rewired net
that is not touched, with the stage that changed it (the routing stage, or
a later one) and whether a deck patch table names it.

A DEF without a NETS section or without a routed wire, a table without its
header or one that names no cell, stops the report with a failure.
"""
import argparse
import hashlib
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL eco_nets: {message}")
    sys.exit(1)


def read_nets(path):
    """Each net's wiring digest and the instances it connects."""
    wiring, members = {}, {}
    name, lines, inside, ended = None, [], False, False
    routed = 0

    def close():
        if name is not None:
            wiring[name] = hashlib.sha256("".join(lines).encode()).hexdigest()

    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                close()
                ended = True
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                close()
                name, lines = text.split()[1], []
                members[name] = set()
            if name is None:
                fail(f"{path}: text before the first net: {text[:60]}")
            lines.append(line)
            if "ROUTED" in line:
                routed += 1
            for match in CONNECTION.finditer(line):
                instance = match.group(1)
                if instance != "PIN" and instance != "*" and not re.match(r"^-?\d", instance):
                    members[name].add(instance)
    if not ended:
        fail(f"{path} has no complete NETS section")
    if not wiring:
        fail(f"{path} holds no net")
    if not routed:
        fail(f"{path} holds no routed wire, so it is not a routed layout")
    return wiring, members


def read_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:3] != ["change", "instance", "cell"]:
        fail(f"{path} lacks the header change, instance, cell")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or fields[0] not in ("added", "repair", "removed", "swapped", "resized", "reconnected"):
            fail(f"{path} cannot be read at line {number}: {line[:80]}")
        cells[fields[1]] = fields[0]
    if not cells:
        fail(f"{path} names no cell")
    return cells


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def patched_nets(paths):
    nets = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            if line and not line.startswith("#"):
                nets.add(line.split("\t")[0])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF that the change order starts from")
    parser.add_argument("--routed", required=True, help="DEF after the change order's routing stage")
    parser.add_argument("--final", required=True, help="the change order's final DEF")
    parser.add_argument("--cells", required=True, help="the change order's table of cells")
    parser.add_argument("--patches", nargs="*", default=[], help="deck patch tables of the later stages")
    args = parser.parse_args()

    start, start_members = read_nets(args.start)
    routed, _ = read_nets(args.routed)
    final, final_members = read_nets(args.final)
    cells = read_cells(args.cells)
    patched = patched_nets(args.patches)

    kept = {name for name, change in cells.items() if change != "removed"}
    removed = {name for name, change in cells.items() if change == "removed"}
    kept |= {escaped(name) for name in kept}
    removed |= {escaped(name) for name in removed}
    touched = {net for net, members in final_members.items() if members & kept}
    touched |= {net for net, members in start_members.items() if members & removed and net in final}

    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    changed = sorted(net for net in final if net in start and final[net] != start[net])
    rewired = set(changed) | set(new)
    beyond = sorted(rewired - touched)
    unchanged = sorted(touched - rewired)

    print(f"eco_nets: {len(touched)} touched nets, {len(touched & rewired)} of them with new wiring, "
          f"{len(unchanged)} with the same wiring as at the start")
    print(f"eco_nets: {len(changed)} nets rewired, {len(new)} new, {len(gone)} gone: "
          f"{len(changed) + len(new) + len(gone)} in all")
    print(f"eco_nets: {len(beyond)} rewired nets beyond the touched ones")
    print("net\tstate\tstage\tdeck_patch")
    for net in beyond:
        stage = "routing" if routed.get(net) != start.get(net) else "after routing"
        state = "new" if net not in start else "rewired"
        print(f"{net}\t{state}\t{stage}\t{'yes' if net in patched else 'no'}")
    for net in unchanged:
        print(f"{net}\ttouched, same wiring\t-\t{'yes' if net in patched else 'no'}")
    for net in gone:
        print(f"{net}\tgone\t-\t-")


if __name__ == "__main__":
    main()
