#!/usr/bin/env python3
# ============================================================================
# flat_timing_slow_clock.py : writes a partition SPEF with a slow clock wire
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--clock", required=True)
parser.add_argument("--place", choices=["pin", "root"], required=True)
parser.add_argument("--ohms", type=float, required=True)
parser.add_argument("netlist")
parser.add_argument("spef")
parser.add_argument("output")
arguments = parser.parse_args()

REGISTER = re.compile(r"^sg13g2_s?df")
OUTPUTS = {"X", "Y", "GCLK"}

# ----------------------------------------------------------------------------
# Clock tree nets of the partition
# ----------------------------------------------------------------------------
with open(arguments.netlist) as netlist:
    text = netlist.read()
loads = {}
drives = {}
for cell, instance, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
        net = net.strip()
        if pin in OUTPUTS:
            drives[(instance.strip(), pin)] = net
        else:
            loads.setdefault(net, []).append((instance.strip(), cell, pin))

# From the clock's input pin through buffers, inverters and clock gates, to
# the nets that reach a register's clock pin
leaf_nets = []
seen = set()
pending = [arguments.clock]
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    for instance, cell, pin in loads.get(net, []):
        if REGISTER.match(cell):
            if pin == "CLK" and net not in leaf_nets:
                leaf_nets.append(net)
            continue
        for output in OUTPUTS:
            if (instance, output) in drives:
                pending.append(drives[(instance, output)])
if not leaf_nets:
    sys.exit(f"{arguments.netlist}: no register clock pin reached from {arguments.clock}")

# ----------------------------------------------------------------------------
# Resistance raised on one wire of the chosen net
# ----------------------------------------------------------------------------
with open(arguments.spef) as spef:
    text = spef.read()
names = dict((name, index) for index, name in re.findall(r"^(\*\d+) (\S+)$", text, flags=re.M))
index_names = dict((index, name) for name, index in names.items())


# A Verilog escaped name loses its backslash and space, and SPEF escapes
# every character but letters, digits and underscores. Ports keep their names.
def spef_name(name, mapped=True):
    if name.startswith("\\"):
        name = name[1:].strip()
    name = re.sub(r"(\W)", r"\\\1", name)
    return names.get(name, name) if mapped else name


def section_of(net):
    key = re.escape(spef_name(net))
    match = re.search(r"^\*D_NET " + key + r" .*?^\*END\n", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"{arguments.spef}: no parasitics for {net}")
    return match


# At a pin, the wire into one register's clock pin is raised, which delays
# that pin alone. At the root, the wire from the partition's clock pin is
# raised, ahead of every branch, which delays the whole tree alike.
if arguments.place == "pin":
    net = sorted(leaf_nets)[0]
    instance = sorted(instance for instance, cell, pin in loads[net] if REGISTER.match(cell) and pin == "CLK")[0]
    node = re.escape(f"{spef_name(instance)}:CLK")
    target = f"{instance}/CLK on {net}"
else:
    net = arguments.clock
    node = re.escape(spef_name(net, mapped=False))
    target = f"the partition pin {net}"
wire = r"^(\d+ (?:\S+ " + node + "|" + node + r" \S+)) \S+[ \t]*$"
match = section_of(net)
if "*RES\n" not in match.group(0):
    sys.exit(f"{arguments.spef}: {net} has no *RES section")
head, tail = match.group(0).split("*RES\n", 1)
wires = re.findall(wire, tail, flags=re.M)
if not wires:
    sys.exit(f"{arguments.spef}: no wire to {target}")
ohms = arguments.ohms / len(wires)
edited = head + "*RES\n" + re.sub(wire, lambda found: f"{found.group(1)} {ohms:g}", tail, flags=re.M)

with open(arguments.output, "w") as spef:
    spef.write(text[:match.start()] + edited + text[match.end():])
print(f"{len(wires)} wires to {target} set to {ohms:g} ohm each in {arguments.output}")
