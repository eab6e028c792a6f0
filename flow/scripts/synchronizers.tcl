# ==============================================================================
# synchronizers.tcl : keep each synchronizer's two stages together
# ==============================================================================
# Global placement pulls a first stage toward its source in the other domain
# and the second stage toward its loads, up to 1.3 mm apart, and then buffers
# the wire between them. Both take time from the first stage's resolution, so
# each first stage is moved beside its second stage and any buffer between
# the two is removed. Detailed placement legalizes the moved flops.

set block [ord::get_db_block]
set moved 0
set unbuffered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCD] == "NULL"} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  set names [list [$inst getName]]
  if {$q != "NULL"} {
    lappend names [$q getName]
  }
  if {![regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [join $names " "]]} {
    continue
  }

  # Follow buffers from the first stage's output to the second stage's D
  set buffers {}
  set net $q
  set second "NULL"
  while {$net != "NULL" && [llength $buffers] < 8} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      break
    }
    set load [lindex $loads 0]
    set candidate [$load getInst]
    if {[[$load getMTerm] getName] == "D" && [$candidate findITerm SCD] != "NULL"} {
      set second $candidate
      break
    }
    if {![string match "sg13g2_buf_*" [[$candidate getMaster] getName]]} {
      break
    }
    lappend buffers $candidate
    set net [[$candidate findITerm X] getNet]
  }
  if {$second == "NULL"} {
    utl::warn FLW 940 "No second stage found behind [$inst getName]."
    continue
  }

  if {[llength $buffers] > 0} {
    set d [$second findITerm D]
    $d disconnect
    $d connect $q
    foreach buffer $buffers {
      set out [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$out != "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr unbuffered
    }
  }

  lassign [$second getLocation] x y
  $inst setLocation [expr {$x - [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 941 "Moved $moved synchronizer first stages beside their second stages, removed $unbuffered buffers."
