# ==============================================================================
# partition_antennas.tcl : diodes on nets that cross a partition edge
# ==============================================================================
# The partition's abstract carries no antenna data, so check_antennas cannot
# see the gates and wires on its far side. Each net into a partition gets a
# diode beside the partition pin, and each gate that a partition drives gets
# one beside it. Detailed placement then legalizes the diodes.
#
# Nets shorter than 100 um get none, since their top wire is too short to
# matter. The port bus nets cross only the 20 um band above the partitions,
# where diodes on every pin (807 in all) added to the crowding.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode == "NULL"} {
  utl::error FLW 970 "No sg13g2_antennanp master for the partition diodes."
}
set dbu [$block getDbUnitsPerMicron]
set step [expr {2 * $dbu}]
set short [expr {100 * $dbu}]

# Half perimeter of a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc place_diode {block diode net x y} {
  set name "partition_diode_[incr ::partition_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::partition_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "vcat_port"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [net_span $net] < $short} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition edge
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$y >= [$box yMax] - $step} {
        set y [expr {[$box yMax] + $step}]
      } elseif {$y <= [$box yMin] + $step} {
        set y [expr {[$box yMin] - $step - 4 * $dbu}]
      }
      place_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load == $iterm || ![$load isInputSignal] || [[$load getInst] getMaster] == $diode} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        place_diode $block $diode $net $x $y
      }
    }
  }
}
utl::info FLW 971 "Placed $::partition_diodes diodes on nets across partition edges."

detailed_placement
global_connect
