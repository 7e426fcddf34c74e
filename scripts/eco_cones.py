#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
# Each cell gives its output functions. A cell with a flip-flop, a latch, a
# state table or no function on an output (the macros) is a boundary: its
# outputs are sources and its inputs are compared.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        return None
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", body))
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[name] = function.group(1) if function else None
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            cells[cell.name] = cell
    return cells


# NETLIST
# One flat module of cell instances, as synthesis and the layout flow write it.
class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header_end = text.index(");", text.index("module ")) + 2
        end = text.rindex("endmodule")
        body = text[header_end:end]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [name.strip() for name in declaration.group(5).split(",")]
                if kind in ("input", "output"):
                    for name in names:
                        if declaration.group(2):
                            high, low = int(declaration.group(3)), int(declaration.group(4))
                            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        else:
                            bits = [name]
                        (self.inputs if kind == "input" else self.outputs).extend(bits)
                elif kind == "inout":
                    fail(f"{path}: inout ports are not handled")
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assignments are not handled: {statement[:80]}")
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]+)?\s*\)", connections):
                value = pin.group(2)
                if value is None:
                    continue
                if value.startswith("{"):
                    bits = re.findall(r"\\\S+|[^,\s{}]+", value)
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = plain(bit)
                else:
                    pins[pin.group(1)] = plain(value)
            self.instances[plain(name)] = (master, pins)


# Names as the database gives them: an escaped identifier loses its
# backslash and keeps its brackets escaped, a bus bit stays as it is.
def plain(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def connectivity(netlist, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"no library cell {master} for {name}")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell.outputs:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif base in cell.inputs:
                loads[net].append((name, pin))
    for port in netlist.inputs:
        drivers[port] = ("", port)
    return drivers, loads


# SIMULATION
# Every source (a register or macro output, an input port) takes the same
# random bits in both netlists, so a register whose next state or enable
# differs shows it in some bit.
def source_key(driver):
    instance, pin = driver
    return f"{instance}/{pin}" if instance else pin


def evaluation_order(netlist, cells, drivers):
    pending = {}
    waiting = defaultdict(list)
    ready = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential:
            continue
        count = 0
        for pin in cell.inputs:
            driver = drivers.get(pins.get(pin))
            if driver and driver[0] and not cells[netlist.instances[driver[0]][0]].sequential:
                count += 1
                waiting[driver[0]].append(name)
        pending[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in waiting[name]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(order) != len(pending):
        fail("combinational loop")
    return order


def compile_functions(cells, masters):
    functions = {}
    for master in masters:
        cell = cells[master]
        if cell.sequential:
            continue
        for pin, function in cell.outputs.items():
            expression = liberty_expression(function)
            if expression is None:
                fail(f"cannot read the function of {master}/{pin}: {function}")
            arguments = ", ".join(cell.inputs) or "_"
            if expression.strip() in ("0", "1"):
                expression = "-1" if expression.strip() == "1" else "0"
            functions[(master, pin)] = eval(f"lambda {arguments}: {expression}")
    return functions


def simulate(netlist, cells, drivers, order, functions, source_bits, mask):
    values = {}
    for net, driver in drivers.items():
        instance = driver[0]
        if not instance or cells[netlist.instances[instance][0]].sequential:
            values[net] = source_bits(source_key(driver))
    for name in order:
        master, pins = netlist.instances[name]
        cell = cells[master]
        arguments = [values.get(pins.get(pin), 0) for pin in cell.inputs] or [0]
        for pin in cell.outputs:
            if pin in pins:
                values[pins[pin]] = functions[(master, pin)](*arguments) & mask
    return values


def register_enables(netlist, cells, drivers):
    # The enable of a register behind a clock gate: the gate's ENA net.
    enables = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.sequential or "CLK" not in pins or "QN" not in cell.outputs and "Q" not in cell.outputs:
            continue
        driver = drivers.get(pins["CLK"])
        if driver and driver[0]:
            gate_master, gate_pins = netlist.instances[driver[0]]
            if "ENA" in gate_pins:
                enables[name] = gate_pins["ENA"]
    return enables


def sink_points(netlist, cells):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.sequential or "GCLK" in cell.outputs:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell.inputs and base not in ("CLK", "clk", "wclk", "rclk"):
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def compare(old, new, routed, cells, rounds, width, seed):
    netlists = (old, new, routed)
    drivers = [connectivity(netlist, cells)[0] for netlist in netlists]
    masters = {master for netlist in netlists for master, _ in netlist.instances.values()}
    functions = compile_functions(cells, masters)
    orders = [evaluation_order(netlist, cells, driver_map) for netlist, driver_map in zip(netlists, drivers)]
    old_points = sink_points(old, cells)
    new_points = sink_points(new, cells)
    old_enables = register_enables(old, cells, drivers[0])
    new_enables = register_enables(new, cells, drivers[1])
    mask = (1 << width) - 1
    generator = random.Random(seed)
    changed = set()
    signatures = [defaultdict(int), defaultdict(int), defaultdict(int)]
    ones = [defaultdict(int), defaultdict(int), defaultdict(int)]
    for round_index in range(rounds):
        density = [0.5, 0.2, 0.8, 0.05, 0.95][round_index % 5]
        cache = {}

        def source_bits(key):
            if key not in cache:
                bits = 0
                for bit in range(width):
                    if generator.random() < density:
                        bits |= 1 << bit
                cache[key] = bits
            return cache[key]

        values = [simulate(netlist, cells, driver_map, order, functions, source_bits, mask)
                  for netlist, driver_map, order in zip(netlists, drivers, orders)]
        for index in range(3):
            for net, value in values[index].items():
                signatures[index][net] = hash((signatures[index][net], value))
                ones[index][net] += bin(value).count("1")
        old_values, new_values = values[0], values[1]
        for point, net in new_points.items():
            if point not in old_points:
                changed.add(point)
            elif old_values.get(old_points[point]) != new_values.get(net):
                changed.add(point)
        for register, net in new_enables.items():
            old_net = old_enables.get(register)
            if old_net is None or old_values.get(old_net) != new_values.get(net):
                changed.add(f"{register}/enable")
        for register in old_enables:
            if register in new.instances and register not in new_enables:
                changed.add(f"{register}/enable")
    missing = sorted(point for point in old_points if point not in new_points)
    return changed, missing, drivers, signatures, ones


# CONES
# A gate of the new cone whose output behaves, on every simulated bit, as a
# net that the routed database still has is not copied: the cone takes that
# net. A net that is rarely 0 or 1 is always copied, since a few bits cannot
# tell it apart. The sign-off equivalence check then proves the result.
def cone(netlist, cells, drivers, net, reused):
    gates = []
    leaves = set()
    seen = set()
    stack = [net]
    first = True
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        instance = driver[0]
        if not instance or cells[netlist.instances[instance][0]].sequential or (net in reused and not first):
            leaves.add(net)
            first = False
            continue
        first = False
        if instance in seen:
            continue
        seen.add(instance)
        gates.append(instance)
        master, pins = netlist.instances[instance]
        for pin in cells[master].inputs:
            stack.append(pins[pin])
    return gates, leaves


def main():
    parser = argparse.ArgumentParser(description="Registers whose next state differs between two synthesized netlists, and their fan-in cones from the new one")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database that the cones go into")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=20)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-bits", type=int, default=32, help="fewest simulated ones and zeros of a net that is taken from the routed database")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    routed = Netlist(arguments.routed)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the two netlists have different ports")
    changed, missing, drivers, signatures, ones = compare(old, new, routed, cells, arguments.rounds, arguments.width, arguments.seed)
    new_drivers = drivers[1]
    if missing:
        fail(f"points of the old netlist that the new one lacks: {' '.join(missing[:10])}")
    if not changed:
        fail("no register's next state differs")

    # Only register data pins may change: a changed enable, output port or
    # macro input would need more than a register's cone. A register behind
    # a clock gate keeps its gate, whose enable is compared above.
    registers = []
    for point in sorted(changed):
        instance, _, pin = point.rpartition("/")
        master = new.instances.get(instance, (None, None))[0]
        if pin != "D" or master is None or "QN" not in cells[master].outputs:
            fail(f"the change reaches {point}, which is not a register's data pin")
        registers.append(instance)
    added_registers = [register for register in registers if register not in routed.instances]

    # New gates take the names of the new netlist with a prefix, and new
    # nets likewise, so that no name meets one of the routed database.
    # The routed netlist is simulated with the same bits, so a net is taken
    # only where it behaves so in the database that the cone goes into.
    routed_drivers, routed_loads = connectivity(routed, cells)
    width_total = arguments.rounds * arguments.width
    by_signature = {}
    for net, signature in signatures[2].items():
        by_signature.setdefault(signature, net)
    reused = {}
    for net, signature in signatures[1].items():
        count = ones[1][net]
        if min(count, width_total - count) >= arguments.min_bits and signature in by_signature:
            reused[net] = by_signature[signature]

    gates = []
    leaves = set()
    seen = set()
    for register in registers:
        register_gates, register_leaves = cone(new, cells, new_drivers, new.instances[register][1]["D"], reused)
        for gate in register_gates:
            if gate not in seen:
                seen.add(gate)
                gates.append(gate)
        leaves |= register_leaves

    def routed_net(net):
        if net in reused:
            return reused[net]
        driver = new_drivers[net]
        instance, pin = driver
        if not instance:
            loads = routed_loads.get(net, [])
            if len(loads) == 1 and routed.instances[loads[0][0]][0].startswith("BUF"):
                buffer_name = loads[0][0]
                return routed.instances[buffer_name][1]["Y"]
            return net
        if instance in added_registers:
            return f"eco_net_{instance}_{pin}"
        if instance not in routed.instances:
            fail(f"the cone leaf {instance}/{pin} has no instance of that name in the routed netlist")
        routed_master, routed_pins = routed.instances[instance]
        if pin not in routed_pins:
            fail(f"the routed {instance} ({routed_master}) has no pin {pin}")
        return routed_pins[pin]

    def gate_net(net):
        return f"eco_net_{net}"

    inside = {new.instances[gate][1][pin] for gate in gates for pin in cells[new.instances[gate][0]].outputs if pin in new.instances[gate][1]}
    with open(arguments.plan, "w") as plan:
        plan.write("# Generated by scripts/eco_cones.py from the two synthesized netlists; do not edit.\n")
        for register in added_registers:
            plan.write(f"register\t{register}\t{new.instances[register][0]}\teco_net_{register}_QN\n")
        for gate in gates:
            master, pins = new.instances[gate]
            plan.write(f"cell\teco_{gate}\t{master}\n")
            for pin, net in sorted(pins.items()):
                plan.write(f"pin\teco_{gate}\t{pin}\t{gate_net(net) if net in inside else routed_net(net)}\n")
        for register in registers:
            net = new.instances[register][1]["D"]
            plan.write(f"data\t{register}\t{gate_net(net) if net in inside else routed_net(net)}\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers whose next state differs: {len(registers)}\n")
        for register in registers:
            report.write(f"  {register}{' (new)' if register in added_registers else ''}\n")
        report.write(f"gates in their cones: {len(gates)}\n")
        report.write(f"cone inputs: {len(leaves)}\n")
    print(f"eco cones: {len(registers)} registers, {len(added_registers)} new, {len(gates)} gates, {len(leaves)} cone inputs")


if __name__ == "__main__":
    main()
