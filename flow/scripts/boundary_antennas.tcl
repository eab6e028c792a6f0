# ==============================================================================
# boundary_antennas.tcl : diodes at partition and SRAM pins
# ==============================================================================
# check_antennas sees a macro only through its LEF, which holds no metal or
# gates of a partition and only part of an SRAM's. A gate on a partition's
# far side therefore counts the wire on this side in full, and a gate here
# counts the partition's wire to its pin, which reaches its driver only
# through a higher metal (572 times the gate area on Metal4 at the scan
# outputs of run 39's top, limit 200). Each partition input and each SRAM
# input gets a diode beside its pin, and each gate that a partition drives
# gets one beside it. The script can run again after later repairs, and adds
# only what is missing. The caller legalizes and connects the new diodes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode == "NULL"} {
  utl::error FLW 964 "No sg13g2_antennanp master for the boundary diodes."
}
set dbu [$block getDbUnitsPerMicron]
# Rows stop 5 um short of a macro, and legalizing moves a diode up to a few
# sites, so one within 20 um of a pin counts as beside it.
set reach [expr {20 * $dbu}]
set gap [expr {5 * $dbu}]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

proc diode_near {net diode x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] != $diode} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc place_diode {block diode net x y} {
  set name "boundary_diode_[incr ::boundary_diodes]"
  while {[$block findInst $name] != "NULL"} {
    set name "boundary_diode_[incr ::boundary_diodes]"
  }
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# ------------------------------------------------------------------------------
# Pins of every macro
# ------------------------------------------------------------------------------
# An SRAM input tied by a tie cell within reach already has that cell's
# output diffusion beside it.
if {![info exists ::boundary_diodes]} {
  set ::boundary_diodes 0
}
set input_diodes 0
set sram_diodes 0
set load_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set sram [string match "RM_IHPSG13_*" [$master getName]]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }

    if {[$iterm isInputSignal]} {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          lassign [[$driver getInst] getLocation] tie_x tie_y
          set tied [expr {abs($tie_x - $x) + abs($tie_y - $y) <= $reach}]
        }
      }
      if {($sram && $tied) || [diode_near $net $diode $x $y $reach]} {
        continue
      }

      # Just outside the macro edge nearest the pin
      set edges [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - $diode_height}]] \
                      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
                      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $diode_width}] $y] \
                      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
      lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] diode_x diode_y
      place_diode $block $diode $net $diode_x $diode_y
      if {$sram} {
        incr sram_diodes
      } else {
        incr input_diodes
      }
    } elseif {[$iterm isOutputSignal] && !$sram} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load == $iterm || ![$load isInputSignal] || [$load_inst getMaster] == $diode
            || [[$load_inst getMaster] isBlock]} {
          continue
        }
        lassign [$load_inst getLocation] load_x load_y
        if {[diode_near $net $diode $load_x $load_y $reach]} {
          continue
        }
        place_diode $block $diode $net $load_x $load_y
        incr load_diodes
      }
    }
  }
}
utl::info FLW 965 "Boundary diodes: $input_diodes at partition inputs, $load_diodes beside gates that partitions drive, $sram_diodes at SRAM inputs."
