# ==============================================================================
# eco_assemble.py : routed ECO nets into the placed database
# ==============================================================================
# Run by openroad -python. An incremental DEF read updates only pins and
# components, so the spliced DEF is read whole into a new database. Every
# other net must keep the wires that it had in the placed database, and every
# instance its place, so each is compared, shape for shape.
import os
import sys

import odb

placed_db = os.environ["VCAT_ECO_PLACED"]
spliced_def = os.environ["VCAT_ECO_SPLICED"]
net_list = os.environ["VCAT_ECO_NETS"]
out_db = os.environ["VCAT_ECO_DB"]
lefs = os.environ["VCAT_ECO_LEFS"].split()

reference = odb.dbDatabase.create()
odb.read_db(reference, placed_db)
placed = reference.getChip().getBlock()

spliced = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(spliced, lef)
odb.read_def(spliced.getTech(), spliced_def)
block = spliced.getChip().getBlock()

with open(net_list) as handle:
    eco_nets = {line.strip() for line in handle if line.strip()}


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            layer = shape.getTechLayer()
            via = shape.getTechVia() if shape.isVia() else None
            shapes.append((layer.getName() if layer else "", via.getName() if via else "",
                           box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


before = {net.getName(): wire_shapes(net) for net in placed.getNets()
          if net.getName() not in eco_nets and not net.isSpecial()}
places = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
          for inst in placed.getInsts()}

unrouted = [name for name in sorted(eco_nets)
            if block.findNet(name) is not None and block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
changed = [name for name, shapes in before.items()
           if block.findNet(name) is None or wire_shapes(block.findNet(name)) != shapes]
moved = [name for name, place in places.items()
         if block.findInst(name) is None
         or (block.findInst(name).getMaster().getName(), block.findInst(name).getLocation(),
             block.findInst(name).getOrient()) != place]
extra = block.getInsts().size() if hasattr(block.getInsts(), "size") else len(list(block.getInsts()))
print(f"eco_assemble: {len(eco_nets) - len(unrouted)} of {len(eco_nets)} ECO nets have wires, "
      f"{len(changed)} other nets changed, {len(moved)} instances moved, {extra} instances in all "
      f"against {len(places)}")
if moved or extra != len(places):
    print(f"ECO-ASSEMBLE FAIL instances differ from the placed database: {' '.join(moved[:10])}")
    sys.exit(1)
if unrouted:
    print(f"ECO-ASSEMBLE FAIL ECO nets without wires: {' '.join(unrouted[:10])}")
    sys.exit(1)
if changed:
    print(f"ECO-ASSEMBLE FAIL wires changed on nets outside the ECO: {' '.join(changed[:10])}")
    sys.exit(1)

odb.write_db(spliced, out_db)
print(f"eco_assemble: database written to {out_db}")
