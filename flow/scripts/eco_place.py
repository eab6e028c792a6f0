# ==============================================================================
# eco_place.py : placement and route set of the ECO's new cells
# ==============================================================================
# Shared by the netlist edit and the antenna rounds, both run by
# openroad -python on a routed database. New cells go where fillers were, with
# every other cell locked; the nets whose pins changed, and the signal nets
# whose Metal1 or Metal2 wires cross a new cell, lose their wires for the
# scratch route.
import os
from collections import defaultdict

import odb


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def low_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getBottomLayer().getName() in ("Metal1", "Metal2")
    return shape.getTechLayer().getName() in ("Metal1", "Metal2")


def low_shapes(net):
    """Boxes of a net's Metal1 and Metal2 wires and of vias from them."""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if low_layer(path_shape.shape):
                box = path_shape.shape.getBox()
                yield box.xMin(), box.yMin(), box.xMax(), box.yMax()


class Bins:
    """Boxes sorted into columns of 20 um, for overlap queries."""

    def __init__(self, block, boxes):
        self.grid = 20 * block.getDbUnitsPerMicron()
        self.columns = defaultdict(list)
        for box in boxes:
            for column in range(box[0] // self.grid, box[2] // self.grid + 1):
                self.columns[column].append(box)

    def overlaps(self, box):
        for column in range(box[0] // self.grid, box[2] // self.grid + 1):
            for x1, y1, x2, y2 in self.columns.get(column, ()):
                if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
                    return True
        return False


def place(design, block, new_cells, placed, filler_prefix):
    """Put each new cell at its spot in placed, legalized with all else locked.

    Fillers within 8 um and one row of a spot give way and are placed again
    afterwards. A filler under a clock net's Metal1 or Metal2 wire stays, since
    clock nets keep their wires and such a wire would block the new cell's
    pins. A cell that the legalizer moved over 20 um goes back to its spot
    with fillers cleared over 24 um and two rows, then 48 um and three rows
    (run 34's first edit moved three pulse taps about 300 um). Returns the
    largest move from the spot, in um.
    """
    unit = block.getDbUnitsPerMicron()
    row_height = block.getRows()[0].getSite().getHeight()
    clock_bins = Bins(block, (box for net in block.getNets()
                              if net.getSigType() == "CLOCK" and net.getWire() is not None
                              for box in low_shapes(net)))

    def clear(spots, margin_x, rows):
        fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_fill_")]
        removed, kept = set(), set()
        for x, y in spots:
            for filler in fillers:
                box = filler.getBBox()
                if box.xMax() >= x - margin_x and box.xMin() <= x + margin_x and \
                        box.yMax() >= y - rows * row_height and box.yMin() <= y + rows * row_height:
                    if clock_bins.overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                        kept.add(filler.getName())
                    else:
                        removed.add(filler.getName())
        for name in removed:
            odb.dbInst.destroy(block.findInst(name))
        print(f"eco_place: {len(removed)} fillers removed within {margin_x // unit} um and {rows} rows "
              f"of {len(spots)} spots, {len(kept)} kept under clock wires")

    def put(cells):
        for inst in cells:
            x, y = placed[inst.getName()]
            inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
            inst.setPlacementStatus("PLACED")

    def move(inst):
        x, y = placed[inst.getName()]
        cx, cy = centre(inst)
        return abs(cx - x) + abs(cy - y)

    clear(list(placed.values()), 8 * unit, 1)
    new_names = {inst.getName() for inst in new_cells}
    status_before = {}
    for inst in block.getInsts():
        if inst.getName() in new_names:
            continue
        status_before[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
    put(new_cells)
    design.evalTclString("detailed_placement")
    for margin, rows in ((24, 2), (48, 3)):
        far = [inst for inst in new_cells if move(inst) > 20 * unit]
        if not far:
            break
        print(f"eco_place: {len(far)} cells moved over 20 um, placed again: "
              f"{' '.join(inst.getName() for inst in far[:10])}")
        clear([placed[inst.getName()] for inst in far], margin * unit, rows)
        put(far)
        design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    fill_cells = os.environ.get("FILL_CELLS", "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8")
    design.evalTclString(f"filler_placement -prefix {filler_prefix} {{{fill_cells}}}")
    for name, status in status_before.items():
        inst = block.findInst(name)
        if inst is not None:
            inst.setPlacementStatus(status)
    connect_supplies(block)
    return max(move(inst) for inst in new_cells) / unit


def connect_supplies(block):
    """Tie every unconnected supply pin to VDD or VSS.

    A database read from DEF carries no global connection rules, so new
    cells and fillers are tied here as the platform's rules tie them.
    """
    supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    if None in supplies.values():
        raise SystemExit("ECO-PLACE FAIL no VDD or VSS net")
    tied = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies and iterm.getNet() is None:
                iterm.connect(supplies[kind])
                tied += 1
    print(f"eco_place: {tied} supply pins tied")


def route_set(block, new_cells, names, out_dir):
    """Destroy the wires of the nets to route and write their list.

    names are the nets whose pins changed. A new cell sits where a filler
    was, often under another net's Metal2 wire, which then blocks the way
    into its pins (the first scratch route of the top ended at 300 shorts on
    Metal2), so the signal nets whose Metal1 or Metal2 shapes cross a new
    cell, or pass within 0.6 um of its sides, are routed again too. Clock
    nets keep their wires, and are only counted.
    """
    route_nets = {name for name in names
                  if block.findNet(name) is not None
                  and block.findNet(name).getSigType() not in ("POWER", "GROUND")}
    halo = block.getDbUnitsPerMicron() * 6 // 10
    cell_bins = Bins(block, ((inst.getBBox().xMin() - halo, inst.getBBox().yMin(),
                              inst.getBBox().xMax() + halo, inst.getBBox().yMax()) for inst in new_cells))
    crossing_signal = []
    crossing_clock = []
    for net in block.getNets():
        if net.getName() in route_nets or net.isSpecial() or net.getWire() is None:
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(cell_bins.overlaps(box) for box in low_shapes(net)):
            if net.getSigType() == "CLOCK":
                crossing_clock.append(net.getName())
            else:
                crossing_signal.append(net.getName())
    route_nets |= set(crossing_signal)
    route_nets = sorted(route_nets)
    print(f"eco_place: {len(crossing_signal)} signal nets cross a new cell on Metal1 or Metal2 and are "
          f"routed again, {len(crossing_clock)} clock nets cross one and keep their wires")
    for name in route_nets:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    with open(os.path.join(out_dir, "eco_nets.txt"), "w") as handle:
        handle.write("\n".join(route_nets) + "\n")
    with open(os.path.join(out_dir, "clock_nets.txt"), "w") as handle:
        handle.write("\n".join(net.getName() for net in block.getNets() if net.getSigType() == "CLOCK") + "\n")
    clock_nets = [name for name in route_nets if block.findNet(name).getSigType() == "CLOCK"]
    print(f"eco_place: {len(route_nets)} nets to route, clock nets among them: {' '.join(clock_nets) or 'none'}")
    return route_nets


def write(design, block, out_dir, stem):
    odb.write_db(block.getDataBase(), os.path.join(out_dir, f"{stem}.odb"))
    design.evalTclString(f"write_def {os.path.join(out_dir, stem + '.def')}")
