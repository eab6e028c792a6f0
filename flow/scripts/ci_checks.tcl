# ==============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed partition
# ==============================================================================
# Prints one CHECK line per item and exits with 1 when any item fails. The
# caller also fails the run on any "not found" warning in this session's log,
# which is how a constraint that matches nothing shows.

set failures 0
proc ci_result {name good detail} {
  puts [format "CHECK %-4s %s: %s" [expr {$good ? "PASS" : "FAIL"}] $name $detail]
  if {!$good} {
    incr ::failures
  }
}

read_db $::env(VCAT_DB)
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {[catch {read_sdc $::env(VCAT_SDC)} message]} {
  ci_result "constraints read" 0 $message
  exit 1
}
ci_result "constraints read" 1 [file tail $::env(VCAT_SDC)]
ci_result "unconstrained endpoints and unclocked registers" [check_setup -verbose] "check_setup"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
ci_result "macros present" [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  ci_result "macro $name" [expr {$status in {FIRM LOCKED COVER} && $orient in {R0 MX} && $inside && $on_grid}] \
    "$status $orient, inside core $inside, on grid $on_grid"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
ci_result "macro overlaps" [expr {$overlaps == 0}] "$overlaps"
set legal [expr {![catch {check_placement -verbose} message]}]
ci_result "legal placement" $legal [expr {$legal ? "check_placement" : $message}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr open_pins
      }
    }
  }
}
ci_result "supply pins on a supply net" [expr {$open_pins == 0}] "$open_pins open"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  ci_result "$net grid connected" $connected [expr {$connected ? "check_power_grid" : $message}]
}

exit [expr {$failures > 0}]
