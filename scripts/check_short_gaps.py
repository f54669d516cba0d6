# Spacing at short edges on M8 and M9, over the whole layout, measured in every direction.
#
# The kit's rules for M8 and M9 tie the spacing to the length of an edge (ASAP7 design rule manual, M8 and M9
# rules): 40 nm where both edges are 80 nm or longer (S.1), 43 nm where one is shorter than 80 nm and the other
# not (S.2), 60 nm where one is 60 to 80 nm long (S.4) and 80 nm where one is 80 to 120 nm long (S.5). The
# flow's KLayout deck measures these only between edges that face each other (projection), so a gap at the
# corner of a short edge is not measured, and the sign-off command runs the deck on a sample of the die's
# windows. This check measures each gap on the Euclidean metric, as the distance between whole merged edges,
# over the whole die, and fails on any gap under its rule.
#
# The rules that the sign-off command does not judge on any block (S.3 and S.6 to S.8, which the platform's
# own grids break) are not measured here.
#
#   python3 scripts/check_short_gaps.py --gds LAYOUT.gds [--report FILE]
#   openroad -python scripts/check_short_gaps.py --odb DATABASE.odb [--report FILE]
#
# A GDS is read on the platform's drawing layers (M8 80/0, M9 90/0), all cells flattened. A database is read as
# the stream draws it there: supply wires and their vias, signal wires, and the masters' shapes of every
# instance on M8 and M9. Block pins are left out, as the stream puts them on the pin datatype: the drawn metal
# of a bump pad has to meet the rules without the pin square over it.
import argparse
import sys

import klayout.db as kdb

LAYERS = {"M8": (80, 0), "M9": (90, 0)}

# (rule, spacing in nm, lengths in nm of the edges that put a gap under the rule). A gap is under a rule where
# it touches an edge of those lengths, either one of the two edges that bound it or an edge that meets one of
# them at a corner: the deck reads the rules so, taking the edge length as the width of the wire. S.1 holds
# for every gap.
RULES = [
    ("S.1", 40, None),
    ("S.2", 43, (1, 80)),
    ("S.4", 60, (60, 80)),
    ("S.5", 80, (80, 120)),
]


def shapes_from_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(kdb.LayerInfo(number, datatype))
        # a copy of the shapes: a region on the layout's iterator would empty once the layout is gone
        regions[name] = kdb.Region()
        if index is not None:
            regions[name].insert(top.begin_shapes_rec(index))
    return regions, top.dbbox(), round(1 / layout.dbu)


def shapes_from_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    regions = {name: kdb.Region() for name in LAYERS}

    def add(layer, x0, y0, x1, y1):
        if layer is not None and layer.getName() in regions:
            regions[layer.getName()].insert(kdb.Box(x0, y0, x1, y1))

    def add_via(via, x, y):
        for box in via.getBoxes():
            add(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    add_via(via, *box.getViaXY())
                else:
                    add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                add(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for inst in block.getInsts():
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        boxes += list(master.getObstructions())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in regions:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            add(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    die = block.getDieArea()
    return regions, kdb.DBox(die.xMin() / per_micron, die.yMin() / per_micron, die.xMax() / per_micron,
                             die.yMax() / per_micron), per_micron


def wire_shapes(wire):
    import odb

    decoder = odb.dbWireShapeItr()
    decoder.begin(wire)
    shape = odb.dbShape()
    while decoder.next(shape):
        if not shape.isVia():
            yield shape


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--odb")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=20, help="gaps listed on the terminal")
    arguments = parser.parse_args()

    regions, die, per_micron = shapes_from_gds(arguments.gds) if arguments.gds else shapes_from_odb(arguments.odb)
    if per_micron % 1000:
        sys.exit(f"FAIL  {per_micron} database units per micron is no whole number per nm")
    per_nm = per_micron // 1000
    lines = []
    failures = 0
    for name, region in regions.items():
        shapes = region.count()
        region.merge()
        if region.is_empty():
            print(f"FAIL  {name}: no shapes read")
            failures += 1
            continue
        for rule, spacing, lengths in RULES:
            markers = region.space_check(spacing * per_nm, False, kdb.Metrics.Euclidian)
            found = list(markers.each())
            if lengths is not None:
                touching = markers.polygons(1).interacting(region.edges().with_length(lengths[0] * per_nm, lengths[1] * per_nm, False))
                centres = {str(polygon.bbox().center()) for polygon in touching.each()}
                found = [pair for pair in found if str(pair.bbox().center()) in centres]
            found.sort(key=lambda pair: (pair.bbox().center().y, pair.bbox().center().x))
            for pair in found:
                centre = pair.bbox().center()
                lines.append(f"{name}.{rule} {centre.x / per_micron:.3f} {centre.y / per_micron:.3f} "
                             f"gap {pair.distance() / per_nm:g} nm\n")
            status = "ok   " if not found else "FAIL "
            places = "; ".join(f"({pair.bbox().center().x / per_micron:.3f}, {pair.bbox().center().y / per_micron:.3f}) "
                               f"{pair.distance() / per_nm:g} nm" for pair in found[: arguments.show])
            print(f"{status} {name}.{rule} under {spacing} nm: {len(found)} edge pairs ({shapes} shapes read)"
                  + (f": {places}" + (" ..." if len(found) > arguments.show else "") if found else ""))
            failures += bool(found)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(f"# short-edge gaps on M8 and M9, die {die.width():.3f} x {die.height():.3f} um\n")
            out.writelines(lines)
    print(f"short gaps: {'FAIL' if failures else 'pass'} ({failures} rules fail)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
