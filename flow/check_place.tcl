# Placed database checks

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
if {![info exists ::env(CHECK_DB)]} {
  set ::env(CHECK_DB) build/flow/4_place.odb
}
set mode $::env(SIGNOFF_MODE)
read_db $::env(CHECK_DB)
source flow/setup.tcl
source flow/settings.tcl
puts "check_place: $::env(CHECK_DB) in $mode"

set block [ord::get_db_block]
set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_place: PASS $name: $detail"
  } else {
    incr failed
    puts "check_place: FAIL $name: $detail"
  }
}

# Read the mode's constraints and look for names that match nothing
utl::teeStringBegin
read_sdc flow/basecaller.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing)} $messages]
verdict "constraints match ($mode)" [expr {$unmatched == 0}] "$unmatched warnings on missing objects"

# Count the unconstrained endpoints
proc unconstrained_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::teeStringEnd]
  set count 0
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> count
  return $count
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the gated registers are counted with scan_en free. Sign-off times them.
if {$mode eq "shift"} {
  puts "check_place: note: [unconstrained_endpoints] endpoints untimed in shift behind the held clock gates"
  unset_case_analysis [get_ports scan_en]
}
set unconstrained [unconstrained_endpoints]
verdict "no unconstrained endpoint ($mode)" [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Check the layout once, in func
if {$mode eq "func"} {

  # Check the macros: inside the core, on the grid, fixed, R0 or MY, no overlap
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  verdict "legal macro placement" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lsort -unique $problems] {, }] : "[llength $macros] macros"}]

  # Check the standard cells
  utl::teeStringBegin
  set legal [expr {![catch {check_placement -verbose}]}]
  utl::teeStringEnd
  verdict "legal cell placement" $legal "check_placement"

  # Check every supply pin and the grid itself
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "supply pins connected" [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] loose, first [lindex $loose 0]" : "every cell and macro"}]
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} result] && $result}]
    verdict "grid $net" $ok "check_power_grid"
  }
}

puts "check_place: $passed passed, $failed failed"
exit [expr {$failed > 0}]
