# Base caller global route

set build_dir build/flow
read_db $build_dir/5_cts.odb
source flow/setup.tcl
source flow/settings.tcl
source flow/hold.tcl
set ::clock_tree_built 1
read_sdc flow/basecaller_flow.sdc

set start [clock seconds]
proc progress {step} {
  global start
  puts "route_global: $step done, [expr {[clock seconds] - $start}] s"
}

set report_dir $build_dir/reports
file mkdir $report_dir

# Shift demand off M2 and M3 toward the upper layers. The placement's route
# (0.25 on every layer) was tallied from its guides in 10 um tiles, as a share
# of each layer's tracks, pin-access stubs included:
#   layer   mean   95%    worst
#   M2      0.43   0.90   0.98   (ACS array and store control)
#   M3      0.27   0.61   0.76
#   M4      0.15   0.42   0.56
#   M5      0.04   0.15   0.28
#   M6      0.05   0.22   0.33
#   M7      0.00   0.01   0.09
# M2 carries the cells' pin access, so it keeps 35% of its tracks back. In the
# worst tile that moves (0.98 - 0.65) x 256 = 85 horizontal tracks, and M4 and
# M6 have (0.75 - 0.56) x 208 + (0.85 - 0.33) x 156 = 121 free there. M3 at
# 0.30 moves (0.76 - 0.70) x 278 = 17 vertical tracks onto M5 and M7, which
# have over 100 each. M5 to M7 are used to a third at most, so 0.15 is kept
# back on them for the detailed router.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route and keep the tool's congestion table
proc route {arguments} {
  global report_dir
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt {*}$arguments
  return [utl::teeStringEnd]
}

# Read the overflow of every layer from the congestion table
proc layer_overflow {routing} {
  set overflow {}
  foreach line [split $routing \n] {
    if {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
      dict set overflow $layer [list $usage $total]
    }
  }
  return $overflow
}

# Report setup and hold at both corners, and keep the lines for the summary
set summary_lines {}
proc report_slack {label} {
  global summary_lines
  foreach corner {ss ff} {
    set line [format "%s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    lappend summary_lines $line
    puts "route_global: $line"
  }
}

# Find the pin access points, then route
pin_access
route {}
progress "global_route"
estimate_parasitics -global_routing
report_slack "routed"

# Repair slews and loads on routed estimates, and route the moved cells again
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental
progress "repair_design"

# Repair setup, then hold with the margins of the tree stage
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_hold_by_class 15 10
global_route -start_incremental
global_connect
detailed_placement
set routing [route -end_incremental]
progress "repair_timing"

# Repair antennas. The kit's LEF has no antenna rules, so this is expected
# to find nothing.
repair_antennas
check_antennas -report_file $report_dir/grt_antennas.rpt
check_placement -verbose
progress "repair_antennas"

# Keep the estimate for the stage report, as 5_1_grt_ss.spef and 5_1_grt_ff.spef
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef
report_slack "repaired"

# Time the func mode as sign-off reads it
read_sdc flow/basecaller.sdc
set setup_wns [sta::worst_slack -max -scene ss]
report_slack "func"

# Write the timing and the overflow per layer
set overflow [layer_overflow $routing]
set summary [open $report_dir/grt_summary.txt w]
foreach line $summary_lines {
  puts $summary $line
}
puts $summary [format "%-6s %8s %9s" layer usage overflow]
dict for {layer figures} $overflow {
  lassign $figures usage total
  puts $summary [format "%-6s %7.2f%% %9d" $layer $usage $total]
  puts [format "route_global: %-6s usage %6.2f%%, overflow %d" $layer $usage $total]
}
close $summary

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
puts "route_global: wrote $build_dir/5_1_grt.odb and $build_dir/route.guide"

# Stop the flow before detailed routing on any overflow, or with setup more
# than 30 ps short at SS, which the detailed route would not make up. Setting
# FLOW_ROUTE_ANYWAY to 1 goes on past a timing miss, to measure a whole pass.
set total_overflow [lindex [dict get $overflow Total] 1]
if {$total_overflow > 0 || $setup_wns < -30.0} {
  puts [format "route_global: STOP, overflow %d, func SS setup WNS %.1f ps" $total_overflow $setup_wns]
  if {$total_overflow > 0 || ![info exists ::env(FLOW_ROUTE_ANYWAY)] || $::env(FLOW_ROUTE_ANYWAY) ne "1"} {
    exit 1
  }
  puts "route_global: going on to detailed route, since FLOW_ROUTE_ANYWAY is 1"
}
puts [format "route_global: ready for detailed route, func SS setup WNS %.1f ps" $setup_wns]
