import argparse
import collections
import concurrent.futures
import math
import os
import pathlib
import re
import resource
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0

# ACTIVE.LUP.1 wants a substrate tap within 30 um of every transistor, the
# longest reach of the deck, so that rule runs once on the whole die.
LATCH_UP_RULE = "ACTIVE.LUP.1"
LATCH_UP_GROWTH = ".sized(30.um)."
LATCH_UP_STEPS = ".sized(1.um).sized(29.um)."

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
# deck its layer set-up and that rule alone. The latch-up deck runs flat,
# because in deep mode the merge of the 30 um squares took 13 minutes a
# window against 71 s flat. In deep mode KLayout reports a marker inside a
# cell once, at a sample placement, so flat_markers flattens each output of
# the local deck to place its markers at every instance.
# On the whole die the merge of the 235,000 squares of 60 um that the
# latch-up rule grows did not finish in 13 minutes, so stepped_latch_up grows
# the transistors by 1 um first, which merges them into a few hundred
# shapes, and then by 29 um. Growth by squares adds up, so the result is the
# same. On a flat cut the deep mode only adds its own overhead, and
# flat_local runs the local deck flat: 48 s against 58 s on window 0,6 of
# release 1.1, with the same 2,798 markers.
def scratch_decks(deck, folder, threads=1, flat_markers=False, stepped_latch_up=False, flat_local=False):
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

    thread_line = only(r"threads\(\d+\)")
    deep = only(r"deep")
    section = only(r'info\("DRC section"\)')
    end = only(r"</text>")
    latch_up = [index for index, line in enumerate(bare) if f'.output("{LATCH_UP_RULE}"' in line]
    if not latch_up or any(index < section or index > end for index in latch_up):
        raise Failure(f"{deck}: no {LATCH_UP_RULE} rule in its DRC section")
    if "source($in_gds)" not in deck.read_text() or "$report_file" not in deck.read_text():
        raise Failure(f"{deck} takes no in_gds and report_file")

    edited = list(lines)
    edited[thread_line] = f"threads({threads})" + ending
    if flat_markers:
        for index in set(range(section, end)) - set(latch_up):
            edited[index] = edited[index].replace(".output(", ".dup.flatten.output(")
    if stepped_latch_up:
        for index in latch_up:
            if LATCH_UP_GROWTH not in edited[index]:
                raise Failure(f"{deck}: {LATCH_UP_RULE} does not grow by {LATCH_UP_GROWTH}")
            edited[index] = edited[index].replace(LATCH_UP_GROWTH, LATCH_UP_STEPS)
    edited[deep] = ("flat" if flat_local else "deep") + ending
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


def save_options(layout, cell, layers):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    if layers is not None:
        options.deselect_all_layers()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in layers:
                options.add_layer(index, info)
    return options


# Cuts are flat, because KLayout reports a marker inside a cell at one
# sample placement, not at every instance.
def write_cut(layout, top, box, path, layers):
    cut = layout.clip(top, box)
    if not isinstance(cut, db.Cell):
        cut = layout.cell(cut)
    cut.flatten(-1, True)
    layout.write(str(path), save_options(layout, cut, layers))
    cut.prune_cell()


def write_die(layout, top, path, layers):
    layout.write(str(path), save_options(layout, top, layers))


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


def read_markers(report, windows, spacing, dbu):
    """Markers that touch one of the windows, as (window, rule, description,
    key, box), once for every such window."""
    if not report.is_file():
        raise Failure(f"no report {report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise Failure(f"{report} cannot be read: {error}")
    box, columns, lines = spacing
    width, height = box.width() / columns, box.height() / lines
    top = database.top_cell_name
    markers = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell is None or cell.name() != top:
            raise Failure(f"{report}: a marker sits in cell {cell.name() if cell else '?'}, not in the top cell {top}")
        rule, description = rule_of(database.category_by_id(item.category_id()))
        values = list(item.each_value())
        if not values:
            raise Failure(f"{report}: a marker of {rule} has no shape")
        shapes, key, bounds = [], [], db.DBox()
        for value in values:
            shape = marker_region(value, dbu)
            if shape is None:
                raise Failure(f"{report}: a marker of {rule} is not a shape: {value}")
            shapes.append(shape)
            bounds += shape.bbox().to_dtype(dbu)
            key.append(str(value))

        # A marker on a window's border touches both windows.
        first_column = max(0, math.floor((bounds.left - box.left) / width - 1e-6))
        last_column = min(columns - 1, math.floor((bounds.right - box.left) / width + 1e-6))
        first_line = max(0, math.floor((bounds.bottom - box.bottom) / height - 1e-6))
        last_line = min(lines - 1, math.floor((bounds.top - box.bottom) / height + 1e-6))
        candidates = [(column, line) for column in range(first_column, last_column + 1)
                      for line in range(first_line, last_line + 1) if (column, line) in windows]
        for window in candidates:
            area = db.Region(windows[window].to_itype(dbu))
            if len(candidates) == 1 and first_column == last_column and first_line == last_line \
                    or any(not shape.interacting(area).is_empty() for shape in shapes):
                markers.append((window, rule, description, (rule, tuple(key)), bounds))
    return markers


# REPORT
def name(window):
    return f"{window[0]},{window[1]}"


def report_markers(markers, windows, stock, listing):
    """Print the markers by rule and by window and list each one with its box.
    Returns the count and description of each rule and the markers outside
    the stock rules."""
    unique = {}
    by_rule, by_window, descriptions = collections.defaultdict(set), collections.defaultdict(collections.Counter), {}
    for window, rule, description, key, bounds in markers:
        unique.setdefault(key, (rule, window, bounds))
        by_rule[rule].add(window)
        by_window[window][rule] += 1
        descriptions[rule] = description
    counts = collections.Counter(rule for rule, _, _ in unique.values())

    print()
    print("markers by rule (each marker once; stock: broken by stock material too):")
    print(f"  {'rule':24} {'stock':5} {'markers':>7} {'windows':>7}  description")
    for rule in sorted(counts):
        kind = "" if stock is None else ("yes" if rule in stock else "NO")
        print(f"  {rule:24} {kind:5} {counts[rule]:7} {len(by_rule[rule]):7}  {descriptions[rule]}")
    print("markers by window (column,line):")
    for window in sorted(windows):
        rules = by_window.get(window, {})
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
        print(f"  {name(window):6} {sum(rules.values()):6}  {text}")

    foreign = [] if stock is None else sorted((rule, window, (bounds.left, bounds.bottom), str(bounds))
                                              for rule, window, bounds in unique.values() if rule not in stock)
    with open(listing, "w") as table:
        table.write("rule\tstock\twindow\tbox_um\n")
        for rule, window, bounds in sorted(unique.values(), key=lambda marker: (marker[0], marker[1])):
            table.write(f"{rule}\t{'' if stock is None else ('yes' if rule in stock else 'no')}\t{name(window)}\t{bounds}\n")
    if foreign:
        print(f"markers of rules outside the stock lists (box in um; every marker in {listing}):")
        shown = collections.Counter()
        for rule, window, _, bounds in foreign:
            shown[rule] += 1
            if shown[rule] <= FOREIGN_SHOWN:
                print(f"  {rule} in window {name(window)} at {bounds}")
        for rule, count in sorted(shown.items()):
            if count > FOREIGN_SHOWN:
                print(f"  {rule}: {count - FOREIGN_SHOWN} more")
    return counts, descriptions, foreign


def verdict(check, summary, reasons, foreign):
    reasons = list(reasons)
    for rule in sorted({rule for rule, *_ in foreign}):
        places = sorted({window for other, window, *_ in foreign if other == rule})
        reasons.append(f"{rule} in {len(places)} windows ({' '.join(map(name, places[:8]))}"
                       f"{' ...' if len(places) > 8 else ''})")
    if reasons:
        print(f"FAIL {check}: {summary}; " + "; ".join(reasons))
        return 1
    print(f"pass {check}: {summary}")
    return 0


def run(main, check):
    """A failure that stops the run is the check's verdict too."""
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {check}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {check}: stopped on {type(error).__name__}: {error}")
        raise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--deck", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--only", help="judge only this window, COLUMN,LINE")
    parser.add_argument("--stock-rules", type=pathlib.Path, nargs="+", help="lists of rules that stock blocks break")
    parser.add_argument("--source", default="the flow's gcd design", help="what the GDS is, for the header of --write-rules")
    parser.add_argument("--write-rules", type=pathlib.Path, help="write the rules broken here as the stock list")
    parser.add_argument("--scratch", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4, help="KLayout jobs at a time, the latch-up job among them")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a deck may run on one window or the die")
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
    decks = scratch_decks(arguments.deck, arguments.scratch, stepped_latch_up=True, flat_local=True)
    print(f"deck: {arguments.deck}")

    # WINDOWS
    layout, top = read_layout(arguments.gds)
    box, columns, lines = grid(top)
    print(f"gds: {arguments.gds}, top cell {top.name}, die {box.width():.3f} x {box.height():.3f} um, "
          f"{columns} x {lines} windows of {box.width() / columns:.3f} x {box.height() / lines:.3f} um")
    windows = {(column, line): window_box(box, columns, lines, column, line)
               for column in range(columns) for line in range(lines)}
    if arguments.only:
        wanted = tuple(int(number) for number in arguments.only.split(",") if number.isdigit())
        if wanted not in windows:
            raise Failure(f"window {arguments.only} is not on the {columns} x {lines} grid")
        windows = {wanted: windows[wanted]}
        print(f"windows: only {arguments.only}")
    else:
        print(f"windows: all {len(windows)} of the die")

    pins, bare = merge_pins(layout, top)
    print(f"pins: {pins} pin shapes copied to datatype 0, {bare} of them not covered by drawn metal")
    print(f"decks: {LATCH_UP_RULE} flat on the whole die, grown in two steps; every other rule flat "
          f"on each window grown by {LOCAL_HALO_UM:g} um; one thread a job, {arguments.jobs} jobs")

    # RUNS
    # The latch-up job goes first, since it is the longest, and each window
    # is submitted as soon as its cut is written.
    cuts = arguments.scratch / "cuts"
    cuts.mkdir()
    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        def submit(key, deck, stem):
            futures[pool.submit(run_deck, klayout, deck, stem.with_suffix(".gds"), stem.with_suffix(".lyrdb"),
                                stem.with_suffix(".log"), arguments.timeout)] = (key, stem)

        stem = cuts / "die_latch_up"
        write_die(layout, top, stem.with_suffix(".gds"), decks["latch_up"][1])
        submit("latch_up", decks["latch_up"][0], stem)
        for window, area in sorted(windows.items()):
            stem = cuts / f"w{window[0]}_{window[1]}_local"
            write_cut(layout, top, area.enlarged(LOCAL_HALO_UM, LOCAL_HALO_UM), stem.with_suffix(".gds"), None)
            submit(window, decks["local"][0], stem)
        print(f"cuts: {len(windows)} windows and the die in {cuts} after {time.time() - started:.0f} s")
        results = {}
        for future in concurrent.futures.as_completed(futures):
            key, stem = futures[future]
            results[key] = (stem, *future.result())
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2

    # MARKERS
    spacing = (box, columns, lines)
    problems, markers, failed = [], [], set()
    for key, (stem, status, elapsed) in sorted(results.items(), key=lambda result: str(result[0])):
        log = stem.with_suffix(".log")
        judged = windows if key == "latch_up" else {key: windows[key]}
        where = f"the {LATCH_UP_RULE} run over the die" if key == "latch_up" else f"window {name(key)}"
        if status != 0 or "Total elapsed" not in log.read_text(errors="replace"):
            problems.append(f"{where} did not finish (exit {status}, log {log})")
            failed |= set(judged)
            continue
        try:
            markers += read_markers(stem.with_suffix(".lyrdb"), judged, spacing, layout.dbu)
        except Failure as error:
            problems.append(f"{where}: {error}")
            failed |= set(judged)
    judged = set(windows) - failed

    counts, descriptions, foreign = report_markers(markers, windows, stock, arguments.scratch / "markers.tsv")
    for problem in problems:
        print(f"problem: {problem}")

    local = sorted(((elapsed, key) for key, (_, _, elapsed) in results.items() if key != "latch_up"), reverse=True)
    print("slowest windows: " + ", ".join(f"{name(key)} {elapsed:.0f} s" for elapsed, key in local[:5]))
    print(f"time: {time.time() - started:.0f} s wall, latch-up deck {results['latch_up'][2]:.0f} s, "
          f"local decks {sum(elapsed for elapsed, _ in local):.0f} s, largest deck {memory:.1f} GB")
    if arguments.write_rules and not problems:
        with open(arguments.write_rules, "w") as table:
            table.write(f"# generated by make drc_stock (scripts/drc_standin.py) from every window of {arguments.gds.name} "
                        f"of {arguments.source}\n")
            table.write("rule\tmarkers\tdescription\n")
            for rule in sorted(counts):
                table.write(f"{rule}\t{counts[rule]}\t{descriptions[rule]}\n")
        print(f"wrote {len(counts)} rules to {arguments.write_rules}")

    summary = (f"{len(judged)} of {len(windows)} windows judged, {sum(counts.values())} markers of {len(counts)} rules"
               + ("" if stock is None else f", {len(foreign)} outside the {len(stock)} stock rules"))
    reasons = [f"{len(failed)} windows not judged"] if problems else []
    return verdict("drc_standin", summary, reasons, foreign)


if __name__ == "__main__":
    run(main, "drc_standin")
