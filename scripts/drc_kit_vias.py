#!/usr/bin/env python3
"""Draw each default via of the kit's technology LEF on minimum-width wires
of its two metals, as the router places it, into a GDS for the DRC deck."""

import argparse
import re
import sys

import klayout.db as db

WIRE_UM = 4.0
PITCH_UM = 6.0


def fail(message):
    print(f"FAIL kit vias: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def deck_layers(deck):
    """The deck's own layer numbers, by LEF name (m1, v1 and so on)."""
    layers = {}
    for name, layer, datatype in re.findall(r"^(\w+) = input\((\d+), (\d+)\)", read_text(deck), re.M):
        layers[name.upper()] = (int(layer), int(datatype))
    return layers


def lef_layers(text):
    metals = {}
    for name, body in re.findall(r"^LAYER (M\d)\n(.*?)^END \1", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if not direction or not width:
            fail(f"layer {name} has no direction or width")
        metals[name] = (direction.group(1), float(width.group(1)))
    return metals


def lef_vias(text):
    vias = {}
    for name, body in re.findall(r"^VIA (VIA\d\d) Default\n(.*?)^END \1", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words:
                fail(f"unparsed line in {name}: {line.strip()}")
        vias[name] = shapes
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--deck", required=True, help="the DRC deck, for its layer numbers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = read_text(arguments.lef)
    layers = deck_layers(arguments.deck)
    metals = lef_layers(text)
    vias = lef_vias(text)
    if not vias:
        fail(f"no default via in {arguments.lef}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kit_vias")
    for index, (name, shapes) in enumerate(sorted(vias.items())):
        x = index * PITCH_UM
        used = sorted({layer for layer, _ in shapes})
        for layer in used:
            if layer not in layers:
                fail(f"{name} uses {layer}, which the deck does not read")
        for layer, (left, bottom, right, top_edge) in shapes:
            target = layout.layer(*layers[layer])
            top.shapes(target).insert(db.DBox(x + left, bottom, x + right, top_edge))

        # WIRES
        # Each metal runs at its minimum width in its preferred direction
        # through the via, 4 um long, clear of the width rules that the
        # kit ties to short wires.
        for layer in used:
            if layer not in metals:
                continue
            direction, width = metals[layer]
            target = layout.layer(*layers[layer])
            if direction == "HORIZONTAL":
                wire = db.DBox(x - WIRE_UM / 2, -width / 2, x + WIRE_UM / 2, width / 2)
            else:
                wire = db.DBox(x - width / 2, -WIRE_UM / 2, x + width / 2, WIRE_UM / 2)
            top.shapes(target).insert(wire)
    layout.write(arguments.out)
    print(f"kit vias: {len(vias)} default vias ({', '.join(sorted(vias))}) written to {arguments.out}")


if __name__ == "__main__":
    main()
