"""Metal patches that clear the deck's M4 and M5 spacing markers in the
router's wiring.

The router follows the technology LEF, which does not state four spacing
rules of the flow's KLayout deck for the kit: M5.S.5 (two M5 shapes on
adjacent tracks must run side by side for 44 nm or not at all), M4.S.2
(40 nm between M4 ends along a track) and M4.S.3/M4.S.4 (40 nm between M4
ends on adjacent tracks). The routed layout breaks them where a wire or a
via pad ends a few nanometres past its neighbour's end.

This script reads the GDS streamed from the filled layout and the layer
shapes of every net (written by the fill stage), evaluates the deck's
width and spacing lines of M4 and M5 as the deck states them, and for each
marker of those rules looks for one piece of metal that lengthens the end
of a signal wire along its own track, on the track's width, so that:

* the marker clears;
* no other marker of the layer's width and spacing lines, nor of the
  technology's corner spacing (40 nm between convex corners that face each
  other diagonally), appears within 300 nm;
* the piece touches no shape of another net.

The shortest such piece wins, on either end of either shape of the marker.
A marker that no piece clears is listed in the report and left; the deck
checks judge the result. Pieces are taken one after another, each against
the layout with the earlier ones in it.

A marker of M4 that no piece clears, next to a supply's stacked-via pad
of two cuts, is then cleared by trimming that pad: the cut nearest the
marker is left out of each via of the stack at that spot, and their M4
pads end at the kept cut with the via's own enclosure there, and keep
their length (and the technology's minimum area) by reaching as far past
the other end. The supply keeps the other cut. A trim is taken under the same conditions as a piece (the
marker clears, no other marker within 300 nm); it only removes metal, so
it cannot touch another net. Where a power-grid strap runs close beside
the pin edge of a macro, or beside a signal via, a two-cut pad ends 36 nm
from the signal metal, which no lengthened wire end can mend.

Output: one line a piece (net, layer, box in nanometres) and one line a
trim (net, "trim", the via's origin in nanometres, the side whose cut goes,
the via's name), applied to the database by the final stage, one line a
net to route again where a marker is left (net, "reroute", layer, the
marker's box); and a report
of the markers before and after by rule.
"""
import argparse
import collections
import concurrent.futures
import pathlib
import sys
import time

import klayout.db as db

# The GDS unit is a quarter nanometre; the database's is a nanometre.
GDS_UNIT_UM = 0.00025
Q = 4

# Layer, GDS layer number, wire direction, and the rules a patch clears.
# M4.S.5 is a rule that the flow's stock design breaks as well: a patch must
# not add to it, but it is not a target.
LAYERS = {
    "M5": (50, "vertical", ("S.1", "S.2", "S.3", "S.4", "S.5")),
    "M4": (40, "horizontal", ("S.1", "S.2", "S.3", "S.4")),
}
PIN_DATATYPE = 251

# Cut layers (GDS numbers) next to a routing layer, whose vias' pads a trim
# may shorten: V3 and V4 about M4.
TRIM_CUTS = {"M4": (35, 45)}
VIA_CELL_PREFIX = "VIA_"

# Extensions tried, in nanometres, shortest first.
EXTENSIONS = list(range(1, 49)) + list(range(52, 204, 4))

NEIGHBOURHOOD = 600  # nm of layout read around a candidate
JUDGED = 300         # nm around a candidate within which no marker may appear
REACH = 48           # nm: the longest reach of the targets (M4.S.3's growth)


def nm(value):
    return value * Q


def rules(region, vertical):
    """The deck's width and spacing lines of one routing layer, as edges,
    plus the technology's corner spacing ('C')."""
    projection = db.Region.Projection
    along = 90 if vertical else 0    # edges that run with the wires
    across = 0 if vertical else 90   # wire ends
    found = [
        ("W.1", region.width_check(nm(24), False, projection).edges().with_angle(along, False)),
        ("W.5", region.width_check(nm(44), False, projection).edges().with_angle(across, False)),
        ("S.1", region.space_check(nm(24), False, projection).edges().with_angle(along, False)),
    ]
    s2 = region.space_check(nm(40), False, projection).edges().with_angle(across, False)
    found.append(("S.2", s2))
    grown = region.sized(0, nm(48), 2)
    s3 = grown.space_check(nm(40), False, projection).edges().with_angle(across, False)
    s4 = grown.notch_check(nm(40), False, projection).edges().with_angle(across, False)
    found.append(("S.3", (s3 - s2) & region))
    found.append(("S.4", (s4 - s2) & region))
    found.append(("S.5", region.space_check(nm(25), False, projection).edges()
                  .with_angle(along, False).with_length(0, nm(44), False)))
    # The technology's end-of-line keep-out, as the router's check was seen
    # to apply it: 48 nm between two ends on one track.
    found.append(("K", region.space_check(nm(48), False, projection).edges().with_angle(across, False)))
    # The router measures the corner spacing as the larger of the two
    # offsets, not as the diagonal: it marked corners 24 by 35 nm apart.
    corner = db.Edges()
    for pair in region.space_check(nm(40), False, db.Region.Square).each():
        a, b = pair.first.bbox(), pair.second.bbox()
        if min(a.right, b.right) - max(a.left, b.left) <= 0 and min(a.top, b.top) - max(a.bottom, b.bottom) <= 0:
            corner.insert(pair.first)
            corner.insert(pair.second)
    found.append(("C", corner))
    return found


def key_of(rule, edge):
    a, b = (edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)
    return (rule,) + min(a, b) + max(a, b)


def markers_in(found, box):
    return {key_of(rule, edge) for rule, edges in found for edge in edges.each() if edge.bbox().touches(box)}


def holds(found, key):
    """Whether a set of markers still holds the target marker or a part of it."""
    rule, x0, y0, x1, y1 = key
    for other in found:
        if other[0] != rule:
            continue
        _, a0, b0, a1, b1 = other
        if x0 == x1 == a0 == a1 and min(y1, b1) >= max(y0, b0):
            return True
        if y0 == y1 == b0 == b1 and min(x1, a1) >= max(x0, a0):
            return True
    return False


class Grid:
    """Boxes and their items in bins of 4 um."""

    def __init__(self):
        self.size = nm(4000)
        self.bins = collections.defaultdict(list)

    def add(self, box, item):
        for i in range(box.left // self.size, box.right // self.size + 1):
            for j in range(box.bottom // self.size, box.top // self.size + 1):
                self.bins[(i, j)].append(item)

    def query(self, box):
        seen = set()
        for i in range(box.left // self.size, box.right // self.size + 1):
            for j in range(box.bottom // self.size, box.top // self.size + 1):
                for item in self.bins.get((i, j), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def read_shapes(path, layer, kinds=("wire", "patch", "via")):
    """Nets' boxes of the given kinds on one layer, in GDS units: signal
    nets' by default, supply nets' via pads with kinds=("svia",)."""
    nets = collections.defaultdict(list)
    lines = 0
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"FAIL drc_patch: {path} line {number} is not understood: {text!r}")
        lines += 1
        net, kind, name = fields[:3]
        if name != layer or kind not in kinds:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[3:])
        nets[net].append(db.Box(nm(x0), nm(y0), nm(x1), nm(y1)))
    if not lines:
        raise SystemExit(f"FAIL drc_patch: {path} holds no shape")
    return nets


def via_stack(layout, top, gds_layer, cut_layers, box):
    """The vias placed in the top cell whose pad on the routing layer
    overlaps the box and that have two cuts or more next to it: (name,
    origin, pad, cuts), in GDS units."""
    pad_index = layout.find_layer(gds_layer, 0)
    cut_indexes = [index for index in (layout.find_layer(number, 0) for number in cut_layers) if index is not None]
    found = []
    for inst in top.each_overlapping_inst(box):
        cell = inst.cell
        if not cell.name.startswith(VIA_CELL_PREFIX) or inst.is_regular_array() or pad_index is None:
            continue
        trans = inst.trans
        pads = [shape.bbox().transformed(trans) for shape in cell.shapes(pad_index).each()]
        cuts = [shape.bbox().transformed(trans) for index in cut_indexes for shape in cell.shapes(index).each()]
        if len(pads) != 1 or len(cuts) < 2 or not pads[0].overlaps(box):
            continue
        found.append((cell.name[len(VIA_CELL_PREFIX):], trans.disp, pads[0], cuts))
    return found


def trimmed_pad(pad, cuts, side):
    """The pad without the cuts on one side of its centre: it ends at the
    kept cuts with the enclosure that it had on that side, and keeps its
    length (and so the technology's minimum area) by reaching as far past
    its other end. None if every cut or none lies on that side."""
    centre = pad.center()
    if side in ("east", "west"):
        gone = [cut for cut in cuts if (cut.center().x > centre.x) == (side == "east")]
    else:
        gone = [cut for cut in cuts if (cut.center().y > centre.y) == (side == "north")]
    kept = [cut for cut in cuts if cut not in gone]
    if not gone or not kept:
        return None
    if side == "east":
        cut = pad.right - (max(c.right for c in kept) + pad.right - max(c.right for c in cuts))
        return db.Box(pad.left - cut, pad.bottom, pad.right - cut, pad.top)
    if side == "west":
        cut = (min(c.left for c in kept) - (min(c.left for c in cuts) - pad.left)) - pad.left
        return db.Box(pad.left + cut, pad.bottom, pad.right + cut, pad.top)
    if side == "north":
        cut = pad.top - (max(c.top for c in kept) + pad.top - max(c.top for c in cuts))
        return db.Box(pad.left, pad.bottom - cut, pad.right, pad.top - cut)
    cut = (min(c.bottom for c in kept) - (min(c.bottom for c in cuts) - pad.bottom)) - pad.bottom
    return db.Box(pad.left, pad.bottom + cut, pad.right, pad.top + cut)


def box_key(box):
    return (box.left, box.bottom, box.right, box.top)


def patch_layer(gds, shapes, layer, near=None):
    started = time.time()
    gds_layer, direction, targets = LAYERS[layer]
    vertical = direction == "vertical"
    layout = db.Layout()
    layout.read(str(gds))
    if abs(layout.dbu - GDS_UNIT_UM) > 1e-12:
        raise SystemExit(f"FAIL drc_patch: {gds} has a unit of {layout.dbu} um, not {GDS_UNIT_UM}")
    top = layout.top_cell()
    region = db.Region()
    for datatype in (0, PIN_DATATYPE):
        index = layout.find_layer(gds_layer, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    if region.is_empty():
        raise SystemExit(f"FAIL drc_patch: {gds} holds no {layer}")
    nets = read_shapes(shapes, layer)

    before = collections.Counter()
    queue = []
    for rule, edges in rules(region, vertical):
        for edge in edges.each():
            before[rule] += 1
            if rule in targets and (near is None or any(box.touches(edge.bbox()) for box in near)):
                queue.append((rule, edge))

    polygons = Grid()
    for polygon in region.each():
        polygons.add(polygon.bbox(), polygon)
    boxes = Grid()
    for net, net_boxes in nets.items():
        for box in net_boxes:
            boxes.add(box, (net, box))

    patches, left = [], []

    def local(box, net=None):
        near = db.Region(list(polygons.query(box)))
        near.merge()
        if net is None:
            return near
        own = db.Region([b for n, b in boxes.query(box) if n == net])
        own.merge()
        return near, own

    for rule, edge in queue:
        key = key_of(rule, edge)
        spot = edge.bbox()
        if not holds(markers_in(rules(local(spot.enlarged(nm(NEIGHBOURHOOD), nm(NEIGHBOURHOOD))), vertical),
                                spot.enlarged(Q, Q)), key):
            continue  # cleared by an earlier patch
        owners = set()
        for net, box in boxes.query(spot.enlarged(Q, Q)):
            if spot.width() == 0 and spot.left in (box.left, box.right) and min(box.top, spot.top) > max(box.bottom, spot.bottom):
                owners.add(net)
            if spot.height() == 0 and spot.bottom in (box.bottom, box.top) and min(box.right, spot.right) > max(box.left, spot.left):
                owners.add(net)
        on_edge = bool(owners)
        if not owners:
            # The edge is a supply's or a pin's: the signal wires within the
            # rule's reach (48 nm) are the ones that can move.
            for net, box in boxes.query(spot.enlarged(nm(REACH), nm(REACH))):
                if box.enlarged(nm(REACH), nm(REACH)).touches(spot):
                    owners.add(net)
        if not owners:
            left.append((rule, spot, "no signal wire lies within reach of the edge"))
            continue
        best = None
        for net in sorted(owners):
            own_near = db.Region([b for n, b in boxes.query(spot.enlarged(nm(2000), nm(2000))) if n == net])
            own_near.merge()
            if on_edge:
                pieces = [p.bbox() for p in own_near.each()
                          if p.bbox().enlarged(1, 1).contains(edge.p1) or p.bbox().enlarged(1, 1).contains(edge.p2)][:1]
            else:
                pieces = [p.bbox() for p in own_near.each() if p.bbox().enlarged(nm(REACH), nm(REACH)).touches(spot)]
            for piece, end in [(piece, end) for piece in pieces for end in ("low", "high")]:
                for extension in EXTENSIONS:
                    length = nm(extension)
                    if vertical:
                        patch = (db.Box(piece.left, piece.top, piece.right, piece.top + length) if end == "high"
                                 else db.Box(piece.left, piece.bottom - length, piece.right, piece.bottom))
                    else:
                        patch = (db.Box(piece.right, piece.bottom, piece.right + length, piece.top) if end == "high"
                                 else db.Box(piece.left - length, piece.bottom, piece.left, piece.top))
                    # On the width of the own shape that the end belongs to.
                    at_end = [p.bbox() for p in own_near.each() if p.bbox().touches(patch)]
                    if not at_end:
                        break
                    if vertical:
                        patch = db.Box(at_end[0].left, patch.bottom, at_end[0].right, patch.top)
                    else:
                        patch = db.Box(patch.left, at_end[0].bottom, patch.right, at_end[0].top)
                    # The layout about the piece and the marker, which the
                    # piece may lie some way from.
                    reach = (patch + spot).enlarged(nm(NEIGHBOURHOOD), nm(NEIGHBOURHOOD))
                    near, own = local(reach, net)
                    others = near - own.sized(Q)
                    if not (db.Region(patch).sized(Q) & others).is_empty():
                        break  # it would touch another net; a longer piece too
                    judged = (patch + spot).enlarged(nm(JUDGED), nm(JUDGED))
                    found_before = markers_in(rules(near, vertical), judged)
                    grown = near + db.Region(patch)
                    grown.merge()
                    found_after = markers_in(rules(grown, vertical), judged)
                    if holds(found_after, key) or not found_after <= found_before:
                        continue
                    if best is None or extension < best[0]:
                        best = (extension, net, patch)
                    break
        if best is None:
            left.append((rule, spot, "no piece clears it without another marker or a short"))
            continue
        _, net, patch = best
        patches.append((net, layer, patch))
        polygons.add(patch, db.Polygon(patch))
        boxes.add(patch, (net, patch))

    after_region = region.dup()
    for _, _, patch in patches:
        after_region.insert(patch)
    after_region.merge()

    # Supply via pads that no lengthened wire end can clear: trims.
    patch_grid = Grid()
    for _, _, patch in patches:
        patch_grid.add(patch, patch)
    trims = []
    removed, added = set(), []
    indexes = [index for index in (layout.find_layer(gds_layer, datatype) for datatype in (0, PIN_DATATYPE))
               if index is not None]

    def local_now(box, without=(), extra=()):
        """The layer about the box from the GDS, with the patches, the trims
        so far, the pads in 'without' left out and the boxes in 'extra'."""
        gone = removed | set(without)
        near = db.Region()
        for index in indexes:
            shapes_in = top.begin_shapes_rec_touching(index, box)
            while not shapes_in.at_end():
                shape = shapes_in.shape()
                polygon = shape.polygon
                if polygon is not None:
                    polygon = polygon.transformed(shapes_in.trans())
                    if not (box_key(polygon.bbox()) in gone and shape.cell.name.startswith(VIA_CELL_PREFIX)):
                        near.insert(polygon)
                shapes_in.next()
        for patch in patch_grid.query(box):
            if patch.touches(box):
                near.insert(patch)
        for pad in added + list(extra):
            if pad.touches(box):
                near.insert(pad)
        near.merge()
        return near

    if layer in TRIM_CUTS:
        supply_net = {}
        supply = Grid()
        for net, net_boxes in read_shapes(shapes, layer, ("svia",)).items():
            for box in net_boxes:
                supply_net[box_key(box)] = net
                supply.add(box, (net, box))
        remaining = [(rule, edge) for rule, edges in rules(after_region, vertical) if rule in targets
                     for edge in edges.each()]
        for rule, edge in remaining:
            key = key_of(rule, edge)
            spot = edge.bbox()
            around = spot.enlarged(nm(NEIGHBOURHOOD), nm(NEIGHBOURHOOD))
            if not holds(markers_in(rules(local_now(around), vertical), spot.enlarged(Q, Q)), key):
                continue  # cleared by an earlier trim
            best = None
            for net, pad in sorted(supply.query(spot.enlarged(nm(REACH), nm(REACH))),
                                   key=lambda item: (item[0], box_key(item[1]))):
                if not pad.enlarged(nm(REACH), nm(REACH)).touches(spot) or box_key(pad) in removed:
                    continue
                if vertical:
                    side = "north" if spot.center().y > pad.center().y else "south"
                else:
                    side = "east" if spot.center().x > pad.center().x else "west"
                stack = [via for via in via_stack(layout, top, gds_layer, TRIM_CUTS[layer], pad)
                         if supply_net.get(box_key(via[2])) == net and box_key(via[2]) not in removed]
                new = [(name, origin, old, trimmed_pad(old, cuts, side)) for name, origin, old, cuts in stack]
                if not new or any(pad_after is None for *_, pad_after in new):
                    continue
                olds = [box_key(old) for _, _, old, _ in new]
                area = spot
                for _, _, old, _ in new:
                    area = area + old
                reach = area.enlarged(nm(NEIGHBOURHOOD), nm(NEIGHBOURHOOD))
                judged = area.enlarged(nm(JUDGED), nm(JUDGED))
                found_before = markers_in(rules(local_now(reach), vertical), judged)
                found_after = markers_in(rules(local_now(reach, olds, [p for *_, p in new]), vertical), judged)
                if holds(found_after, key) or not found_after <= found_before:
                    continue
                best = (net, side, new)
                break
            if best is None:
                continue
            net, side, new = best
            for name, origin, old, pad_after in new:
                if origin.x % Q or origin.y % Q:
                    raise SystemExit(f"FAIL drc_patch: via {name} of {net} lies off the nanometre grid at {origin}")
                trims.append((net, name, origin.x // Q, origin.y // Q, side, old, pad_after))
                removed.add(box_key(old))
                added.append(pad_after)

    if trims:
        after_region -= db.Region([old for *_, old, _ in trims])
        for *_, old, _ in trims:
            after_region.insert(local_now(old))
        after_region.merge()
    after = collections.Counter()
    for rule, edges in rules(after_region, vertical):
        after[rule] += edges.count()
    # The markers of the target rules still in the layout.
    left_keys = {key_of(rule, db.Edge(spot.left, spot.bottom, spot.right, spot.top)): reason
                 for rule, spot, reason in left}
    left = []
    for rule, edges in rules(after_region, vertical):
        if rule not in targets:
            continue
        for edge in edges.each():
            reason = left_keys.get(key_of(rule, edge), "no piece nor trim clears it without another marker")
            left.append((rule, edge.bbox(), reason))
    # A marker that neither a piece nor a trim clears is left to the router:
    # one signal net of those whose shapes make it is routed again away
    # from the spot. Clock nets are taken last, then the net with the
    # fewest shapes.
    reroutes = []
    spots = []
    for rule, spot, reason in left:
        owners = {net for net, box in boxes.query(spot.enlarged(Q, Q)) if box.enlarged(Q, Q).touches(spot)}
        if not owners:
            continue
        for entry in spots:
            if entry[0].enlarged(nm(REACH), nm(REACH)).touches(spot):
                entry[0] = entry[0] + spot
                entry[1] |= owners
                break
        else:
            spots.append([spot, set(owners)])
    for spot, owners in spots:
        net = min(owners, key=lambda name: (name.startswith("clknet"), len(nets.get(name, ())), name))
        reroutes.append((net, spot))
    return {
        "layer": layer,
        "patches": patches,
        "trims": trims,
        "reroutes": reroutes,
        "left": left,
        "before": before,
        "after": after,
        "seconds": time.time() - started,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--shapes", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--layers", default="M5,M4")
    parser.add_argument("--near", type=pathlib.Path,
                        help="an earlier patch list: only markers within 2 um of its rerouted spots are patched")
    arguments = parser.parse_args()
    near = None
    if arguments.near is not None:
        if not arguments.near.is_file():
            raise SystemExit(f"FAIL drc_patch: no file {arguments.near}")
        near = []
        for line in arguments.near.read_text().splitlines():
            fields = line.split("\t")
            if line.startswith("#") or len(fields) != 7 or fields[1] != "reroute":
                continue
            x0, y0, x1, y1 = (int(value) * Q for value in fields[3:])
            near.append(db.Box(x0, y0, x1, y1).enlarged(nm(2000), nm(2000)))
    for path in (arguments.gds, arguments.shapes):
        if not path.is_file():
            raise SystemExit(f"FAIL drc_patch: no file {path}")
    layers = arguments.layers.split(",")
    for layer in layers:
        if layer not in LAYERS:
            raise SystemExit(f"FAIL drc_patch: no rules for layer {layer}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=len(layers)) as pool:
        results = list(pool.map(patch_layer, [arguments.gds] * len(layers), [arguments.shapes] * len(layers), layers,
                                [near] * len(layers)))

    lines = [f"# generated by the final stage of make (scripts/drc_patch.py) from {arguments.gds.name}",
             "# pieces: net\tlayer\tx0_nm\ty0_nm\tx1_nm\ty1_nm",
             "# trims:  net\ttrim\tvia_x_nm\tvia_y_nm\tside_whose_cut_goes\tvia",
             "# reroutes: net\treroute\tlayer\tx0_nm\ty0_nm\tx1_nm\ty1_nm"]
    report = ["Deck patches: markers of the deck's width and spacing lines, of the",
              "technology's corner spacing (C) and of its end-of-line keep-out (K),",
              "before and after the patches",
              "", f"{'layer':6} {'rule':5} {'before':>7} {'after':>7}"]
    for result in results:
        for net, layer, box in result["patches"]:
            lines.append(f"{net}\t{layer}\t{box.left // Q}\t{box.bottom // Q}\t{box.right // Q}\t{box.top // Q}")
        for net, name, x, y, side, _, _ in result["trims"]:
            lines.append(f"{net}\ttrim\t{x}\t{y}\t{side}\t{name}")
        for net, spot in result["reroutes"]:
            lines.append(f"{net}\treroute\t{result['layer']}\t{spot.left // Q}\t{spot.bottom // Q}\t"
                         f"{spot.right // Q}\t{spot.top // Q}")
        for rule in sorted(set(result["before"]) | set(result["after"])):
            report.append(f"{result['layer']:6} {rule:5} {result['before'][rule]:7d} {result['after'][rule]:7d}")
    report.append("")
    for result in results:
        report.append(f"{result['layer']}: {len(result['patches'])} patches, {len(result['trims'])} supply via pads "
                      f"trimmed, {len(result['left'])} marker edges left, {result['seconds']:.0f} s")
        for net, name, x, y, side, old, new in result["trims"]:
            before, after = old.to_dtype(GDS_UNIT_UM), new.to_dtype(GDS_UNIT_UM)
            report.append(f"  trim {net} {name} at ({x / 1000:.3f},{y / 1000:.3f}): {side} cut left out, pad "
                          f"({before.left:.3f},{before.bottom:.3f};{before.right:.3f},{before.top:.3f}) to "
                          f"({after.left:.3f},{after.bottom:.3f};{after.right:.3f},{after.top:.3f})")
        for net, spot in result["reroutes"]:
            box = spot.to_dtype(GDS_UNIT_UM)
            report.append(f"  reroute {net} away from ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})")
        for rule, spot, reason in result["left"]:
            box = spot.to_dtype(GDS_UNIT_UM)
            report.append(f"  {result['layer']}.{rule} at ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f}): {reason}")
    arguments.out.write_text("\n".join(lines) + "\n")
    arguments.report.write_text("\n".join(report) + "\n")
    total = sum(len(result["patches"]) for result in results)
    trimmed = sum(len(result["trims"]) for result in results)
    print(f"drc_patch: {total} patches, {trimmed} via pads trimmed; " + "; ".join(
        f"{r['layer']} markers of the target rules {sum(r['before'][x] for x in LAYERS[r['layer']][2])} before, "
        f"{sum(r['after'][x] for x in LAYERS[r['layer']][2])} after" for r in results))


if __name__ == "__main__":
    sys.exit(main())
