# Placed timing and congestion report

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)
set build_dir build/flow
read_db $build_dir/4_place.odb
source flow/setup.tcl
source flow/settings.tcl

read_sdc flow/basecaller.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Free scan_en there, so that
# the shift report times every register, chains and functional paths alike.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/place_$mode.rpt
puts "report_place: $mode mode timing to $report"
sta::redirect_file_begin $report

# Path groups of the plan's budget table
set acs_metric [get_cells -quiet {u_acs_array/*/metric*}]
set acs_partial [get_cells -quiet {u_acs_array/*/partial_sum_reg*}]
set penalties [get_cells -quiet {u_acs_array/*/label_penalty*}]
set srams [get_cells -quiet -filter {ref_name =~ fakeram*} *]
set groups [list \
  acs_loop [list -from $acs_metric -to $acs_metric] \
  partial_sum_to_candidate [list -from $acs_partial -to $acs_metric] \
  penalty_to_candidate [list -from $penalties -to $acs_metric] \
  from_sram [list -from $srams] \
  to_sram [list -to $srams] \
  from_inputs [list -from [all_inputs]] \
  to_outputs [list -to [all_outputs]]]

# Report each corner
foreach corner {ss ff} {
  sta::report_line "==== $mode $corner: setup and hold summary"
  sta::report_line [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -scene $corner] \
    [sta::total_negative_slack -max -scene $corner]]
  sta::report_line [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -scene $corner] \
    [sta::total_negative_slack -min -scene $corner]]
  foreach {group arguments} $groups {
    sta::report_line "==== $mode $corner: worst setup path, $group"
    report_checks -path_delay max -scenes $corner {*}$arguments -fields {fanout cap slew} -digits 1
  }
  sta::report_line "==== $mode $corner: worst hold path"
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1
}

# Check the constraints
sta::report_line "==== $mode: check_setup"
check_setup -verbose
sta::report_line "==== $mode: slew, load and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the threshold flavours
set flavour_count [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavour_count $flavour
    incr total
  }
}
sta::report_line "==== threshold flavours"
dict for {flavour count} $flavour_count {
  sta::report_line [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
sta::redirect_file_end

# Print the summary lines
foreach corner {ss ff} {
  puts [format "report_place: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Estimate congestion and draw the placement once, in func
if {$mode eq "func"} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
  set routing [utl::teeStringEnd]
  set congestion [open $report_dir/congestion.txt w]
  puts $congestion $routing
  close $congestion
  if {[regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routing -> resource demand usage horizontal vertical overflow]} {
    puts "report_place: global route usage $usage%, overflow $overflow (H $horizontal, V $vertical)"
  } else {
    puts "report_place: no congestion table from global_route"
  }
  # Draw the macros and the placement density off screen, without the grid
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Placement Density} true} \
    $build_dir/place.png
  puts "report_place: layout picture in $build_dir/place.png"
}
