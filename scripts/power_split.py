#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

# Each macro counts its specified power on top of what the Liberty copies with
# zeroed power tables still charge, the switching of the nets it drives.
MACRO_MW = {"fakeram_256x128": 4.0, "fakeregfile_128x64": 2.5}
GROUPS = ["macro", "clock", "sequential", "combinational", "pad"]

# Unit rows, in table order: name, description, rule. A rule is a regular
# expression on the instance name; the first that matches wins. Instances
# that no rule names are counted in the row "unmatched", which must be empty.
UNITS = [
    ("ingress", "u_ingress", r"u_ingress\."),
    ("bank_queues", "u_bank_fifo_*", r"u_bank_fifo_\d+\."),
    ("banks", "u_dir (region, banks, BIST, SRAMs)", r"u_dir\."),
    ("filters", "u_count_filter_*", r"u_count_filter_\d+\."),
    ("victim_queues", "u_victim_queue_* (incl. register files)", r"u_victim_queue_\d+\."),
    ("tracker", "u_tracker", r"u_tracker\."),
    ("egress", "u_egress", r"u_egress\."),
    ("power_seq", "u_pwr_seq", r"u_pwr_seq\."),
    ("apb", "u_apb, and the gates of the APB change orders (eco_prdata_*, eco_pslverr*, eco_clk_side_*, eco_apb_reset_*)",
     r"(u_apb\.|eco_(prdata_\d+|pslverr(_error)?|clk_side_\w+|apb_reset_\w+)$)"),
    ("clamps", "u_clamp", r"u_clamp\."),
    ("synchronizers", "u_rst_sync*, u_sleep_sync", r"u_(rst_sync\w*|sleep_sync)\."),
    ("region_clock_gate", "u_region_clock_gate", r"u_region_clock_gate\."),
    ("clock_tree", "clock tree buffers (clkbuf_*, clock_* macro taps)", r"(clkbuf_|clkload|clock_)"),
    ("hold_buffers", "hold repair buffers (hold*)", r"hold\d+$"),
    ("repair_buffers", "timing/slew repair (rebuffer*, load_slew*, remap*, split*)", r"(rebuffer|load_slew|remap|split)\d+"),
    ("port_buffers", "port buffers (input*, output*)", r"(input|output)\d+$"),
    ("scan_enable", "scan-enable buffer tree (scan_en_buffer_*)", r"scan_en_buffer_"),
    ("top_glue", "top-level glue cells (_N_ names, ties)", r"_\d+_(_\d+)?$"),
    ("eco_buffers", "branch buffers of the release 1.2 change order (eco_branch_*)", r"eco_branch_\d+$"),
    ("physical", "taps, fill, decap (no Liberty power)", None),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ACTIVITY
def parse_saif(path, scope):
    """Nets directly inside scope: {net: (t0, t1, tx, tc)}, and the header."""
    token = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
    header = {}
    nets = {}
    stack = []
    want = scope.split("/")
    with open(path) as handle:
        text = handle.read()
    tokens = token.findall(text)
    i = 0
    n = len(tokens)
    # A light parser: keeps a stack of open keywords and instance names.
    while i < n:
        tok = tokens[i]
        if tok == "(":
            key = tokens[i + 1]
            if key in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"):
                j = i + 2
                while tokens[j] != ")":
                    j += 1
                header[key] = " ".join(tokens[i + 2:j])
                i = j + 1
                continue
            if key == "TIMESCALE":
                j = i + 2
                while tokens[j] != ")":
                    j += 1
                header["TIMESCALE"] = " ".join(tokens[i + 2:j])
                i = j + 1
                continue
            if key == "DURATION":
                header["DURATION"] = float(tokens[i + 2])
                i += 4
                continue
            if key == "INSTANCE":
                stack.append(("INSTANCE", unescape(tokens[i + 2])))
                i += 3
                continue
            if key == "NET" or key == "PORT":
                stack.append((key, None))
                i += 2
                continue
            if stack and stack[-1][0] in ("NET", "PORT"):
                # (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = unescape(key)
                values = {}
                j = i + 2
                while tokens[j] == "(":
                    values[tokens[j + 1]] = float(tokens[j + 2])
                    j += 4
                assert tokens[j] == ")", f"bad SAIF entry near {name}"
                path_now = [s[1] for s in stack if s[0] == "INSTANCE"]
                if path_now == want:
                    nets[name] = (values.get("T0", 0.0), values.get("T1", 0.0), values.get("TX", 0.0), values.get("TC", 0.0))
                i = j + 1
                continue
            stack.append((key, None))
            i += 2
            continue
        if tok == ")":
            if stack:
                stack.pop()
            i += 1
            continue
        i += 1
    return header, nets


def timescale_seconds(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*$", text)
    if not match:
        sys.exit(f"unknown SAIF timescale '{text}'")
    scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
    return int(match.group(1)) * scale


def cmd_activity(args):
    header, nets = parse_saif(args.saif, args.scope)
    if not nets:
        sys.exit(f"no nets under scope {args.scope} in {args.saif}")
    unit = timescale_seconds(header.get("TIMESCALE", "1 ps"))
    duration = header["DURATION"]
    seconds = duration * unit
    window_from = args.from_ns
    window_to = window_from + seconds * 1e9
    # A bench that opens a window of its own prints it; the activity must
    # cover exactly that window (to the simulator's tick).
    if args.bench_log:
        with open(args.bench_log) as handle:
            found = re.findall(r"^POWER WINDOW from_ns (\S+) to_ns (\S+)", handle.read(), re.M)
        if found:
            bench_from, bench_to = (float(v) for v in found[-1])
            if abs(bench_from - window_from) > 0.001 or abs(bench_to - window_to) > 0.001:
                sys.exit(f"FAIL activity: the bench's window is {bench_from:.3f} to {bench_to:.3f} ns, "
                         f"the activity covers {window_from:.3f} to {window_to:.3f} ns")
            print(f"activity: matches the bench's window {bench_from:.3f} to {bench_to:.3f} ns")
    with open(args.out, "w") as out:
        out.write(f"# window_from_ns {window_from:.3f} window_to_ns {window_to:.3f} duration_ns {seconds * 1e9:.3f} nets {len(nets)}\n")
        for name, (t0, t1, tx, tc) in sorted(nets.items()):
            known = t0 + t1
            duty = t1 / known if known > 0 else 0.0
            density = tc / seconds
            out.write(f"{name}\t{density:.6e}\t{duty:.6f}\n")
    with open(args.out + ".json", "w") as out:
        json.dump({"saif": os.path.abspath(args.saif), "scope": args.scope, "nets": len(nets),
                   "window_from_ns": window_from, "window_to_ns": window_to,
                   "duration_ns": seconds * 1e9}, out, indent=1)
    print(f"activity: {len(nets)} nets, window {window_from:.3f} to {window_to:.3f} ns ({seconds * 1e9:.3f} ns)")


# SPLIT
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The change order of release 1.2 names its cone copies eco_ and the name of
# the cell they stand for, so they count in that cell's row. The APB change
# orders' gates have names of their own.
ECO_COPY = re.compile(r"^eco_(?!branch_\d+$|prdata_\d+$|pslverr(_error)?$|clk_side_|apb_reset_)")


def unit_of(name, cell):
    if PHYSICAL.match(cell):
        return "physical"
    name = ECO_COPY.sub("", name)
    for unit, _, rule in UNITS:
        if rule and re.match(rule, name):
            return unit
    return "unmatched"


def read_instances(path):
    rows = []
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(head, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                fields[key] = float(fields[key])
            rows.append(fields)
    return rows


def cmd_split(args):
    rows = read_instances(args.instances)
    with open(args.design) as handle:
        raw = json.load(handle)
    design = {g: float(raw[g.capitalize()]["total"]) for g in GROUPS}
    design["total"] = float(raw["Total"]["total"])
    groups = {g: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "specified": 0.0, "count": 0} for g in GROUPS + ["none"]}
    units = {u[0]: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "specified": 0.0, "count": 0,
                    "macro": 0.0, "clock": 0.0, "sequential": 0.0, "combinational": 0.0, "pad": 0.0, "none": 0.0}
             for u in UNITS + [("unmatched", "", None)]}
    macros = {}
    for row in rows:
        group = row["group"]
        cell = row["cell"]
        specified = MACRO_MW.get(cell, 0.0) * 1e-3
        if cell in MACRO_MW:
            macros[cell] = macros.get(cell, 0) + 1
        unit = unit_of(row["instance"], cell)
        total = row["internal_w"] + row["switching_w"] + row["leakage_w"] + specified
        for table, key in ((groups, group), (units, unit)):
            entry = table[key]
            entry["internal"] += row["internal_w"]
            entry["switching"] += row["switching_w"]
            entry["leakage"] += row["leakage_w"]
            entry["specified"] += specified
            entry["count"] += 1
        units[unit][group] += total
    # The instance rows are OpenSTA's own per-instance figures; they must add
    # up to report_power's groups and total to within 0.02% of the total
    # (sequential outputs' activity is solved again per query, which moves
    # the sums by about a microwatt).
    tool_total = design["total"]
    my_tool_total = sum(g["internal"] + g["switching"] + g["leakage"] for g in groups.values())
    tolerance = 2e-4 * abs(tool_total) + 1e-9
    problems = []
    deviations = {"total": my_tool_total - tool_total}
    for g in GROUPS:
        deviations[g] = groups[g]["internal"] + groups[g]["switching"] + groups[g]["leakage"] - design[g]
    for key, value in deviations.items():
        if abs(value) > tolerance:
            problems.append(f"{key}: instance rows differ from report_power by {value * 1e6:.3f} uW")
    if groups["none"]["count"] and any(groups["none"][k] for k in ("internal", "switching", "leakage")):
        problems.append(f"{groups['none']['count']} instances without Liberty carry power")
    if units["unmatched"]["count"]:
        problems.append(f"{units['unmatched']['count']} instances match no unit row")
    total_mw = sum(u["internal"] + u["switching"] + u["leakage"] + u["specified"] for u in units.values()) * 1e3
    group_total_mw = sum(g["internal"] + g["switching"] + g["leakage"] + g["specified"] for g in groups.values()) * 1e3
    if abs(total_mw - group_total_mw) > 1e-6:
        problems.append(f"unit rows add up to {total_mw:.6f} mW, group rows to {group_total_mw:.6f} mW")
    components = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+)", line)
            if match:
                components = int(match.group(1))
                break
    if components != len(rows):
        problems.append(f"{len(rows)} instance rows, the DEF has {components} components")

    meta = {}
    if args.meta:
        with open(args.meta) as handle:
            meta = json.load(handle)
    meta["def_sha256"] = sha256(args.def_file)
    meta["netlist"] = os.path.abspath(args.netlist)
    meta["netlist_sha256"] = sha256(args.netlist)
    workload = args.workload
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tsv", "w") as out:
        out.write("workload\ttable\trow\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\tspecified_macro_mw\ttotal_mw"
                  "\tmacro_mw\tclock_mw\tsequential_mw\tcombinational_mw\n")
        for g in GROUPS + ["none"]:
            e = groups[g]
            t = (e["internal"] + e["switching"] + e["leakage"] + e["specified"]) * 1e3
            out.write(f"{workload}\tgroup\t{g}\t{e['count']}\t{e['internal']*1e3:.4f}\t{e['switching']*1e3:.4f}\t"
                      f"{e['leakage']*1e3:.4f}\t{e['specified']*1e3:.4f}\t{t:.4f}\t\t\t\t\n")
        tg = {k: sum(groups[g][k] for g in groups) for k in ("internal", "switching", "leakage", "specified", "count")}
        out.write(f"{workload}\tgroup\ttotal\t{tg['count']}\t{tg['internal']*1e3:.4f}\t{tg['switching']*1e3:.4f}\t"
                  f"{tg['leakage']*1e3:.4f}\t{tg['specified']*1e3:.4f}\t{total_mw:.4f}\t\t\t\t\n")
        for u, _, _ in UNITS + [("unmatched", "", None)]:
            e = units[u]
            t = (e["internal"] + e["switching"] + e["leakage"] + e["specified"]) * 1e3
            out.write(f"{workload}\tunit\t{u}\t{e['count']}\t{e['internal']*1e3:.4f}\t{e['switching']*1e3:.4f}\t"
                      f"{e['leakage']*1e3:.4f}\t{e['specified']*1e3:.4f}\t{t:.4f}\t{e['macro']*1e3:.4f}\t"
                      f"{e['clock']*1e3:.4f}\t{e['sequential']*1e3:.4f}\t{e['combinational']*1e3:.4f}\n")
        out.write(f"{workload}\tunit\ttotal\t{tg['count']}\t{tg['internal']*1e3:.4f}\t{tg['switching']*1e3:.4f}\t"
                  f"{tg['leakage']*1e3:.4f}\t{tg['specified']*1e3:.4f}\t{total_mw:.4f}\t\t\t\t\n")
    lines = []
    lines.append(f"power split, workload {workload}: {total_mw:.2f} mW")
    for key in ("layout_def", "def_sha256", "netlist", "netlist_sha256", "spef", "sdc", "macro_views", "corner",
                "window_from_ns", "window_to_ns", "duration_ns", "pins", "pins_annotated", "pins_ideal_clock_equal",
                "pins_ideal_clock_unequal", "clock_pins", "clock_pins_annotated"):
        if key in meta:
            lines.append(f"  {key}: {meta[key]}")
    lines.append(f"  macros: " + ", ".join(f"{n} x {c} at {MACRO_MW[c]} mW" for c, n in sorted(macros.items())))
    lines.append("")
    lines.append(f"{'group':<16}{'inst':>8}{'internal':>10}{'switch':>10}{'leakage':>10}{'spec.':>8}{'total mW':>10}")
    for g in GROUPS:
        e = groups[g]
        t = (e["internal"] + e["switching"] + e["leakage"] + e["specified"]) * 1e3
        lines.append(f"{g:<16}{e['count']:>8}{e['internal']*1e3:>10.3f}{e['switching']*1e3:>10.3f}{e['leakage']*1e3:>10.4f}"
                     f"{e['specified']*1e3:>8.1f}{t:>10.3f}")
    lines.append(f"{'(no Liberty)':<16}{groups['none']['count']:>8}{'':>10}{'':>10}{'':>10}{'':>8}{0.0:>10.3f}")
    lines.append(f"{'total':<16}{tg['count']:>8}{tg['internal']*1e3:>10.3f}{tg['switching']*1e3:>10.3f}{tg['leakage']*1e3:>10.4f}"
                 f"{tg['specified']*1e3:>8.1f}{total_mw:>10.3f}")
    lines.append("")
    lines.append(f"{'unit':<19}{'inst':>8}{'total mW':>10}{'macro':>9}{'clock':>9}{'seq':>9}{'comb':>9}{'leak':>9}")
    for u, _, _ in UNITS + [("unmatched", "", None)]:
        e = units[u]
        t = (e["internal"] + e["switching"] + e["leakage"] + e["specified"]) * 1e3
        lines.append(f"{u:<19}{e['count']:>8}{t:>10.3f}{e['macro']*1e3:>9.3f}{e['clock']*1e3:>9.3f}"
                     f"{e['sequential']*1e3:>9.3f}{e['combinational']*1e3:>9.3f}{e['leakage']*1e3:>9.4f}")
    lines.append(f"{'total':<19}{tg['count']:>8}{total_mw:>10.3f}")
    lines.append("")
    if problems:
        for p in problems:
            lines.append(f"FAIL power_split: {p}")
    else:
        worst = max(deviations, key=lambda k: abs(deviations[k]))
        lines.append(f"power_split {workload}: {len(rows)} instances, every one in one unit row; "
                     f"units and groups add up to {total_mw:.3f} mW; instance rows against report_power: largest "
                     f"difference {deviations[worst] * 1e6:+.3f} uW ({worst})")
    text = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as out:
        out.write(text)
    sys.stdout.write(text)
    if problems:
        sys.exit(1)


def cmd_combine(args):
    rows = []
    for path in args.tables:
        with open(path) as handle:
            head = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                rows.append(dict(zip(head, line.rstrip("\n").split("\t"))))
    workloads = []
    for r in rows:
        if r["workload"] not in workloads:
            workloads.append(r["workload"])
    with open(args.out, "w") as out:
        out.write("table\trow\t" + "\t".join(f"{w}_mw" for w in workloads) + "\n")
        for table, names in (("group", GROUPS + ["total"]),
                             ("leakage", ["total"]),
                             ("unit", [u[0] for u in UNITS] + ["unmatched", "total"])):
            for name in names:
                values = []
                for w in workloads:
                    match = [r for r in rows if r["workload"] == w and r["table"] == ("group" if table == "leakage" else table) and r["row"] == name]
                    key = "leakage_mw" if table == "leakage" else "total_mw"
                    values.append(match[0][key] if match else "")
                out.write(f"{table}\t{name}\t" + "\t".join(values) + "\n")
    print(f"combined {len(workloads)} workloads into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    a = sub.add_parser("activity")
    a.add_argument("--saif", required=True)
    a.add_argument("--scope", required=True, help="instance path of the design, such as dia_tb/dut")
    a.add_argument("--from-ns", type=float, default=0.0, help="the time at which the simulator began to count")
    a.add_argument("--bench-log", default=None, help="the bench's log, for the window it printed")
    a.add_argument("--out", required=True)
    s = sub.add_parser("split")
    s.add_argument("--instances", required=True)
    s.add_argument("--design", required=True, help="group totals from report_power (JSON, watts)")
    s.add_argument("--meta", default=None)
    s.add_argument("--workload", required=True)
    s.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its hash and component count")
    s.add_argument("--netlist", required=True, help="the netlist that was simulated, for its hash")
    s.add_argument("--out", required=True, help="output path without extension (.tsv and .txt are written)")
    c = sub.add_parser("combine")
    c.add_argument("--out", required=True)
    c.add_argument("tables", nargs="+")
    args = parser.parse_args()
    {"activity": cmd_activity, "split": cmd_split, "combine": cmd_combine}[args.command](args)


if __name__ == "__main__":
    main()
