#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MACRO_MEMORIES = {"fakeram_256x128": (256, "mem", "rd_out"), "fakeregfile_128x64": (128, "mem", "rdata_out")}


def fail(message):
    print(f"netlist tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# MODELS
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", body):
                    if word and word not in ("wire", "reg", "logic", "signed") and not word.startswith("`"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


# NETLIST
def skip_space(text, position):
    while position < len(text) and text[position].isspace():
        position += 1
    return position


def read_name(text, position):
    position = skip_space(text, position)
    if text[position] == "\\":
        end = position
        while not text[end].isspace():
            end += 1
        return text[position:end + 1], end + 1
    match = re.compile(r"[A-Za-z_][\w$]*").match(text, position)
    return match.group(0), match.end()


def split_connection(body):
    body = body.strip()
    if body.startswith("{") and body.endswith("}"):
        body = body[1:-1]
    pieces = []
    for piece in re.findall(r"\\\S+\s|[^,\s]+", body):
        pieces.append(piece.strip() + (" " if piece.startswith("\\") else ""))
    return pieces


def read_instances(text, cells):
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    instances = []
    position = start + 2
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(?=[\\A-Za-z_])")
    while position < end:
        match = statement.match(text, position)
        if not match:
            if not text[position:end].strip():
                break
            position = text.index(";", position) + 1
            continue
        master = match.group(1)
        if master in ("wire", "input", "output", "inout", "assign"):
            position = text.index(";", match.end()) + 1
            continue
        if master not in cells:
            fail(f"no model holds cell {master}")
        name, position = read_name(text, match.end())
        position = text.index("(", position) + 1
        pins = {}
        while True:
            position = skip_space(text, position)
            if text[position] == ")":
                position = text.index(";", position) + 1
                break
            if text[position] == ",":
                position += 1
                continue
            pin = re.compile(r"\.(\w+)\s*\(").match(text, position)
            position = pin.end()
            depth = 1
            body_start = position
            while depth:
                character = text[position]
                if character == "\\":
                    while not text[position].isspace():
                        position += 1
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                position += 1
            pins[pin.group(1)] = split_connection(text[body_start:position - 1])
        instances.append((master, plain_name(name.strip()), pins))
    return instances


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def net_reference(net):
    return net if net.startswith("\\") or re.fullmatch(r"[\w$]+(\[\d+\])?", net) else reference(net)


# LAYOUT
# Cells that the flow connected one by one, such as the scan flops, list their
# supply pin under NETS, the others under SPECIALNETS, so both are read.
def region_members(def_path, supply):
    text = read_text(def_path)
    members = set()
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(r"^" + section_name + r"\b(.*?)^END " + section_name, text, re.S | re.M)
        if not section:
            fail(f"{def_path} has no {section_name} section")
        entry = re.search(r"^\s*-\s+" + re.escape(supply) + r"\s(.*?)(?=^\s*-\s|\Z)", section.group(1), re.S | re.M)
        if not entry:
            continue
        connections = entry.group(1).split(" + ")[0]
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            members.add(instance.replace("\\", ""))
    if not members:
        fail(f"{def_path} connects no instance to {supply}")
    return members


# REGION INCLUDE
def write_region(arguments):
    cells = model_outputs(arguments.models)
    instances = read_instances(read_text(arguments.netlist), cells)
    members = region_members(arguments.def_file, arguments.supply)
    sequential = {master for master in cells if re.match(r"(SDF|DFF|DHL|DLL)", master)}

    # NETS AND SIDES
    drivers = {}
    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith(("1'b", "1'h")) or not net:
                    continue
                if pin in cells[master]:
                    drivers[net] = name
                else:
                    loads[net].append((name, master, pin))

    region = {name for _master, name, _pins in instances if name in members}
    if not region:
        fail("no netlist instance is supplied by the region")
    region_flops = sorted(name for master, name, _pins in instances if name in region and master in sequential)
    always_on_flops = sorted((name, min(cells[master])) for master, name, _pins in instances
                             if name not in region and master in sequential)
    region_macros = sorted((name, master) for master, name, _pins in instances if name in region and "_ASAP7_" not in master)
    for name, master in region_macros:
        if master not in MACRO_MEMORIES:
            fail(f"no memory array is known for the region macro {name} ({master})")
    clamp_enables = sorted({pins["B"][0] for master, name, pins in instances
                            if name.startswith("u_clamp.") and master.startswith("AND2") and pins.get("B")})
    if not clamp_enables:
        fail("no clamp cell found")
    forced = sorted(net for net, driver in drivers.items() if driver in region)
    leaving = [net for net in forced if any(load not in region for load, _master, _pin in loads[net])]
    unclamped = [net for net in leaving
                 if any(load not in region and not load.startswith("u_clamp.") for load, _master, _pin in loads[net])]

    # TABLES
    with open(arguments.output, "w") as out:
        out.write(f"localparam int REGION_FLOPS = {len(region_flops)};\n")
        out.write(f"localparam int REGION_NETS = {len(forced)};\n")
        out.write(f"localparam int REGION_OUTPUT_NETS = {len(leaving)};\n")
        out.write(f"localparam int UNCLAMPED_NETS = {len(unclamped)};\n")
        out.write(f"localparam int ALWAYS_ON_FLOPS = {len(always_on_flops)};\n\n")

        out.write("string always_on_names [ALWAYS_ON_FLOPS] = '{\n")
        out.write(",\n".join(f'  "{name}"' for name, _output in always_on_flops))
        out.write("\n};\n\n")

        out.write("function automatic void sample_always_on(ref bit unknown [ALWAYS_ON_FLOPS]);\n")
        for index, (name, output) in enumerate(always_on_flops):
            out.write(f"  unknown[{index}] = $isunknown(dut.{reference(name)}.{output});\n")
        out.write("endfunction\n\n")

        # The kit's flop model turns its state unknown on any change of its
        # timing-check notifier, which is the only way to reach that state
        # from outside. Forcing the output alone would bring the old value
        # back at the release.
        out.write("task automatic region_power_off();\n")
        for name in region_flops:
            out.write(f"  dut.{reference(name)}.notifier = dut.{reference(name)}.notifier === 1'b0;\n")
        for name, master in region_macros:
            words, memory, read_port = MACRO_MEMORIES[master]
            out.write(f"  for (int word = 0; word < {words}; word++) dut.{reference(name)}.{memory}[word] = 'x;\n")
            out.write(f"  dut.{reference(name)}.{read_port} = 'x;\n")
        for net in forced:
            out.write(f"  force dut.{net_reference(net)} = 1'bx;\n")
        out.write("endtask\n\n")

        out.write("task automatic open_clamps();\n")
        for net in clamp_enables:
            out.write(f"  force dut.{net_reference(net)} = 1'b1;\n")
        out.write("endtask\n\n")

        out.write("task automatic region_power_on();\n")
        for net in forced:
            out.write(f"  release dut.{net_reference(net)};\n")
        out.write("endtask\n")

    print(f"region: {len(region)} instances on {arguments.supply}, {len(region_flops)} flops, {len(region_macros)} macros, "
          f"{len(forced)} nets driven, {len(leaving)} leave it, {len(unclamped)} of them reach always-on cells other than clamps")
    for net in unclamped[:5]:
        outside = [f"{load}.{pin}" for load, _master, pin in loads[net] if load not in region]
        print(f"region: net {net.strip()} from {drivers[net]} reaches {' '.join(outside)}")
    print(f"always-on: {len(always_on_flops)} flops")


# BROKEN CHAIN
def write_broken_chain(arguments):
    text = read_text(arguments.netlist)
    rows = [line.rstrip("\n").split("\t") for line in read_text(arguments.chains).splitlines()[1:]]
    picked = [row for row in rows if int(row[0]) == arguments.chain and int(row[1]) == arguments.position]
    if not picked:
        fail(f"chain {arguments.chain} has no position {arguments.position}")
    name = picked[0][2].replace("\\", "")
    pattern = re.compile(r"(\s" + re.escape(reference(name)) + r"\s*\([^;]*?\.SI\()([^)]*?)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        fail(f"found {count} scan inputs of {name}")
    with open(arguments.output, "w") as out:
        out.write(broken)
    print(f"broken chain: SI of {name} (chain {arguments.chain}, position {arguments.position}) tied to 0")


# STUCK MEMORY INPUT
# One bit of a macro's bus input is tied to a constant, as a stuck-at fault on
# the write data that the memory test must find.
def write_stuck_input(arguments):
    text = read_text(arguments.netlist)
    start = re.compile(r"\s" + re.escape(reference(arguments.instance)) + r"\s*\(").search(text)
    if not start:
        fail(f"no instance {arguments.instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    pin = re.compile(r"(\." + re.escape(arguments.pin) + r"\s*\(\s*\{)(.*?)(\}\s*\))", re.S).search(statement)
    if not pin:
        fail(f"{arguments.instance} has no bus connection on {arguments.pin}")
    bits = split_connection("{" + pin.group(2) + "}")
    if not 0 <= arguments.bit < len(bits):
        fail(f"{arguments.pin} of {arguments.instance} has {len(bits)} bits, not bit {arguments.bit}")
    bits[len(bits) - 1 - arguments.bit] = f"1'b{arguments.value}"
    connection = ",\n    ".join(bit.strip() + (" " if bit.startswith("\\") else "") for bit in bits)
    patched = statement[:pin.start(2)] + connection + statement[pin.end(2):]
    with open(arguments.output, "w") as out:
        out.write(text[:start.start()] + patched + text[end:])
    print(f"stuck input: {arguments.instance}/{arguments.pin}[{arguments.bit}] tied to {arguments.value}")


# CLOCK GATE EDITS
def instance_statement(text, name):
    start = re.compile(r"\b\w+\s+" + re.escape(reference(name)) + r"\s*\(").search(text)
    if not start:
        fail(f"no instance {name}")
    return start.start(), text.index(";", start.end()) + 1


def pin_connection(statement, name, pin):
    match = re.compile(r"(\." + pin + r"\s*\()([^()]*?)(\))", re.S).search(statement)
    if not match:
        fail(f"{name} has no connection on {pin}")
    return match


def read_connectivity(text, cells):
    instances = read_instances(text, cells)
    drivers = {}
    loads = defaultdict(list)
    for master, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                if pin in cells[master]:
                    drivers[net.strip()] = (name, master, pins)
                else:
                    loads[net.strip()].append((name, master, pin, pins))
    return instances, drivers, loads


def is_buffer_or_inverter(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


# The test enable must reach the scan-enable port through buffers and an even
# number of inverters, as the stitch left it.
def enable_source(net, drivers):
    inversions = 0
    for _step in range(32):
        if net == "scan_en":
            return inversions % 2 == 0
        if net not in drivers:
            return False
        _name, master, pins = drivers[net]
        if not is_buffer_or_inverter(master) or "A" not in pins:
            return False
        inversions += master.startswith(("INV", "CKINV"))
        net = pins["A"][0].strip()
    return False


# Registers behind a clock gate, through the buffers of the clock tree and
# any gate that it clocks in turn.
def gated_registers(gate_pins, loads, cells):
    registers = set()
    nets = [gate_pins["GCLK"][0].strip()]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, master, pin, pins in loads[net]:
            if master.startswith("ICG") and pin == "CLK":
                nets.append(pins["GCLK"][0].strip())
            elif is_buffer_or_inverter(master):
                nets.extend(connected[0].strip() for output, connected in pins.items() if output in cells[master])
            else:
                registers.add(name)
    return registers


def write_tied_gate(arguments):
    cells = model_outputs(arguments.models)
    text = read_text(arguments.netlist)
    instances, drivers, loads = read_connectivity(text, cells)
    gate = [(master, pins) for master, name, pins in instances if name == arguments.instance]
    if not gate or not gate[0][0].startswith("ICG"):
        fail(f"{arguments.instance} is no clock gate")
    _master, gate_pins = gate[0]
    if not enable_source(gate_pins["SE"][0].strip(), drivers):
        fail(f"the test enable of {arguments.instance} does not come from scan_en")

    rows = [line.split("\t") for line in read_text(arguments.chains).splitlines()[1:] if line.strip()]
    chain_of = {row[2].replace("\\", ""): int(row[0]) for row in rows}
    registers = gated_registers(gate_pins, loads, cells)
    chains = sorted({chain_of[name] for name in registers if name in chain_of})
    if not chains:
        fail(f"none of the {len(registers)} registers behind {arguments.instance} is on a chain")

    start, end = instance_statement(text, arguments.instance)
    statement = text[start:end]
    pin = pin_connection(statement, arguments.instance, "SE")
    statement = statement[:pin.start(2)] + "1'b0" + statement[pin.end(2):]
    with open(arguments.output, "w") as out:
        out.write(text[:start] + statement + text[end:])
    with open(arguments.chain_list, "w") as out:
        out.write("".join(f"{chain}\n" for chain in chains))
    on_chains = sum(1 for name in registers if name in chain_of)
    print(f"tied gate: SE of {arguments.instance} tied to 0, {len(registers)} registers behind it, "
          f"{on_chains} of them on chains {' '.join(str(chain) for chain in chains)}")


# The inverter goes between the enable net and the gate, and its output net is
# declared after the port list so that it is known before its first use.
def write_inverted_enable(arguments):
    text = read_text(arguments.netlist)
    start, end = instance_statement(text, arguments.instance)
    statement = text[start:end]
    if not statement.startswith("ICG"):
        fail(f"{arguments.instance} is no clock gate")
    pin = pin_connection(statement, arguments.instance, "ENA")
    enable = pin.group(2).strip()
    enable = enable + " " if enable.startswith("\\") else enable
    inverted = "inverted_gate_enable"
    if re.search(r"\b" + inverted + r"\b", text):
        fail(f"{arguments.netlist} already has a net {inverted}")
    statement = statement[:pin.start(2)] + inverted + statement[pin.end(2):]
    header_end = text.index(");", text.index("module ")) + 2
    footer = text.rfind("endmodule")
    inverter = reference(arguments.instance + "_enable_inverter")
    patched = (text[:header_end] + f"\n wire {inverted};" + text[header_end:start] + statement + text[end:footer]
               + f" {arguments.inverter} {inverter} (.A({enable}),\n    .Y({inverted}));\n" + text[footer:])
    with open(arguments.output, "w") as out:
        out.write(patched)
    print(f"inverted enable: ENA of {arguments.instance} takes {enable.strip()} through {arguments.inverter}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    region = commands.add_parser("region")
    region.add_argument("--netlist", required=True)
    region.add_argument("--def", dest="def_file", required=True)
    region.add_argument("--supply", default="VDD_DIR")
    region.add_argument("--output", required=True)
    region.add_argument("models", nargs="+")
    broken = commands.add_parser("break-chain")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--output", required=True)
    stuck = commands.add_parser("stuck-input")
    stuck.add_argument("--netlist", required=True)
    stuck.add_argument("--instance", required=True)
    stuck.add_argument("--pin", required=True)
    stuck.add_argument("--bit", type=int, required=True)
    stuck.add_argument("--value", choices=("0", "1"), default="0")
    stuck.add_argument("--output", required=True)
    tied = commands.add_parser("tie-gate-test-enable")
    tied.add_argument("--netlist", required=True)
    tied.add_argument("--chains", required=True)
    tied.add_argument("--instance", required=True)
    tied.add_argument("--output", required=True)
    tied.add_argument("--chain-list", required=True)
    tied.add_argument("models", nargs="+")
    inverted = commands.add_parser("invert-gate-enable")
    inverted.add_argument("--netlist", required=True)
    inverted.add_argument("--instance", required=True)
    inverted.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    inverted.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "region":
        write_region(arguments)
    elif arguments.command == "stuck-input":
        write_stuck_input(arguments)
    elif arguments.command == "tie-gate-test-enable":
        write_tied_gate(arguments)
    elif arguments.command == "invert-gate-enable":
        write_inverted_enable(arguments)
    else:
        write_broken_chain(arguments)


if __name__ == "__main__":
    main()
