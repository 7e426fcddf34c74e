#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

INST = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "rd_out", "rdata_out", "GCLK", "IQ", "IQN"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(INV|BUF|HB)")
AO_OA = re.compile(r"^(AO|OA|AOI|OAI)\d+x")
ONE_TERM = re.compile(r"^(AND|OR|NAND|NOR)\d+x")
ENABLE_KIND = re.compile(r"\$_(S?DFFE|DFFSRE|ALDFFE|SDFFCE)_\w+_$")
KIND = re.compile(r"\$(_\w+_)$")

UNITS = [
    ("ingress", r"u_ingress\."),
    ("bank_queues", r"u_bank_fifo_\d+\."),
    ("banks", r"u_dir\."),
    ("filters", r"u_count_filter_\d+\."),
    ("victim_queues", r"u_victim_queue_\d+\."),
    ("tracker", r"u_tracker\."),
    ("egress", r"u_egress\."),
    ("power_seq", r"u_pwr_seq\."),
    ("apb", r"u_apb\."),
    ("clamps", r"u_clamp\."),
    ("synchronizers", r"u_(rst_sync\w*|sleep_sync)\."),
    ("region_clock_gate", r"u_region_clock_gate\."),
]


def unit_of(name):
    for unit, rule in UNITS:
        if re.match(rule, name):
            return unit
    return "top"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INST.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = net.strip()
        cells[unescape(name)] = (cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=3, help="levels of the D cone searched for the hold multiplexer")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    driver = {}
    fanout = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net or net.startswith("{") or "'" in net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                fanout[net] = fanout.get(net, 0) + 1

    def root(net, depth=0):
        """The net behind inverters and buffers, and whether it is inverted."""
        inverted = False
        while depth < 8 and net in driver:
            cell, pins = cells[driver[net]]
            if not PASS_THROUGH.match(cell) or "A" not in pins:
                break
            if cell.startswith("INV"):
                inverted = not inverted
            net = pins["A"]
            depth += 1
        return net, inverted

    flops = {name: c for name, c in cells.items() if FLOP.match(c[0])}
    held = {}
    merged = set()
    muxes = set()
    for name, (cell, pins) in flops.items():
        state = pins.get("QN") or pins.get("Q")
        data = pins.get("D")
        if not state or not data:
            continue
        # Breadth-first up the D cone, through cells that feed only this cone.
        frontier = [(data, 0)]
        found = None
        merge = None
        seen = set()
        while frontier and not found:
            net, level = frontier.pop(0)
            if net in seen or net not in driver:
                continue
            seen.add(net)
            inst = driver[net]
            mcell, mpins = cells[inst]
            if FLOP.match(mcell):
                continue
            inputs = {p: n for p, n in mpins.items() if p not in OUTPUT_PINS}
            feedback = [p for p, n in inputs.items() if root(n)[0] == state]
            if feedback and (AO_OA.match(mcell) or ONE_TERM.match(mcell)):
                if ONE_TERM.match(mcell):
                    term = set(inputs)
                else:
                    letters = {p[0] for p in feedback}
                    term = {p for p in inputs if p[0] in letters}
                condition = frozenset(root(inputs[p])[0] for p in term if root(inputs[p])[0] != state)
                # A term of the state alone (D = Q | set, D = Q & keep) is a
                # merge into the state, not a multiplexer: no hold condition.
                if condition:
                    found = (inst, mcell, condition)
                    break
                merge = ("merge", mcell, condition)
            if level + 1 < args.depth:
                for p, n in inputs.items():
                    if fanout.get(n, 0) == 1:
                        frontier.append((n, level + 1))
        if not found and merge:
            merged.add(name)
        elif found:
            held[name] = found
            muxes.add(found[0])

    rows = {}
    enables = {}
    for name, (cell, pins) in flops.items():
        unit = unit_of(name)
        row = rows.setdefault(unit, {"flops": 0, "named_enable": 0, "held": 0, "both": 0, "name_only": 0,
                                     "structure_only": 0, "merge": 0, "muxes": set(), "enables": {}})
        row["flops"] += 1
        named = bool(ENABLE_KIND.search(name))
        structural = name in held
        row["named_enable"] += named
        row["held"] += structural
        row["both"] += named and structural
        row["name_only"] += named and not structural
        row["structure_only"] += structural and not named
        row["merge"] += name in merged
        if structural:
            inst, mcell, condition = held[name]
            row["muxes"].add(inst)
            row["enables"].setdefault(condition, []).append(name)
            enables.setdefault((unit, condition), []).append(name)

    with open(args.out + ".merge.txt", "w") as out:
        out.write("\n".join(sorted(merged)) + "\n")
    order = [u for u, _ in UNITS] + ["top"]
    lines = []
    header = ["unit", "flops", "flops_held", "hold_muxes", "enables", "bits_min", "bits_median", "bits_max",
              "bits_1", "bits_2_4", "bits_5_8", "bits_9_16", "bits_17_32", "bits_33_64", "bits_65_128", "bits_over_128",
              "named_enable", "both", "name_only", "structure_only", "state_merge"]
    buckets = [(1, 1), (2, 4), (5, 8), (9, 16), (17, 32), (33, 64), (65, 128), (129, 10 ** 9)]
    totals = {k: 0 for k in header[1:]}
    all_sizes = []
    table = []
    for unit in order:
        if unit not in rows:
            continue
        row = rows[unit]
        sizes = sorted(len(v) for v in row["enables"].values())
        all_sizes += sizes
        counts = [sum(1 for s in sizes if lo <= s <= hi) for lo, hi in buckets]
        values = [unit, row["flops"], row["held"], len(row["muxes"]), len(sizes),
                  sizes[0] if sizes else 0, statistics.median(sizes) if sizes else 0, sizes[-1] if sizes else 0] + counts + \
                 [row["named_enable"], row["both"], row["name_only"], row["structure_only"], row["merge"]]
        table.append(values)
    all_sizes.sort()
    total_row = ["total", sum(r[1] for r in table), sum(r[2] for r in table), sum(r[3] for r in table),
                 sum(r[4] for r in table), all_sizes[0] if all_sizes else 0,
                 statistics.median(all_sizes) if all_sizes else 0, all_sizes[-1] if all_sizes else 0] + \
                [sum(r[8 + i] for r in table) for i in range(len(buckets))] + \
                [sum(r[16 + i] for r in table) for i in range(5)]
    table.append(total_row)
    with open(args.out + ".tsv", "w") as out:
        out.write("\t".join(header) + "\n")
        for values in table:
            out.write("\t".join(str(v) for v in values) + "\n")
    with open(args.out + ".enables.tsv", "w") as out:
        out.write("unit\tbits\tcondition_nets\tfirst_flop\n")
        for (unit, condition), names in sorted(enables.items(), key=lambda kv: (kv[0][0], -len(kv[1]))):
            out.write(f"{unit}\t{len(names)}\t{' '.join(sorted(condition))}\t{sorted(names)[0]}\n")

    lines.append(f"enable counts of {args.netlist}")
    lines.append("method: structural trace of each flop's D cone (hold multiplexer = AO/OA-type cell with the flop's own "
                 "QN, or a copy through INV/BUF, as an input; enable = the other nets of the feedback's term, traced "
                 "through INV/BUF; a term of the state alone, D = Q | set, is a merge and not counted); compared with the synthesis "
                 "cell-kind suffix of the register names ($_DFFE_*, $_SDFFE_*)")
    lines.append("")
    lines.append(f"{'unit':<18}{'flops':>7}{'held':>7}{'muxes':>7}{'enables':>8}{'min':>5}{'med':>7}{'max':>6}"
                 f"{'1':>6}{'2-4':>6}{'5-8':>6}{'9-16':>6}{'17-32':>6}{'33-64':>6}{'65-128':>7}{'>128':>6}"
                 f"{'named':>7}{'both':>7}{'n-only':>7}{'s-only':>7}{'merge':>7}")
    for v in table:
        lines.append(f"{v[0]:<18}{v[1]:>7}{v[2]:>7}{v[3]:>7}{v[4]:>8}{v[5]:>5}{v[6]:>7}{v[7]:>6}"
                     + "".join(f"{x:>6}" for x in v[8:14]) + f"{v[14]:>7}{v[15]:>6}"
                     + "".join(f"{x:>7}" for x in v[16:21]))
    text = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
