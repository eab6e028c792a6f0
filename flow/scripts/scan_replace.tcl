# ==============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ==============================================================================
# On this kit scan_replace crashes once the power grid exists, so it runs at
# the end of the floorplan step. Chains are stitched after global placement.
scan_replace

# Scan enable
# The scan data inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "No scan_en net to connect."
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 911 "Scan replacement: $swapped scan flops on scan_en."
