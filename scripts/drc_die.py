import argparse
import concurrent.futures
import os
import pathlib
import resource
import shutil
import time

from drc_standin import (LATCH_UP_RULE, Failure, grid, merge_pins, read_layout, read_markers, read_stock_rules,
                         report_markers, run, run_deck, scratch_decks, verdict, window_box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--deck", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--stock-rules", required=True, type=pathlib.Path, nargs="+")
    parser.add_argument("--scratch", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4, help="threads of the local deck")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a deck may run")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()
    arguments.scratch = arguments.scratch.resolve()
    started = time.time()

    stock = set().union(*map(read_stock_rules, arguments.stock_rules))
    klayout = shutil.which(arguments.klayout)
    if klayout is None:
        raise Failure(f"{arguments.klayout} is not on PATH")
    decks = scratch_decks(arguments.deck, arguments.scratch, threads=arguments.threads, flat_markers=True,
                          stepped_latch_up=True)
    print(f"deck: {arguments.deck}")

    # WHOLE DIE
    layout, top = read_layout(arguments.gds)
    box, columns, lines = grid(top)
    windows = {(column, line): window_box(box, columns, lines, column, line)
               for column in range(columns) for line in range(lines)}
    print(f"gds: {arguments.gds}, top cell {top.name}, die {box.width():.3f} x {box.height():.3f} um, "
          f"{columns} x {lines} windows of {box.width() / columns:.3f} x {box.height() / lines:.3f} um")
    pins, bare = merge_pins(layout, top)
    print(f"pins: {pins} pin shapes copied to datatype 0, {bare} of them not covered by drawn metal")
    whole = arguments.scratch / "whole.gds"
    layout.write(str(whole))
    print(f"decks: every rule but {LATCH_UP_RULE} in deep mode on {arguments.threads} threads, "
          f"{LATCH_UP_RULE} flat on one and grown in two steps, side by side on the whole die")

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(decks)) as pool:
        futures = {kind: pool.submit(run_deck, klayout, deck, whole, arguments.scratch / f"{kind}.lyrdb",
                                     arguments.scratch / f"{kind}.log", arguments.timeout)
                   for kind, (deck, _) in decks.items()}
        results = {kind: future.result() for kind, future in futures.items()}
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2

    # MARKERS
    problems, markers = [], []
    for kind, (status, elapsed) in sorted(results.items()):
        log = arguments.scratch / f"{kind}.log"
        if status != 0 or "Total elapsed" not in log.read_text(errors="replace"):
            problems.append(f"the {kind} deck did not finish (exit {status}, log {log})")
            continue
        try:
            markers += read_markers(arguments.scratch / f"{kind}.lyrdb", windows, (box, columns, lines), layout.dbu)
        except Failure as error:
            problems.append(f"{kind} deck: {error}")
    counts, _, foreign = report_markers(markers, windows, stock, arguments.scratch / "markers.tsv")
    for problem in problems:
        print(f"problem: {problem}")

    print(f"time: {time.time() - started:.0f} s wall, "
          + ", ".join(f"{kind} deck {elapsed:.0f} s" for kind, (_, elapsed) in sorted(results.items()))
          + f", largest deck {memory:.1f} GB")
    summary = (f"whole die of {len(windows)} windows, {sum(counts.values())} markers of {len(counts)} rules, "
               f"{len(foreign)} outside the {len(stock)} stock rules")
    return verdict("drc_die", summary, problems, foreign)


if __name__ == "__main__":
    run(main, "drc_die")
