# Base caller timing ECO on the routed database

set build_dir build/flow
read_db $build_dir/5_route.odb
source flow/setup.tcl
source flow/settings.tcl
source flow/hold.tcl
set ::clock_tree_built 1
read_sdc flow/basecaller_flow.sdc

set start [clock seconds]
proc progress {step} {
  global start
  puts "eco: $step done, [expr {[clock seconds] - $start}] s"
}
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Read the routed wires' parasitics. They are extracted in a session of their
# own, because extraction drops the router's patches from the database.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# Report setup and hold at both corners
set summary_lines {}
proc report_slack {label} {
  global summary_lines
  foreach corner {ss ff} {
    set line [format "%s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    lappend summary_lines $line
    puts "eco: $line"
  }
}
report_slack "routed"

# Note each cell's master and place, to find the nets that the repair touches
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slews and loads, setup, then hold on the extracted wires. Slews keep
# 10% below the limit, 32 ps under 320 ps, as the resizer scales each limit by
# (1 - margin / 100). Sign-off extracts afresh, and it read 12 pins at FF up to
# 2.1 ps over the 320 ps that this session had met (run handoff). The
# hold margins are those of the plan's classes. Only the cells that change are
# legalized, so that the routed ones stay put.
global_route -start_incremental
repair_design -slew_margin 10
progress "repair_design"
repair_timing -setup -skip_last_gasp
progress "setup repair"
repair_hold_by_class 12 9
progress "hold repair"
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Take up the wires of every net on a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
  return $violations
}
file delete $report_dir/eco_drc.rpt
set violations 0
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  progress "detailed_route"
  set violations [count_violations $report_dir/eco_drc.rpt]
}

# A trial of this stage left two M1 spacing markers beside a resized cell.
# Take up the wires of the nets at the markers and route them once more.
if {$violations > 0} {
  set drc [open $report_dir/eco_drc.rpt]
  set marked {}
  foreach name [regexp -all -inline {net:(\S+)} [read $drc]] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked $name $net
    }
  }
  close $drc
  puts "eco: $violations violations after the first route, [dict size $marked] nets at them routed again"
  global_route -start_incremental
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file rename -force $report_dir/eco_drc.rpt $report_dir/eco_drc_first.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  progress "second detailed_route"
  set violations [count_violations $report_dir/eco_drc.rpt]
}
puts "eco: $violations violations left"
check_antennas -report_file $report_dir/eco_antennas.rpt

set channel [open $report_dir/eco_summary.txt w]
foreach line $summary_lines {
  puts $channel "eco: $line"
}
puts $channel "eco: [dict size $touched] nets routed again, $violations violations left"
close $channel

write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"
