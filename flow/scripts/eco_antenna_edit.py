# ==============================================================================
# eco_antenna_edit.py : antenna round on the assembled ECO database
# ==============================================================================
# Run by openroad -python. Rerouted nets can break the antenna rule where the
# original routing did not (trial of run 33: seven rerouted nets, ratio up to
# 360 on Metal3). check_antennas judges the assembled database; each input
# pin that it names gets an antenna diode beside it, placed as the edit's new
# cells are with every other cell locked, and its net is routed again.
# Prints ECO-ANTENNA CLEAN when nothing breaks the rule, and otherwise writes
# the placed database, its DEF and the nets to route into the round's folder.
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_place  # noqa: E402

in_db = os.environ["VCAT_ECO_IN"]
out_dir = os.environ["VCAT_ECO_OUT"]
round_name = os.environ["VCAT_ECO_ROUND"]

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
db = block.getDataBase()


def fail(message):
    print(f"ECO-ANTENNA FAIL {message}")
    sys.exit(1)


report = os.path.join(out_dir, "antenna.rpt")
# check_antennas returns the count of nets that break the rule
violated_nets = int(design.evalTclString(f"check_antennas -report_file {report}"))

# The report lists each net with a violation, its pins and their layers;
# every line must be one of these.
known = re.compile(r"^\s*(Layer: \S+|Partial area ratio:.*|Required ratio:.*|"
                   r"Cumulative area ratio:.*|Cumulative side area ratio:.*|)\s*$")
pins = []
nets = set()
current_net = None
current_pin = None
pin_violated = False


def close_pin():
    if current_pin is not None and pin_violated:
        pins.append((current_net, current_pin))
        nets.add(current_net)


with open(report) as handle:
    for line in handle:
        net_line = re.match(r"^Net: (\S+)\s*$", line)
        pin_line = re.match(r"^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$", line)
        if net_line:
            close_pin()
            current_net, current_pin, pin_violated = net_line.group(1), None, False
        elif pin_line:
            close_pin()
            current_pin, pin_violated = pin_line.group(1), False
        elif "(VIOLATED)" in line:
            if current_pin is None:
                fail(f"violation outside a pin in {report}: {line.strip()}")
            pin_violated = True
        elif not known.match(line):
            fail(f"unparsed line in {report}: {line.strip()}")
close_pin()
print(f"eco_antenna_edit: round {round_name}: {len(nets)} nets break the antenna rule at {len(pins)} pins")
if violated_nets != len(nets):
    fail(f"check_antennas counts {violated_nets} nets, the report {len(nets)}")
if not pins:
    print("ECO-ANTENNA CLEAN")
    sys.exit(0)

# ------------------------------------------------------------------------------
# A diode beside each pin over the rule
# ------------------------------------------------------------------------------
# The sign-off's fanout check sets antenna diodes aside, so a net at the
# fanout limit takes one too.
diode_master = db.findMaster("sg13g2_antennanp")
diodes = []
placed = {}
for net_name, pin_name in pins:
    net = block.findNet(net_name)
    inst_name, _, term = pin_name.rpartition("/")
    inst = block.findInst(inst_name)
    if net is None or inst is None or inst.findITerm(term) is None:
        fail(f"no pin {pin_name} on net {net_name}")
    diode = odb.dbInst.create(block, diode_master, f"eco_diode_{round_name}_{len(diodes)}")
    diode.findITerm("A").connect(net)
    diodes.append(diode)
    placed[diode.getName()] = eco_place.centre(inst)
    print(f"eco_antenna_edit: {diode.getName()} beside {pin_name} on {net_name}")

largest = eco_place.place(design, block, diodes, placed, f"ECO_FILLER_{round_name}_")
print(f"eco_antenna_edit: diodes legalized, largest move {largest:.1f} um from their pins")
eco_place.route_set(block, diodes, nets, out_dir)
eco_place.write(design, block, out_dir, "eco_placed")
print("ECO-ANTENNA EDIT")
