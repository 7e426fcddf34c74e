import argparse
import collections
import concurrent.futures
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0

# ACTIVE.LUP.1 wants a substrate tap within 30 um of every transistor, the
# longest reach of the deck, so that rule runs on each window grown by 30 um.
LATCH_UP_HALO_UM = 30.0
LATCH_UP_RULE = "ACTIVE.LUP.1"

# No other rule looks further than the 2 um shrink of M8.W.5 and M9.W.5.
LOCAL_HALO_UM = 2.0

# The kit's layer map puts pins on datatype 251, and the deck reads datatype 0.
PIN_DATATYPE = 251

FOREIGN_SHOWN = 10


class Failure(Exception):
    pass


# GRID
def grid(top):
    box = top.dbbox()
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return box, columns, lines


def window_box(box, columns, lines, column, line):
    width, height = box.width() / columns, box.height() / lines
    left, bottom = box.left + column * width, box.bottom + line * height
    return db.DBox(left, bottom, left + width, bottom + height)


def read_windows(path, box, columns, lines):
    if not path.is_file():
        raise Failure(f"no window list {path}")
    windows, header = {}, False
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if fields == ["column", "line", "left", "bottom", "right", "top"] and not header:
            header = True
            continue
        try:
            if len(fields) != 6:
                raise ValueError
            column, line = int(fields[0]), int(fields[1])
            listed = db.DBox(*(float(field) for field in fields[2:]))
        except ValueError:
            raise Failure(f"{path} line {number} is not understood: {text!r}")
        if not (0 <= column < columns and 0 <= line < lines):
            raise Failure(f"{path} line {number}: window {column},{line} is off the {columns} x {lines} grid")
        expected = window_box(box, columns, lines, column, line)
        if any(abs(a - b) > 0.002 for a, b in zip((listed.left, listed.bottom, listed.right, listed.top),
                                                     (expected.left, expected.bottom, expected.right, expected.top))):
            raise Failure(f"{path} line {number}: window {column},{line} is {listed}, the GDS gives {expected}")
        if (column, line) in windows:
            raise Failure(f"{path} line {number}: window {column},{line} is listed twice")
        windows[(column, line)] = expected
    if not header:
        raise Failure(f"{path} has no header line")
    if not windows:
        raise Failure(f"{path} lists no window")
    return windows


def read_stock_rules(path):
    if not path.is_file():
        raise Failure(f"no stock rule list {path}")
    rules = set()
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#") or text.startswith("rule\t"):
            continue
        fields = text.split("\t")
        if len(fields) != 3 or not fields[0] or not fields[1].isdigit():
            raise Failure(f"{path} line {number} is not understood: {text!r}")
        rules.add(fields[0])
    if not rules:
        raise Failure(f"{path} lists no rule")
    return rules


# SCRATCH DECKS
# The local deck is the installed deck less the latch-up rule, the latch-up
# deck its layer set-up and that rule alone. Both run on one thread a job.
# The latch-up deck runs flat, because in deep mode the merge of the 30 um
# squares took 13 minutes a window against 71 s flat.
def scratch_decks(deck, folder):
    if not deck.is_file():
        raise Failure(f"no DRC deck {deck}")
    lines = deck.read_text().split("\n")
    bare = [line.rstrip("\r") for line in lines]
    ending = "\r" if lines[0].endswith("\r") else ""

    def only(pattern):
        found = [index for index, line in enumerate(bare) if re.fullmatch(pattern, line.strip())]
        if len(found) != 1:
            raise Failure(f"{deck}: expected one line matching {pattern}, found {len(found)}")
        return found[0]

    threads = only(r"threads\(\d+\)")
    deep = only(r"deep")
    section = only(r'info\("DRC section"\)')
    end = only(r"</text>")
    latch_up = [index for index, line in enumerate(bare) if f'.output("{LATCH_UP_RULE}"' in line]
    if not latch_up or any(index < section or index > end for index in latch_up):
        raise Failure(f"{deck}: no {LATCH_UP_RULE} rule in its DRC section")
    if "source($in_gds)" not in deck.read_text() or "$report_file" not in deck.read_text():
        raise Failure(f"{deck} takes no in_gds and report_file")

    edited = list(lines)
    edited[threads] = "threads(1)" + ending
    local = [line for index, line in enumerate(edited) if index not in latch_up]
    edited[deep] = "flat" + ending
    latch = edited[:section + 1] + [edited[index] for index in latch_up] + edited[end:]

    inputs = {}
    for line in bare[:section]:
        found = re.fullmatch(r"(\w+) = input\((\d+), (\d+)\)", line.strip())
        if found:
            inputs[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    words = set(re.findall(r"\w+", " ".join(bare[index] for index in latch_up)))
    layers = {inputs[word] for word in words if word in inputs}
    if not layers:
        raise Failure(f"{deck}: {LATCH_UP_RULE} reads no layer of the deck's inputs")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "local.lydrc").write_text("\n".join(local))
    (folder / "latch_up.lydrc").write_text("\n".join(latch))
    return {"local": (folder / "local.lydrc", None), "latch_up": (folder / "latch_up.lydrc", layers)}


# LAYOUT
def read_layout(gds):
    if not gds.is_file():
        raise Failure(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds} has {len(tops)} top cells")
    return layout, tops[0]


def merge_pins(layout, top):
    """Copy pin shapes into drawing, since a pin is metal too and the deck
    would not see a pin that no wire covers."""
    shapes, bare = 0, 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.layer(info.layer, 0)
        pins = db.Region(top.begin_shapes_rec(index))
        bare += (pins - db.Region(top.begin_shapes_rec(drawing))).count()
        shapes += pins.count()
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                cell.shapes(drawing).insert(shape)
    return shapes, bare


# Cuts are flat, because KLayout reports a marker inside a cell at one
# sample placement, not at every instance.
def write_cut(layout, top, box, path, layers):
    cut = layout.clip(top, box)
    if not isinstance(cut, db.Cell):
        cut = layout.cell(cut)
    cut.flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(cut.cell_index())
    if layers is not None:
        options.deselect_all_layers()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in layers:
                options.add_layer(index, info)
    layout.write(str(path), options)
    cut.prune_cell()


# JOBS
def run_deck(klayout, deck, cut, report, log, timeout):
    report.unlink(missing_ok=True)
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run([klayout, "-b", "-r", str(deck), "-rd", f"in_gds={cut}", "-rd", f"report_file={report}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {timeout} s"
    return status, time.time() - start


def rule_of(category):
    """The deck names M1.S.2 with blanks and gives 17 rules their name and
    description as one string, so the rule is taken from the front of its
    description where the name is not a plain rule name."""
    name, description = category.name().strip(), category.description.strip()
    if not name or " : " in name:
        text = name if " : " in name else description
        name, _, description = text.partition(" : ")
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
        description = f"{name} : {description}"
    if not name:
        raise Failure(f"a category has neither name nor description: {category.name()!r}")
    return name, " ".join(description.split())


def marker_region(value, dbu):
    if value.is_polygon():
        return db.Region(value.polygon().to_itype(dbu))
    if value.is_box():
        return db.Region(value.box().to_itype(dbu))
    if value.is_edge_pair():
        pair = value.edge_pair().to_itype(dbu)
        return db.Edges([pair.first, pair.second])
    if value.is_edge():
        return db.Edges([value.edge().to_itype(dbu)])
    return None


def read_markers(report, window, dbu):
    """Markers that touch the window itself, as (rule, description, key, box)."""
    if not report.is_file():
        raise Failure(f"no report {report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise Failure(f"{report} cannot be read: {error}")
    top = database.top_cell_name
    area = db.Region(window.to_itype(dbu))
    markers = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell is None or cell.name() != top:
            raise Failure(f"{report}: a marker sits in cell {cell.name() if cell else '?'}, not in the top cell {top}")
        rule, description = rule_of(database.category_by_id(item.category_id()))
        values = list(item.each_value())
        if not values:
            raise Failure(f"{report}: a marker of {rule} has no shape")
        touches, key, bounds = False, [], db.DBox()
        for value in values:
            shape = marker_region(value, dbu)
            if shape is None:
                raise Failure(f"{report}: a marker of {rule} is not a shape: {value}")
            touches = touches or not shape.interacting(area).is_empty()
            bounds += shape.bbox().to_dtype(dbu)
            key.append(str(value))
        if touches:
            markers.append((rule, description, (rule, tuple(key)), bounds))
    return markers


# REPORT
def name(window):
    return f"{window[0]},{window[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--deck", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--windows", type=pathlib.Path, help="list of windows (drc_windows.py --unjudged)")
    choice.add_argument("--all-windows", action="store_true", help="every window of the die")
    parser.add_argument("--only", help="run only this listed window, COLUMN,LINE")
    parser.add_argument("--stock-rules", type=pathlib.Path, nargs="+", help="lists of rules that stock blocks break")
    parser.add_argument("--source", default="the flow's gcd design", help="what the GDS is, for the header of --write-rules")
    parser.add_argument("--write-rules", type=pathlib.Path, help="write the rules broken here as the stock list")
    parser.add_argument("--scratch", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a deck may run on one window")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    # The deck runs in its cut's folder, so every path given to it is made
    # absolute here.
    arguments.scratch = arguments.scratch.resolve()
    started = time.time()

    if arguments.write_rules is None and arguments.stock_rules is None:
        raise Failure("neither --stock-rules nor --write-rules given")
    stock = set().union(*map(read_stock_rules, arguments.stock_rules)) if arguments.stock_rules else None
    klayout = shutil.which(arguments.klayout)
    if klayout is None:
        raise Failure(f"{arguments.klayout} is not on PATH")

    shutil.rmtree(arguments.scratch / "cuts", ignore_errors=True)
    decks = scratch_decks(arguments.deck, arguments.scratch)
    print(f"deck: {arguments.deck}")

    layout, top = read_layout(arguments.gds)
    box, columns, lines = grid(top)
    print(f"gds: {arguments.gds}, top cell {top.name}, die {box.width():.3f} x {box.height():.3f} um, "
          f"{columns} x {lines} windows of {box.width() / columns:.3f} x {box.height() / lines:.3f} um")
    if arguments.all_windows:
        windows = {(column, line): window_box(box, columns, lines, column, line)
                   for column in range(columns) for line in range(lines)}
        print(f"windows: all {len(windows)} of the die")
    else:
        windows = read_windows(arguments.windows, box, columns, lines)
        print(f"windows: {len(windows)} from {arguments.windows}")
    if arguments.only:
        wanted = tuple(int(number) for number in arguments.only.split(",") if number.isdigit())
        if wanted not in windows:
            raise Failure(f"window {arguments.only} is not in the list")
        windows = {wanted: windows[wanted]}
        print(f"windows: only {arguments.only}")

    pins, bare = merge_pins(layout, top)
    print(f"pins: {pins} pin shapes copied to datatype 0, {bare} of them not covered by drawn metal")
    print(f"halo: {LATCH_UP_HALO_UM:g} um for {LATCH_UP_RULE} (flat), {LOCAL_HALO_UM:g} um for every other rule (deep)")

    # CUTS
    cuts = arguments.scratch / "cuts"
    cuts.mkdir()
    jobs = []
    for window, area in sorted(windows.items()):
        for kind, halo in (("latch_up", LATCH_UP_HALO_UM), ("local", LOCAL_HALO_UM)):
            stem = cuts / f"w{window[0]}_{window[1]}_{kind}"
            write_cut(layout, top, area.enlarged(halo, halo), stem.with_suffix(".gds"), decks[kind][1])
            jobs.append((window, kind, stem))
    print(f"cuts: {len(jobs)} in {cuts} after {time.time() - started:.0f} s, {arguments.jobs} jobs")

    # RUNS
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_deck, klayout, decks[kind][0], stem.with_suffix(".gds"), stem.with_suffix(".lyrdb"),
                               stem.with_suffix(".log"), arguments.timeout): (window, kind, stem)
                   for window, kind, stem in jobs}
        for future in concurrent.futures.as_completed(futures):
            window, kind, stem = futures[future]
            results[(window, kind)] = (stem, *future.result())

    # MARKERS
    problems, markers, seconds, failed = [], [], collections.Counter(), set()
    for (window, kind), (stem, status, elapsed) in sorted(results.items()):
        seconds[kind] += elapsed
        log = stem.with_suffix(".log")
        if status != 0 or "Total elapsed" not in log.read_text(errors="replace"):
            problems.append(f"window {name(window)} did not run its {kind} deck (exit {status}, log {log})")
            failed.add(window)
            continue
        try:
            markers += [(window, *marker) for marker in read_markers(stem.with_suffix(".lyrdb"), windows[window], layout.dbu)]
        except Failure as error:
            problems.append(f"window {name(window)}: {error}")
            failed.add(window)
    judged = set(windows) - failed

    unique = {}
    by_rule, by_window, descriptions = collections.defaultdict(set), collections.defaultdict(collections.Counter), {}
    for window, rule, description, key, bounds in markers:
        unique.setdefault(key, (rule, window, bounds))
        by_rule[rule].add(window)
        by_window[window][rule] += 1
        descriptions[rule] = description
    counts = collections.Counter(rule for rule, _, _ in unique.values())

    print()
    print("markers by rule (each marker once; stock: broken by the stock design too):")
    print(f"  {'rule':24} {'stock':5} {'markers':>7} {'windows':>7}  description")
    for rule in sorted(counts):
        kind = "" if stock is None else ("yes" if rule in stock else "NO")
        print(f"  {rule:24} {kind:5} {counts[rule]:7} {len(by_rule[rule]):7}  {descriptions[rule]}")
    print("markers by window (column,line):")
    for window in sorted(windows):
        rules = by_window.get(window, {})
        listing = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
        print(f"  {name(window):6} {sum(rules.values()):6}  {listing}")

    foreign = [] if stock is None else sorted((rule, window, (bounds.left, bounds.bottom), str(bounds))
                                              for rule, window, bounds in unique.values() if rule not in stock)
    listing = arguments.scratch / "markers.tsv"
    with open(listing, "w") as table:
        table.write("rule\tstock\twindow\tbox_um\n")
        for rule, window, bounds in sorted(unique.values(), key=lambda marker: (marker[0], marker[1])):
            table.write(f"{rule}\t{'' if stock is None else ('yes' if rule in stock else 'no')}\t{name(window)}\t{bounds}\n")
    if foreign:
        print(f"markers of rules that the stock design does not break (box in um; every marker in {listing}):")
        shown = collections.Counter()
        for rule, window, _, bounds in foreign:
            shown[rule] += 1
            if shown[rule] <= FOREIGN_SHOWN:
                print(f"  {rule} in window {name(window)} at {bounds}")
        for rule, count in sorted(shown.items()):
            if count > FOREIGN_SHOWN:
                print(f"  {rule}: {count - FOREIGN_SHOWN} more")
    for problem in problems:
        print(f"problem: {problem}")

    print(f"time: {time.time() - started:.0f} s wall, latch-up decks {seconds['latch_up']:.0f} s, "
          f"local decks {seconds['local']:.0f} s")
    if arguments.write_rules and not problems:
        with open(arguments.write_rules, "w") as table:
            table.write(f"# generated by make drc_stock (scripts/drc_standin.py) from every window of {arguments.gds.name} "
                        f"of {arguments.source}\n")
            table.write("rule\tmarkers\tdescription\n")
            for rule in sorted(counts):
                table.write(f"{rule}\t{counts[rule]}\t{descriptions[rule]}\n")
        print(f"wrote {len(counts)} rules to {arguments.write_rules}")

    summary = (f"{len(judged)} of {len(windows)} windows judged, {len(unique)} markers of {len(counts)} rules"
               + ("" if stock is None else f", {len(foreign)} outside the {len(stock)} stock rules"))
    if problems or foreign or len(judged) != len(windows):
        reasons = [f"{len(failed)} windows did not run or could not be read"] if problems else []
        for rule in sorted({rule for rule, *_ in foreign}):
            places = sorted({window for other, window, *_ in foreign if other == rule})
            reasons.append(f"{rule} in {len(places)} windows ({' '.join(map(name, places[:8]))}"
                           f"{' ...' if len(places) > 8 else ''})")
        print(f"FAIL drc_standin: {summary}; " + "; ".join(reasons))
        return 1
    print(f"pass drc_standin: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL drc_standin: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL drc_standin: stopped on {type(error).__name__}: {error}")
        raise
