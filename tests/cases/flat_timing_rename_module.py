#!/usr/bin/env python3
# ============================================================================
# flat_timing_rename_module.py : writes a netlist without the partition module
# ============================================================================
import re
import sys

source, output = sys.argv[1], sys.argv[2]

# The partition's module is renamed, so the top's four instances of
# vcat_port find no definition
with open(source) as netlist:
    text = netlist.read()
text, count = re.subn(r"^(\s*module\s+)vcat_port\b", r"\1vcat_port_old", text, flags=re.M)
if count != 1:
    sys.exit(f"{source}: {count} definitions of vcat_port, one expected")
with open(output, "w") as netlist:
    netlist.write(text)
print(f"renamed vcat_port to vcat_port_old in {output}")
