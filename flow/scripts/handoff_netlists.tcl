# ==============================================================================
# handoff_netlists.tcl : final netlists and abstract of a level
# ==============================================================================
set level   $::env(VCAT_LEVEL)
set handoff $::env(VCAT_HANDOFF)

read_db $::env(VCAT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Physical-only masters
# ------------------------------------------------------------------------------
# Fillers, taps, end caps and any cell with supply pins alone. Antenna diodes
# stay, unlike in the flow's final netlist, because the extracted SPEF names
# their pins as nodes of the nets they protect and a timer that lacks them
# drops those RC trees in part.
set physical [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {!$signal || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
                              CORE_WELLTAP} || [string match ENDCAP* $type]} {
      dict set physical [$master getName] 1
    }
  }
}

set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $physical [[$inst getMaster] getName]]} {
    incr kept
  }
}

# ------------------------------------------------------------------------------
# Netlists, without and with supply pins
# ------------------------------------------------------------------------------
write_verilog -remove_cells [dict keys $physical] $handoff/verilog/$level.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $handoff/verilog/${level}_pg.v

# ------------------------------------------------------------------------------
# Abstract of the top
# ------------------------------------------------------------------------------
# The partition's abstract is the one that the top was built on and sign-off
# read, so only the top's is written here.
if {$level == "vcat_top"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lef/vcat_top.lef
}

# ------------------------------------------------------------------------------
# Database figures for the manifest check
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set figures [open $::env(VCAT_FIGURES) w]
puts $figures "block [$block getName]"
puts $figures "instances [llength [$block getInsts]]"
puts $figures "netlist_instances $kept"
puts $figures "ports [llength [$block getBTerms]]"
puts $figures [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $figures "left_out [lsort [dict keys $physical]]"
close $figures
