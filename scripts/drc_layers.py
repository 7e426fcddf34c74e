"""The flow's DRC deck for the kit, its routing-layer rules only, over the
whole die.

Sign-off's drc check and the own stand-in judge the die window by window.
The deck patches of the final stage change only M4 and M5, and the via
trims only V3 and V4 cuts, so this check runs every rule of the installed
deck of M4, M5 and their vias (every rule of V3 and V4, and those of V5
against M5) on the whole GDS at once, flat. The scratch deck is
the installed deck's set-up up to its DRC section, then only the lines of
that section that output such a rule, with the definitions they use.
Pins are copied to the drawing datatype first, as in the stand-in.

Markers are reported by rule, and each rule is held to the stock lists
(rules that the flow's stock design, the kit's vias or the kit's cells
break). The check fails on any marker of another rule, on a deck or report
that it cannot read, and on a rule that gives no count.
"""
import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from drc_standin import Failure, merge_pins, read_layout, read_stock_rules, rule_of  # noqa: E402

PREFIXES = ("M4.", "M5.", "V3.", "V4.", "V5.M5.")


def output_name(name, description):
    """A rule's name as rule_of reads it from the report."""
    name = name.strip()
    if not name or " : " in name:
        text = name if " : " in name else description
        name = text.partition(" : ")[0]
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def scratch_deck(deck, threads):
    if not deck.is_file():
        raise Failure(f"no DRC deck {deck}")
    text = deck.read_text()
    if "source($in_gds)" not in text or "$report_file" not in text:
        raise Failure(f"{deck} takes no in_gds and report_file")
    lines = text.split("\n")
    bare = [line.strip() for line in lines]
    sections = [i for i, line in enumerate(bare) if line == 'info("DRC section")']
    ends = [i for i, line in enumerate(bare) if line == "</text>"]
    grids = [i for i, line in enumerate(bare) if line == "if OFFGRID"]
    if len(sections) != 1 or len(ends) != 1 or len(grids) != 1:
        raise Failure(f"{deck}: its DRC section, grid section or end is not where expected")
    section, end, grid = sections[0], ends[0], grids[0]
    outputs, names = [], []
    for index in range(section + 1, grid):
        found = re.search(r'\.output\("([^"]*)"\s*,?\s*"([^"]*)"', bare[index])
        if found and output_name(found.group(1), found.group(2)).startswith(PREFIXES):
            outputs.append(index)
            names.append(output_name(found.group(1), found.group(2)))
    if not outputs:
        raise Failure(f"{deck}: no rule of {', '.join(PREFIXES)} in its DRC section")
    # Definitions in the section that those lines use, and theirs in turn.
    definitions = {}
    for index in range(section + 1, grid):
        found = re.fullmatch(r"(\w+) = .*", bare[index])
        if found:
            definitions[found.group(1)] = index
    needed, todo = set(), list(outputs)
    while todo:
        index = todo.pop()
        for word in re.findall(r"\b\w+\b", bare[index]):
            if word in definitions and definitions[word] not in needed and definitions[word] < index:
                needed.add(definitions[word])
                todo.append(definitions[word])
    head = []
    for line in lines[:section + 1]:
        stripped = line.strip()
        if re.fullmatch(r"threads\(\d+\)", stripped):
            line = f"threads({threads})"
        elif stripped == "deep":
            line = "flat"
        head.append(line)
    body = [lines[index] for index in sorted(needed | set(outputs))]
    return "\n".join(head + body + lines[end:]), sorted(set(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--deck", required=True, type=pathlib.Path)
    parser.add_argument("--stock-rules", required=True, type=pathlib.Path, nargs="+")
    parser.add_argument("--scratch", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--table", type=pathlib.Path, help="write the markers of each rule here")
    arguments = parser.parse_args()
    started = time.time()
    try:
        stock = set()
        for path in arguments.stock_rules:
            stock |= read_stock_rules(path)
        deck, rules = scratch_deck(arguments.deck, arguments.threads)
        arguments.scratch.mkdir(parents=True, exist_ok=True)
        deck_path = arguments.scratch / "layers.lydrc"
        deck_path.write_text(deck)
        layout, top = read_layout(arguments.gds)
        pins, bare = merge_pins(layout, top)
        gds = arguments.scratch / "whole.gds"
        layout.write(str(gds))
        report = arguments.scratch / "layers.lyrdb"
        report.unlink(missing_ok=True)
        log = arguments.scratch / "layers.log"
        with open(log, "w") as out:
            try:
                status = subprocess.run([arguments.klayout, "-b", "-r", str(deck_path), "-rd", f"in_gds={gds}",
                                         "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"the deck ran past {arguments.timeout} s")
        if status != 0 or not report.is_file():
            raise Failure(f"the deck ended with status {status} and {'a' if report.is_file() else 'no'} report ({log})")
        database = rdb.ReportDatabase("")
        database.load(str(report))
        counts = collections.Counter()
        places = collections.defaultdict(list)
        seen = set()
        for category in database.each_category():
            rule = rule_of(category)[0]
            seen.add(rule)
            counts[rule] += category.num_items()
        for item in database.each_item():
            rule = rule_of(database.category_by_id(item.category_id()))[0]
            for value in item.each_value():
                if len(places[rule]) < 3:
                    places[rule].append(value.to_s())
        missing = [rule for rule in rules if rule not in seen]
        if missing:
            raise Failure(f"the report gives no count for {', '.join(missing)}")
    except Failure as failure:
        print(f"FAIL drc_layers: {failure}")
        return 1
    outside = {rule: count for rule, count in counts.items() if count and rule not in stock}
    lines = [f"drc_layers: {len(rules)} rules of {', '.join(PREFIXES)} over the whole die of {arguments.gds}",
             f"  {pins} pin shapes copied to drawing, {bare} with no drawn metal under them",
             "", f"  {'rule':16} {'stock':5} {'markers':>8}  first places"]
    for rule in sorted(counts):
        if counts[rule]:
            lines.append(f"  {rule:16} {'yes' if rule in stock else 'NO':5} {counts[rule]:8d}  {'; '.join(places[rule])}")
    print("\n".join(lines) + "\n")
    if arguments.table:
        arguments.table.write_text("rule\tstock\tmarkers\n" + "".join(
            f"{rule}\t{'yes' if rule in stock else 'no'}\t{counts[rule]}\n" for rule in sorted(counts) if counts[rule]))
    summary = (f"{sum(counts.values())} markers of {len(rules)} rules, "
               f"{sum(outside.values())} outside the stock rules, {time.time() - started:.0f} s")
    if outside:
        print(f"FAIL drc_layers: {summary}; " + "; ".join(f"{rule} {count}" for rule, count in sorted(outside.items())))
        return 1
    print(f"pass drc_layers: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
