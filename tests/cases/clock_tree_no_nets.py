#!/usr/bin/env python3
# ============================================================================
# clock_tree_no_nets.py : writes a bad SPEF input for clock_tree.tcl
# ============================================================================
import sys

# One annotated net only, so that the clock measurement must refuse it
TEXT = """*SPEF "IEEE 1481-1998"
*DESIGN "vcat_port"
*DATE "unset"
*VENDOR "Waterline-VCAT"
*PROGRAM "hand-written bad input for scripts/clock_tree.tcl"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_DELIMITER /"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*POWER_NETS VDD
*GROUND_NETS VSS

*D_NET scan_en 0.001
*CONN
*P scan_en I
*END
"""

with open(sys.argv[1], "w") as output:
    output.write(TEXT)
