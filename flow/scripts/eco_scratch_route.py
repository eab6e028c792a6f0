# ==============================================================================
# eco_scratch_route.py : route the ECO's nets with every other net held
# ==============================================================================
# Run by openroad -python. Reads the patched DEF in a scratch session, turns
# every routed net except the ECO's into a special net whose wires become
# special wires, routes the ECO's nets alone and writes the result as DEF.
# A routed database read as .odb crashed the router in this mode, so the
# session starts from DEF.
import os
import re
import sys

import odb
from openroad import Design, Tech

lefs = os.environ["VCAT_ECO_LEFS"].split()
patched_def = os.environ["VCAT_ECO_DEF"]
net_list = os.environ["VCAT_ECO_NETS"]
routed_def = os.environ["VCAT_ECO_ROUTED_DEF"]
threads = int(os.environ.get("NUM_CORES", "4"))

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()

with open(net_list) as handle:
    eco_nets = {line.strip() for line in handle if line.strip()}
missing = [name for name in sorted(eco_nets) if block.findNet(name) is None]
if missing:
    print(f"ECO-ROUTE FAIL nets not in the patched DEF: {' '.join(missing[:10])}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Held nets become special wiring
# ------------------------------------------------------------------------------
# A held net that an earlier round named in a violation comes in the list as
# well, with its old wires, which go first.
for name in eco_nets:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

# The router's patches stand in the DEF as RECT on a wire's point, and the
# wire path iterator does not return them, so they are read from the text.
patches = {}
in_nets = False
current = None
patch = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
with open(patched_def) as handle:
    for line in handle:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            current = start.group(1)
        if "RECT" in line:
            found = patch.search(line)
            if found is None:
                print(f"ECO-ROUTE FAIL unparsed patch of {current}: {line.strip()}")
                sys.exit(1)
            layer, x, y, x1, y1, x2, y2 = found.groups()
            x, y = int(x), int(y)
            patches.setdefault(current, []).append(
                (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
print(f"eco_scratch_route: {sum(len(v) for v in patches.values())} patches read from the DEF")

held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in eco_nets or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                via_box = via.getBBox()
                x = box.xMin() - via_box.xMin()
                y = box.yMin() - via_box.yMin()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            held_shapes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), ()):
        odb.dbSBox.create(swire, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held_nets += 1
print(f"eco_scratch_route: {held_nets} nets held as special wiring, {held_shapes} shapes")

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None
            and net.getName() not in eco_nets and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    print(f"ECO-ROUTE FAIL {len(unrouted)} nets outside the ECO have no wires: {' '.join(unrouted[:10])}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Route the ECO's nets
# ------------------------------------------------------------------------------
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString("global_route -verbose")
drc_report = os.environ["VCAT_ECO_DRC_REPORT"]
end_iteration = os.environ.get("VCAT_ECO_DRT_ITER", "64")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
with open(drc_report) as handle:
    violations = sum(1 for line in handle if line.startswith("violation type"))
print(f"eco_scratch_route: {violations} violations after the detailed route")

# ------------------------------------------------------------------------------
# Every ECO net must now have wires
# ------------------------------------------------------------------------------
open_nets = [name for name in sorted(eco_nets)
             if block.findNet(name).getWire() is None
             and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if open_nets:
    print(f"ECO-ROUTE FAIL {len(open_nets)} ECO nets left unrouted: {' '.join(open_nets[:10])}")
    sys.exit(1)

if violations and os.environ.get("VCAT_ECO_ALLOW_VIOLATIONS", "0") != "1":
    print(f"ECO-ROUTE FAIL {violations} violations remain, see {drc_report}")
    sys.exit(1)

odb.write_def(block, routed_def)
print(f"eco_scratch_route: {len(eco_nets)} nets routed, DEF written to {routed_def}")
