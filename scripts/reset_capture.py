#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

import eco_cones
from eco_cones import Cell, Netlist, compile_functions, cone, connectivity, evaluation_order, liberty_expression


def fail(message):
    print(f"FAIL reset_capture: {message}")
    sys.exit(1)


eco_cones.fail = fail


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", body))
            cell.macro = bool(re.search(r"\bmemory\s*\(", body))
            cell.enable = cell.ff = None
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)", body, re.S):
                name, pin_body = pin.groups()
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction and direction.group(1) == "input":
                    cell.inputs.append(name)
                    if re.search(r"\bclock_gate_enable_pin\s*:\s*true", pin_body):
                        cell.enable = name
                elif direction and direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[name] = function.group(1) if function else None
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                cell.ff = (ff.group(1), ff.group(2), dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff.group(3))))
            cell.sequential |= any(function is None for function in cell.outputs.values())
            cells[cell.name] = cell
    return cells


def compile_expression(text, arguments, where):
    expression = liberty_expression(text or "")
    if not expression:
        fail(f"cannot read {where}: '{text}'")
    expression = {"0": "0", "1": "-1"}.get(expression.strip(), expression)
    return eval(f"lambda {', '.join(arguments) or '_'}: {expression}")


def flop_model(cell):
    state, inverse, attributes = cell.ff
    pins = lambda key: set(re.findall(r"[A-Za-z_]\w*", attributes.get(key, ""))) & set(cell.inputs)
    model = {"next": compile_expression(attributes.get("next_state"), cell.inputs, f"the next state of {cell.name}"),
             "data": pins("next_state"), "clock": pins("clocked_on"),
             "outputs": {pin: compile_expression(function, (state, inverse), f"{cell.name}/{pin}") for pin, function in cell.outputs.items()}}
    for kind in ("clear", "preset"):
        model[kind] = compile_expression(attributes[kind], cell.inputs, f"the {kind} of {cell.name}") if kind in attributes else None
        model[kind + "_pins"] = pins(kind)
    return model


# SIMULATION
# Sources that are not fixed take random bits with densities of 1/2, 1/4,
# 3/4, 1/16 and 15/16, so that wide conditions are met in some bits.
class Design:
    def __init__(self, netlist, cells, width):
        self.netlist, self.cells, self.width, self.mask = netlist, cells, width, (1 << width) - 1
        self.drivers, self.loads = connectivity(netlist, cells)
        self.order = evaluation_order(netlist, cells, self.drivers)
        masters = {master for master, _ in netlist.instances.values()}
        self.functions = compile_functions(cells, masters)
        self.flops = {master: flop_model(cells[master]) for master in masters if cells[master].ff}

    def draw(self, generator, kind):
        value = generator.getrandbits(self.width)
        for _ in range((0, 1, 1, 3, 3)[kind]):
            value = value & generator.getrandbits(self.width) if kind % 2 else value | generator.getrandbits(self.width)
        return value

    def inputs_of(self, values, name):
        master, pins = self.netlist.instances[name]
        return [values.get(pins.get(pin), 0) for pin in self.cells[master].inputs]

    def run(self, generator, kind, fixed):
        values = {port: fixed.get(port, self.draw(generator, kind)) for port in self.netlist.inputs}
        states = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.ff:
                state = states[name] = fixed.get(name, self.draw(generator, kind))
                values.update((pins[pin], function(state, ~state) & self.mask) for pin, function in self.flops[master]["outputs"].items() if pin in pins)
            elif cell.sequential:
                values.update((pins[pin], self.draw(generator, kind)) for pin in cell.outputs if pin in pins)
        self.evaluate(values, self.order)
        return values, states

    def evaluate(self, values, order):
        for name in order:
            master, pins = self.netlist.instances[name]
            arguments = self.inputs_of(values, name) or [0]
            for pin in self.cells[master].outputs:
                if pin in pins:
                    values[pins[pin]] = self.functions[(master, pin)](*arguments) & self.mask


def display(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_group(name):
    module, _, rest = display(name).partition(".")
    return (module, re.sub(r"\[\d+\]", "", rest.split("$")[0])) if rest else ("(top)", re.sub(r"\[\d+\]", "", module.split("$")[0]))


# OUTPUTS
# A reset's fall may change one output of each interface through logic.
# Outputs that one asynchronous fall changes through paths of their own
# settle at different moments, so a receiver's edge can catch some changed
# and some not.
def judge_outputs(arguments, design, roots):
    interfaces = []
    try:
        lines = open(arguments.interfaces).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.interfaces}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.strip() and not line.startswith("#"):
            name, *patterns = line.split()
            if not patterns:
                fail(f"{arguments.interfaces}:{number}: the interface '{name}' has no port pattern")
            interfaces.append((name, patterns))
    interface_of = {}
    for port in design.netlist.outputs:
        names = [name for name, patterns in interfaces if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(names) != 1:
            fail(f"the output {port} belongs to {len(names)} interfaces of {arguments.interfaces}, not one")
        interface_of[port] = names[0]

    reached = defaultdict(set)
    for root in roots:
        for port in root["ports"]:
            reached[(root["source"], interface_of[port])].add(port)
    print(f"netlist: {arguments.netlist}")
    print(f"outputs that a reset changes through logic, by reset and interface ({len(design.netlist.outputs)} outputs)")
    table = [("reset", "interface", "outputs", "reached")]
    for (source, interface), ports in sorted(reached.items()):
        names = sorted(ports)
        table.append((source, interface, str(len(names)), ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    print("\n" + "\n".join("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table))
    print()
    bad = [f"{source} reaches {len(ports)} {interface} outputs" for (source, interface), ports in sorted(reached.items()) if len(ports) > 1]
    figures = f"{len(reached)} pairs of reset and interface, {sum(len(ports) for ports in reached.values())} outputs reached"
    if bad:
        print(f"FAIL reset_outputs: {figures}; {'; '.join(bad)}")
        sys.exit(1)
    print(f"pass reset_outputs: {figures}")


def main():
    parser = argparse.ArgumentParser(description="Flops and clock gate enables that sample a net which a reset changes without a clock edge")
    parser.add_argument("netlist", help="synthesized netlist, one flat module of kit cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1", help="input port held in function mode")
    parser.add_argument("--allow", help="TSV of name patterns and the reason why each may capture a reset")
    parser.add_argument("--details", help="TSV of every judged pin")
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--judge", choices=("capture", "outputs"), default="capture",
                        help="capture: flops and enables that take a reset as data; outputs: output ports that a reset changes through logic")
    parser.add_argument("--interfaces", help="TSV of interface names and their port patterns, for --judge outputs")
    arguments = parser.parse_args()
    if arguments.judge == "outputs" and not arguments.interfaces:
        fail("--judge outputs needs --interfaces")

    # allow list
    allowed = []
    try:
        lines = open(arguments.allow).read().splitlines() if arguments.allow else []
    except OSError as error:
        fail(f"cannot read {arguments.allow}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        pattern, _, reason = line.partition("\t")
        if line.strip() and not line.startswith("#"):
            if not reason.strip():
                fail(f"{arguments.allow}:{number}: the pattern '{pattern}' has no reason")
            allowed.append(pattern.strip())

    cells = read_liberty(arguments.liberty)
    design = Design(Netlist(arguments.netlist), cells, arguments.width)
    instances, mask = design.netlist.instances, design.mask

    # function mode
    fixed = {}
    for tie in arguments.tie:
        port, _, value = tie.partition("=")
        if port not in design.netlist.inputs or value not in ("0", "1"):
            fail(f"cannot tie '{tie}' (no such input port, or not 0 or 1)")
        fixed[port] = mask if value == "1" else 0
    generator = random.Random(arguments.seed)

    # ASYNCHRONOUS FLOPS
    # constant nets, copies and asynchronous flops
    positive, negative = defaultdict(int), defaultdict(int)
    ones, zeros = defaultdict(bool), defaultdict(bool)
    asynchronous = defaultdict(set)
    for round_index in range(4):
        values, _ = design.run(generator, round_index, fixed)
        for net, value in values.items():
            positive[net], negative[net] = hash((positive[net], value)), hash((negative[net], value ^ mask))
            ones[net] |= value != 0
            zeros[net] |= value != mask
        for name, (master, pins) in instances.items():
            model = design.flops.get(master)
            for kind in ("clear", "preset"):
                if model and model[kind] and model[kind](*design.inputs_of(values, name)) & mask:
                    asynchronous[name].update(pins[pin] for pin in model[kind + "_pins"] if pin in pins)
    constant = lambda net: net is None or not (ones[net] and zeros[net])
    if not asynchronous:
        fail("no flop has an asynchronous clear or preset, so there is no reset synchronizer")

    # reset ports and their levels
    ports_of = {}
    for name, nets in asynchronous.items():
        ports_of[name] = {leaf for leaf in set().union(*(cone(design.netlist, cells, design.drivers, net, set())[1] for net in nets)) if not constant(leaf)}
        for leaf in ports_of[name] - set(design.netlist.inputs):
            fail(f"the asynchronous reset of {display(name)} comes from {display(leaf)}, not from an input port")
    reset_ports = sorted(set().union(*ports_of.values()))
    trials = [design.run(generator, 0, {**fixed, **dict.fromkeys(reset_ports, level)})[0] for level in (0, mask)]
    levels, reset_states = {}, {}
    for name in asynchronous:
        model = design.flops[instances[name][0]]
        for level, values in zip((0, mask), trials):
            clear, preset = (model[kind](*design.inputs_of(values, name)) & mask if model[kind] else 0 for kind in ("clear", "preset"))
            if sorted((clear, preset)) == [0, mask] and all(levels.setdefault(port, level) == level for port in ports_of[name]):
                reset_states[name] = preset
                break
        else:
            fail(f"{display(name)} has no single reset state at one level of {', '.join(sorted(ports_of[name]))}")
    asserted, _ = design.run(generator, 0, {**fixed, **levels, **reset_states})

    # RESET NETWORK
    # The nets that in function mode copy or invert a reset port or the output
    # of an asynchronous flop. The copies of one source form a root if one of
    # them has a load beyond this network and the synchronizer flops.
    canonical = lambda net: min(positive[net], negative[net])
    sources = reset_ports + [net for name in asynchronous for pin, net in instances[name][1].items() if pin in cells[instances[name][0]].outputs]
    group_of = {net: canonical(net) for net in sources}
    network = set()
    for name in design.order:
        master, pins = instances[name]
        inputs = [pins.get(pin) for pin in cells[master].inputs]
        linked = {group_of[net] for net in inputs if net in group_of}
        outputs = [pins[pin] for pin in cells[master].outputs if pin in pins]
        if linked and all(net in group_of or constant(net) for net in inputs) and all(canonical(net) in linked for net in outputs):
            network.add(name)
            group_of.update((net, canonical(net)) for net in outputs)
    groups = defaultdict(list)
    for net, key in group_of.items():
        groups[key].append(net)
        if asserted.get(net) not in (0, mask):
            fail(f"the reset net {display(net)} does not settle with its reset asserted")

    # roots
    roots = []
    position = {name: index for index, name in enumerate(design.order)}
    for nets in groups.values():
        starts = [load for net in nets for load in design.loads.get(net, []) if load[0] not in network and load[0] not in asynchronous]
        port = next((net for net in nets if net in reset_ports), None)
        if not starts and not port:
            continue

        # The root is named by the first copy that comes out of more than a
        # buffer or an inverter, the synchronizer's bypass in this block.
        gates = [net for net in nets if design.drivers[net][0] in network and len(cells[instances[design.drivers[net][0]][0]].inputs) > 1]
        named = port or min(gates or nets, key=lambda net: position.get(design.drivers[net][0], -1))
        flops = [design.drivers[net][0] for net in nets if design.drivers[net][0] in asynchronous]
        clocks = {instances[flop][1].get(pin) for flop in flops for pin in design.flops[instances[flop][0]]["clock"]}
        root = {"name": port or display("/".join(design.drivers[named])), "nets": nets, "level": int(asserted[named] != 0),
                "source": port or ", ".join(sorted(set().union(*(ports_of[flop] for flop in flops)))),
                "clock": ", ".join(sorted(filter(None, clocks))) or "-", "flops": {}, "gates": {}, "other": set(), "ports": set(),
                "leaves": [net for net in nets if design.drivers[net][0] not in network]}

        # fan-out up to the next sequential cell
        reached, stack = set(), list(starts)
        while stack:
            instance, pin = stack.pop()
            master, pins = instances[instance]
            cell = cells[master]
            if instance in network or instance in asynchronous or instance in reached:
                continue
            if not cell.sequential:
                reached.add(instance)
                for net in (pins[out] for out in cell.outputs if out in pins):
                    stack.extend(design.loads.get(net, []))
                    if net in design.netlist.outputs:
                        root["other"].add(f"port {net}")
                        root["ports"].add(net)
            elif cell.ff and pin in design.flops[master]["data"]:
                root["flops"][instance] = [False, False, True, False]
            elif cell.enable == pin:
                root["gates"][instance] = [False, False, True, False]
            elif cell.macro or cell.ff or cell.enable:
                root["other"].add(f"{master}/{pin}")
            else:
                fail(f"{root['name']} reaches {display(instance)}/{pin}, a {master} that the check cannot judge")
        copies = {design.drivers[net][0] for net in nets} & network
        root["order"] = [name for name in design.order if name in reached or name in copies]
        roots.append(root)
    roots.sort(key=lambda root: (root["name"] in reset_ports, root["name"]))
    if arguments.judge == "outputs":
        judge_outputs(arguments, design, roots)
        return

    # JUDGEMENT
    # Every reset is released and only the root judged is asserted, since a
    # flop that another reset clears at the same edge is harmless anyway.
    released = {**fixed, **{port: level ^ mask for port, level in levels.items()},
                **{name: state ^ mask for name, state in reset_states.items()}}
    for round_index in range(arguments.rounds):
        base, states = design.run(generator, round_index % 5, released)
        for root in roots:
            values = dict(base)
            values.update((net, asserted[net]) for net in root["leaves"])
            design.evaluate(values, root["order"])
            if any(values[net] != asserted[net] for net in root["nets"]):
                fail(f"the copies of {root['name']} do not follow it")
            for name, seen in root["flops"].items():
                model = design.flops[instances[name][0]]["next"]
                after = model(*design.inputs_of(values, name)) & mask
                before = model(*design.inputs_of(base, name)) & mask
                seen[:] = [seen[0] or after != 0, seen[1] or after != mask, seen[2] and after == states[name], seen[3] or after != before]
            for name, seen in root["gates"].items():
                enable = instances[name][1].get(cells[instances[name][0]].enable)
                after = values.get(enable, 0)
                seen[:] = [seen[0] or after != 0, seen[1] or after != mask, False, seen[3] or after != base.get(enable, 0)]

    # An enable that stays 1 lets the gated registers take their reset, and
    # one that stays 0 holds them. A pin that the root reaches only through
    # logic that masks it (a consensus term beside a select, say) never
    # changes with it, and is counted apart.
    judged = []
    for root in roots:
        classes = {name: ("masked" if not differs else "reset" if not (one and zero) else "held" if kept else "data", register_group(name))
                   for name, (one, zero, kept, differs) in root["flops"].items()}
        for name, (one, zero, _, differs) in root["gates"].items():
            clock = instances[name][1].get(next(iter(cells[instances[name][0]].outputs)))
            flops = [flop for flop, pin in design.loads.get(clock, []) if cells[instances[flop][0]].ff and pin in design.flops[instances[flop][0]]["clock"]]
            gated = sorted({register_group(flop)[1] for flop in flops})
            label = "gate of " + ", ".join(gated[:3]) + (f" and {len(gated) - 3} more" if len(gated) > 3 else "")
            resets = flops and all(classes.get(flop, ("",))[0] == "reset" for flop in flops)
            kind = "masked" if not differs else "reset" if not zero or resets and one else "held" if not one else "data"
            classes[name] = (kind, (register_group(name)[0], label))
        for name, (kind, (module, group)) in classes.items():
            allow = kind == "data" and any(fnmatch.fnmatchcase(text, pattern) for pattern in allowed for text in (display(name), f"{module}.{group}"))
            judged.append((root["name"], kind, module, group, display(name), allow))

    # REPORT
    print(f"netlist: {arguments.netlist}")
    print(f"function mode: {' '.join(arguments.tie) or 'no port tied'}, {arguments.rounds} rounds of {arguments.width} bits")
    table = [("root", "source", "clock", "asserted", "nets", "flops", "gates", "also reached, not judged")]
    for root in roots:
        other = sorted(root["other"])
        table.append((root["name"], root["source"], root["clock"], str(root["level"]), str(len(root["nets"])), str(len(root["flops"])),
                      str(len(root["gates"])), ", ".join(other[:4]) + (f" and {len(other) - 4} more" if len(other) > 4 else "") or "-"))
    rows = defaultdict(lambda: [0, set(), False])
    for root_name, kind, module, group, name, allow in judged:
        row = rows[(kind, module, "" if kind == "reset" else group, root_name)]
        row[:] = [row[0] + 1, row[1] | {group}, row[2] or allow]
    listing = [("class", "module", "register", "bits", "root", "")]
    for (kind, module, group, root_name), (count, names, allow) in sorted(rows.items(), key=lambda item: (("data", "held", "reset", "masked").index(item[0][0]), item[0][1:])):
        listing.append((kind, module, group or f"{len(names)} register{'s' * (len(names) > 1)}", str(count), root_name, "allowed" if allow else ""))
    for block in (table, listing):
        widths = [max(len(row[column]) for row in block) for column in range(len(block[0]))]
        print("\n" + "\n".join("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in block))
    if arguments.details:
        with open(arguments.details, "w") as handle:
            handle.write("root\tclass\tpin\tallowed\n")
            handle.writelines(f"{entry[0]}\t{entry[1]}\t{entry[4]}/{'ENA' if entry[3].startswith('gate of') else 'D'}\t{'yes' if entry[5] else ''}\n" for entry in judged)

    # summary
    counts = Counter(entry[1] for entry in judged)
    bad = sorted({f"{module}.{group}" for _, kind, module, group, _, allow in judged if kind == "data" and not allow})
    figures = (f"{len(roots)} roots, {len(judged)} pins judged: {counts['reset']} reset, {counts['held']} held, "
               f"{counts['data']} data ({sum(entry[5] for entry in judged)} allowed), {counts['masked']} masked")
    print()
    if bad:
        print(f"FAIL reset_capture: {figures}; registers that capture a reset as data: {', '.join(bad)}")
        sys.exit(1)
    print(f"pass reset_capture: {figures}")


if __name__ == "__main__":
    main()
