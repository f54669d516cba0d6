import os
import sys

import odb

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"

failures = []


def check(passed, message):
    print(("ok    " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def side(box, width, height):
    x0, y0, x1, y1 = box
    edges = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
    touching = [name for name, touches in edges.items() if touches]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# the union of the boxes holds the area, tested on the grid of their edges
def covered(boxes, area):
    x0, y0, x1, y1 = area
    xs = sorted({x0, x1} | {x for box in boxes for x in (box[0], box[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for box in boxes for y in (box[1], box[3]) if y0 < y < y1})
    return all(any(box[0] <= xa and box[1] <= ya and box[2] >= xb and box[3] >= yb for box in boxes)
               for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:]))


results = os.environ.get("RESULTS_DIR", "build/flow/results/asap7/ilf/base")
handoff = os.environ.get("ILF_HANDOFF", "build/handoff")
lef = os.path.join(handoff, "ilf.lef")

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "6_final.odb"))
block = db.getChip().getBlock()
odb.read_lef(db, lef)
master = db.findMaster(block.getName())
if master is None:
    print(f"FAIL  {lef} holds no macro {block.getName()}")
    sys.exit(1)

# outline
die = block.getDieArea()
width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
dbu = block.getDbUnitsPerMicron()
check(master.getType() == "BLOCK", f"class {master.getType()}")
check((master.getWidth(), master.getHeight()) == (width, height),
      f"size {master.getWidth() / dbu} x {master.getHeight() / dbu} um against the die's {width / dbu} x {height / dbu} um")


def shapes(pins):
    return sorted((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                   box.xMax() - die.xMin(), box.yMax() - die.yMin()) for pin in pins for box in pin)


# pins
terms = {term.getName(): term for term in block.getBTerms()}
ports = {term.getName(): term for term in master.getMTerms()}
check(set(ports) == set(terms), f"{len(ports)} pins against {len(terms)} ports"
      + "".join(f", {name} missing" for name in sorted(set(terms) - set(ports)))
      + "".join(f", {name} extra" for name in sorted(set(ports) - set(terms))))

wrong = []
for name in sorted(set(ports) & set(terms)):
    term, port = terms[name], ports[name]
    if (port.getIoType(), port.getSigType()) != (term.getIoType(), term.getSigType()):
        wrong.append(f"{name} is {port.getIoType()} {port.getSigType()}, the port {term.getIoType()} {term.getSigType()}")
        continue
    drawn = shapes([pin.getGeometry() for pin in port.getMPins()])
    placed = shapes([pin.getBoxes() for pin in term.getBPins()])
    if term.getSigType() in ("POWER", "GROUND"):
        if drawn != placed or {layer for layer, *_ in drawn} != {SUPPLY_LAYER}:
            wrong.append(f"{name}: {len(drawn)} shapes differ from the port's {len(placed)} on {SUPPLY_LAYER}")
        continue
    drawn_sides = {(layer, side(box, width, height)) for layer, *box in drawn}
    placed_sides = {(layer, side(box, width, height)) for layer, *box in placed}
    if drawn_sides != placed_sides or len(drawn_sides) != 1:
        wrong.append(f"{name} on {sorted(drawn_sides)}, the port on {sorted(placed_sides)}")
check(not wrong, f"pins: direction, use, layer and side match the database ({len(wrong)} differ)")
for line in wrong[:10]:
    print(f"      {line}")

supplies = [name for name, term in terms.items() if term.getSigType() in ("POWER", "GROUND")]
pads = sum(len(list(terms[name].getBPins())) for name in supplies)
check(len(supplies) == 2 and pads > 0, f"supply pins {', '.join(sorted(supplies))} with {pads} pads on {SUPPLY_LAYER}")

# keep-out
keepouts = [(obstruction.getBBox().getTechLayer().getName(), obstruction.getBBox()) for obstruction in block.getObstructions()]
keepouts = [(layer, (box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin()))
            for layer, box in keepouts if layer in KEEPOUT_LAYERS]
areas = {area for _, area in keepouts}
check(len(areas) == 1 and {layer for layer, _ in keepouts} == set(KEEPOUT_LAYERS),
      f"keep-out found in the database on {len(keepouts)} layers")
if len(areas) != 1:
    print(f"check_lef: FAIL ({len(failures)} failed) for {lef}")
    sys.exit(1)
area = areas.pop()
kx0, ky0, kx1, ky1 = area
rest = [box for box in [(0, 0, width, ky0), (0, ky1, width, height), (0, ky0, kx0, ky1), (kx1, ky0, width, ky1)]
        if box[2] > box[0] and box[3] > box[1]]
implants = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "IMPLANT"]
open_layers = KEEPOUT_LAYERS + implants

# obstructions over the outline
blocked = {}
for box in master.getObstructions():
    blocked.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
exposed = [layer for layer in KEEPOUT_LAYERS if not all(covered(blocked.get(layer, []), box) for box in rest)]
exposed += [layer for layer in GRID_LAYERS if not covered(blocked.get(layer, []), (0, 0, width, height))]
check(not exposed, f"obstructions cover the outline on {' '.join(GRID_LAYERS)} and the outline less the keep-out on "
      f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}" + (f" (open: {' '.join(exposed)})" if exposed else ""))

# keep-out open below the grid
inside = [f"{layer} obstruction" for layer, boxes in blocked.items() if layer in open_layers
          for box in boxes if overlaps(box, area)]
inside += [f"{name} on {layer}" for name, port in ports.items()
           for layer, *box in shapes([pin.getGeometry() for pin in port.getMPins()])
           if layer in open_layers and overlaps(box, area)]
check(not inside, f"keep-out {' '.join(f'{value / dbu:g}' for value in area)} is open on {KEEPOUT_LAYERS[0]} to "
      f"{KEEPOUT_LAYERS[-1]} and {' '.join(implants)}" + (f" (found: {', '.join(inside[:10])})" if inside else ""))

# The grid passes over the keep-out, so each of its straps there must stay under an obstruction of its layer.
grid = [(box.getTechLayer().getName(), (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                         box.xMax() - die.xMin(), box.yMax() - die.yMin()))
        for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires() for box in swire.getWires()
        if not box.isVia() and box.getTechLayer().getName() in GRID_LAYERS]
grid = [(layer, (max(box[0], kx0), max(box[1], ky0), min(box[2], kx1), min(box[3], ky1)))
        for layer, box in grid if overlaps(box, area)]
bare = [layer for layer, box in grid if not covered(blocked.get(layer, []), box)]
check(grid and not bare, f"{len(grid)} grid shapes on {' '.join(sorted({layer for layer, _ in grid}))} over the keep-out, "
      f"{len(bare)} of them outside the obstructions")

print(f"check_lef: {'FAIL' if failures else 'pass'} ({len(failures)} failed) for {lef}")
sys.exit(1 if failures else 0)
