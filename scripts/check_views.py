#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tomllib

SUPPLIES = {"VDD": "POWER", "VDD_DIR": "POWER", "VSS": "GROUND"}

# BOUNDS
# A model must never promise more than the routed block. Its tables are
# written to 0.01 ps, which is all the optimism that an arc may show
# against flat timing. Read at zero port slew and the constraints' load, an
# arc equals the flat figure of its worst path but for the interpolation in
# load between table points 3 to 9 fF apart, which came to under 0.9 ps on
# this block, so an arc may be 2 ps pessimistic. A port that the block was
# closed to by a bound ignoring clock latency has two figures, the bound's
# and the path's against its clock, and its arc must lie within 2 ps of one
# of them. Arcs more than 10 ps over either figure are listed.
ROUNDING_PS = 0.01
BOUND_PS = 2.0
LISTED_PS = 10.0

# Flat figure and the Liberty arc that stands for it: timing type, whether
# the group carries an sdf_cond (the model's early times), and the table
# for a rising and a falling port.
ARCS = {
    "setup": ("setup_rising", False, "rise_constraint", "fall_constraint"),
    "hold": ("hold_rising", False, "rise_constraint", "fall_constraint"),
    "late": ("rising_edge", False, "cell_rise", "cell_fall"),
    "early": ("rising_edge", True, "cell_rise", "cell_fall"),
    "insertion_max": ("max_clock_tree_path", False, "cell_rise", "cell_fall"),
    "insertion_min": ("min_clock_tree_path", False, "cell_rise", "cell_fall"),
}

# Setup, hold, clock-to-output and the latest insertion are pessimistic
# when higher, the earliest clock-to-output and insertion when lower.
EARLY_KINDS = {"early", "insertion_min"}

failures = []


def fail(check, message):
    failures.append(f"FAIL {check}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL inputs: cannot read {path} ({error.strerror})")
        sys.exit(1)


# DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        print(f"FAIL def: no units, die area or pin section in {path}")
        sys.exit(1)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or not direction or not layer or not place:
            print(f"FAIL def: unparsed pin {entry.splitlines()[0]}")
            sys.exit(1)
        if entry.count("+ PORT") > 1 or entry.count("+ LAYER") > 1:
            print(f"FAIL def: pin {name.group(1)} has more than one shape, which this check does not read")
            sys.exit(1)
        if place.group(3) != "N":
            print(f"FAIL def: pin {name.group(1)} is placed {place.group(3)}, which this check does not read")
            sys.exit(1)
        px, py = int(place.group(1)), int(place.group(2))
        lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
        rect = ((px + lx0) / scale, (py + ly0) / scale, (px + lx1) / scale, (py + ly1) / scale)
        pins[name.group(1)] = {"direction": direction.group(1), "shapes": [(layer.group(1), rect)]}
    layers = set()
    for routing in re.finditer(r"^(?:SPECIALNETS|NETS) \d+ ;\n(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)\b", routing.group(1)))
    for shape in pins.values():
        layers.update(layer for layer, _ in shape["shapes"])
    return (x0, y0, x1, y1), pins, layers


# LEF
def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        print(f"FAIL lef: no macro in {path}")
        sys.exit(1)
    body = macro.group(2)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        print("FAIL lef: the macro has no SIZE")
        sys.exit(1)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        ports = []
        for port in re.finditer(r"^    PORT\n(.*?)^    END\n", pin_body, re.M | re.S):
            shapes = []
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer and len(words) == 6:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                else:
                    print(f"FAIL lef: unparsed line in pin {name}: {line.strip()}")
                    sys.exit(1)
            ports.append(shapes)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "ports": ports,
            "shapes": [shape for port in ports for shape in port],
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def side(rect, die):
    x0, y0, x1, y1 = rect
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 1e-3 else "inside"


def check_lef(lef_path, def_path, bumps_path, sources_path):
    die, def_pins, used_layers = read_def(def_path)
    size, lef_pins, blocked = read_lef(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        fail("lef", f"size {size[0]} by {size[1]} um, the DEF's die is {width:.3f} by {height:.3f}")

    # SIGNAL PINS
    signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - signals):
        fail("lef", f"pin {name} of the DEF is missing")
    for name in sorted(signals - set(def_pins)):
        fail("lef", f"pin {name} is not in the DEF")
    moved = 0
    for name in sorted(signals & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            fail("lef", f"pin {name} is {lef_pin['direction']}, the DEF has {def_pin['direction']}")
        if len(lef_pin["shapes"]) != 1:
            fail("lef", f"pin {name} has {len(lef_pin['shapes'])} shapes, the DEF one")
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = lef_pin["shapes"][0], def_pin["shapes"][0]
        lef_side, def_side = side(lef_rect, die), side(def_rect, die)
        if lef_side != def_side:
            fail("lef", f"pin {name} on the {lef_side} side, the DEF has it on the {def_side} side")
        elif lef_layer != def_layer:
            fail("lef", f"pin {name} on {lef_layer}, the DEF has it on {def_layer}")
        elif max(abs(a - b) for a, b in zip(lef_rect, def_rect)) > 1e-3:
            fail("lef", f"pin {name} at {lef_rect}, the DEF has it at {def_rect}")
        else:
            continue
        moved += 1

    # SUPPLY PINS
    sources = tomllib.loads(read_text(sources_path)).get("power", {}).get("sources", {})
    pads = {}
    for line in read_text(bumps_path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            print(f"FAIL bumps: unparsed line {line}")
            sys.exit(1)
        pads[fields[0]] = pads.get(fields[0], 0) + 1
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        if pin is None:
            fail("lef", f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            fail("lef", f"supply pin {net} has USE {pin['use']}, not {use}")
        if len(pin["ports"]) != pads.get(net, 0):
            fail("lef", f"supply pin {net} has {len(pin['ports'])} ports for {pads.get(net, 0)} bumps")
        points = sources.get(net, [])
        if not points:
            fail("lef", f"the floorplan gives {net} no feed point")
        for layer, x, y in points:
            if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for shape_layer, rect in pin["shapes"]):
                fail("lef", f"no {layer} shape of supply pin {net} at the feed point {x} {y}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers <= {"M8", "M9"}:
            fail("lef", f"supply pin {net} has shapes on {', '.join(sorted(layers - {'M8', 'M9'}))}")

    # OBSTRUCTIONS
    missing = sorted(used_layers - blocked, key=lambda name: int(name[1:]))
    if missing:
        fail("lef", f"no obstruction on {', '.join(missing)}, which the layout uses")
    if not failures:
        print(f"pass lef: {size[0]} by {size[1]} um, {len(signals)} signal pins on their DEF sides and layers, "
              f"supply pins at {sum(pads.values())} bumps, obstructions on {len(blocked)} layers")


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        yield string[1:-1] if string else punctuation or word


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def statement():
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if stream[position] == ";":
                position += 1
            return name, value, None
        if stream[position] != "(":
            raise ValueError(f"unexpected {stream[position]!r} after {name}")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while stream[position] != "}":
                child_name, value, child = statement()
                if child is not None:
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(child_name, value)
            position += 1
            return name, None, group
        if position < len(stream) and stream[position] == ";":
            position += 1
        return name, args, None

    _, _, library = statement()
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, templates, conditions):
    template = templates.get(table.args[0] if table.args else "scalar")
    values = table.attributes.get("values")
    if values is None:
        raise ValueError("table without values")
    if isinstance(values, list):
        rows = [numbers(row) for row in values]
    else:
        rows = [numbers(values)]
    if template is None:
        return rows[0][0]
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    axes = []
    for n, variable in enumerate(variables, start=1):
        if variable is None:
            continue
        index = table.attributes.get(f"index_{n}") or template.attributes.get(f"index_{n}")
        axes.append((variable, numbers(index[0] if isinstance(index, list) else index)))
    if len(axes) == 1:
        variable, axis = axes[0]
        flat = [value for row in rows for value in row]
        return interpolate(axis, flat, conditions[variable])
    (first, first_axis), (second, second_axis) = axes
    column = [interpolate(second_axis, row, conditions[second]) for row in rows]
    return interpolate(first_axis, column, conditions[first])


def model_arcs(path, load):
    library = parse_liberty(read_text(path))
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0, "total_output_net_capacitance": load}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    name = library.args[0] if library.args else ""
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin in pins:
        # The load axis is the whole net's capacitance and begins at the
        # port's own, which the top counts into the net beside its load.
        own = float(pin.attributes.get("capacitance", 0.0))
        conditions["total_output_net_capacitance"] = own + load
        for timing in pin.find("timing"):
            group_type = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", pin.args[0])
            early = "sdf_cond" in timing.attributes
            for kind, (timing_type, sdf_cond, rise, fall) in ARCS.items():
                if group_type != timing_type or early != sdf_cond:
                    continue
                for edge, table_name in (("rise", rise), ("fall", fall)):
                    tables = timing.find(table_name)
                    if tables:
                        arcs[(pin.args[0], related, kind, edge)] = evaluate(tables[0], templates, conditions)
    return name, arcs


def read_flat(path):
    header = None
    figures = {}
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            header = dict(zip(line.split()[1::2], line.split()[2::2]))
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ARCS or fields[3] not in ("rise", "fall"):
            print(f"FAIL flat: unparsed line in {path}: {line}")
            sys.exit(1)
        try:
            figures[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            print(f"FAIL flat: unparsed figure in {path}: {line}")
            sys.exit(1)
    if not header or not {"mode", "corner", "load_ff", "exceptions"} <= set(header):
        print(f"FAIL flat: {path} has no header line")
        sys.exit(1)
    if header["exceptions"] not in ("closed", "raw"):
        print(f"FAIL flat: {path} has exceptions {header['exceptions']}, not closed or raw")
        sys.exit(1)
    if not figures:
        print(f"FAIL flat: {path} holds no figure")
        sys.exit(1)
    return header, figures


def read_model(mode, corner, path, load):
    try:
        name, arcs = model_arcs(path, load)
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL model {mode} {corner}: cannot read {path} ({error})")
        sys.exit(1)
    if name != f"dia_{mode}_{corner}":
        fail(f"model {mode} {corner}", f"{path} holds library {name}")
    return arcs


def pessimism(kind, model, figure):
    return figure - model if kind in EARLY_KINDS else model - figure


def describe(key):
    port, clock, kind, edge = key
    return f"{kind} of {port} ({edge}) against {clock}"


def judge(arcs, closed, raw):
    """Each arc of the model against the flat figures of the block as closed
    and of its paths without the exceptions. Returns the failures, the
    arcs to move (key, figure), the listed arcs and the worst figures."""
    problems, moves, listed = [], [], []
    worst = {}
    left_out = 0
    for key in sorted(set(arcs) | set(closed) | set(raw)):
        kind = key[2]
        model, bound, path = arcs.get(key), closed.get(key), raw.get(key)
        if model is None:
            if bound is None:
                left_out += 1
            else:
                problems.append(f"no {describe(key)}, flat {bound:.2f} ps")
            continue
        if bound is None and path is None:
            problems.append(f"{describe(key)} has no flat path")
            continue
        figure = bound if bound is not None else path
        over = pessimism(kind, model, figure)
        if over < -ROUNDING_PS:
            moves.append((key, figure))
            problems.append(f"{describe(key)} is {model:.2f} ps, flat {figure:.2f} ps, "
                            f"{-over:.2f} ps optimistic")
            continue
        nearest = min(pessimism(kind, model, value) for value in (bound, path) if value is not None)
        if nearest > BOUND_PS:
            problems.append(f"{describe(key)} is {model:.2f} ps, flat {figure:.2f} ps, "
                            f"{nearest:.2f} ps pessimistic, over {BOUND_PS:.1f}")
        farthest = max(pessimism(kind, model, value) for value in (bound, path) if value is not None)
        if bound is None:
            listed.append((key, farthest, f"model {model:.2f} ps, path {path:.2f} ps, "
                           f"no {kind} check in the block as closed"))
        elif farthest > LISTED_PS:
            listed.append((key, farthest, f"model {model:.2f} ps, bound {bound:.2f} ps, "
                           f"path {path:.2f} ps" if path is not None else f"model {model:.2f} ps, "
                           f"bound {bound:.2f} ps, no path without the exceptions"))
        least, most = worst.get(kind, ((over, key), (over, key)))
        worst[kind] = (min(least, (over, key)), max(most, (over, key)))
    return problems, moves, listed, worst, left_out


def check_model(mode, corner, path, flat_paths):
    check = f"model {mode} {corner}"
    header, closed = read_flat(flat_paths["closed"])
    raw_header, raw = read_flat(flat_paths["raw"])
    if header["load_ff"] != raw_header["load_ff"]:
        print(f"FAIL flat: {flat_paths['closed']} and {flat_paths['raw']} differ in load")
        sys.exit(1)
    arcs = read_model(mode, corner, path, float(header["load_ff"]))
    problems, _, listed, worst, left_out = judge(arcs, closed, raw)
    for problem in problems:
        fail(check, problem)
    compared = sum(1 for key in arcs if key in closed or key in raw)
    print(f"{check}: {compared} arcs compared, {left_out} flat checks that the model and the block "
          f"as closed both leave out")
    for kind, ((least, least_key), (most, most_key)) in sorted(worst.items()):
        print(f"{check}: {kind} from {least:+.2f} ps ({least_key[0]} {least_key[3]}) "
              f"to {most:+.2f} ps ({most_key[0]} {most_key[3]}) over flat")
    for key, over, note in listed:
        print(f"{check}: listed {describe(key)}, {over:.1f} ps over, {note}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--flat", nargs="*", default=[], help="flat timing, closed and raw")
    parser.add_argument("--model", action="append", default=[], help="MODE:CORNER:FILE")
    args = parser.parse_args()

    flats = {}
    for path in args.flat:
        header, _ = read_flat(path)
        flats.setdefault((header["mode"], header["corner"]), {})[header["exceptions"]] = path
    for item in args.model:
        if item.count(":") < 2:
            print(f"FAIL inputs: model {item} is not MODE:CORNER:FILE")
            sys.exit(1)
        read_text(item.split(":", 2)[2])
    read_text(args.lef)
    if not args.model:
        print("FAIL inputs: no model given")
        sys.exit(1)

    check_lef(args.lef, args.def_file, args.bumps, args.sources)
    for item in args.model:
        mode, corner, path = item.split(":", 2)
        flat_paths = flats.get((mode, corner), {})
        if set(flat_paths) != {"closed", "raw"}:
            print(f"FAIL model {mode} {corner}: no closed and raw flat timing to compare it with")
            sys.exit(1)
        arcs = check_model(mode, corner, path, flat_paths)
        clocks = sorted({clock for _, clock, kind, _ in arcs if kind == "insertion_max"})
        insertion = ", ".join(f"{clock} {arcs[(clock, clock, 'insertion_min', 'rise')]:.1f} to "
                              f"{arcs[(clock, clock, 'insertion_max', 'rise')]:.1f} ps"
                              for clock in clocks if (clock, clock, "insertion_min", "rise") in arcs)
        if not insertion:
            fail(f"model {mode} {corner}", "no clock insertion delay")
        else:
            print(f"model {mode} {corner}: insertion {insertion}")

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"pass views: the LEF and {len(args.model)} models agree with the layout; no arc is more "
          f"than {ROUNDING_PS} ps optimistic or more than {BOUND_PS:.0f} ps pessimistic against flat timing")


if __name__ == "__main__":
    main()
