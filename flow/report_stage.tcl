# Timing, clock and congestion report after placement

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set mode $::env(SIGNOFF_MODE)
set stage $::env(REPORT_STAGE)
set build_dir build/flow
set databases {cts 5_cts.odb grt 5_1_grt.odb final 6_final.odb}
if {![dict exists $databases $stage]} {
  error "report_stage: unknown stage $stage"
}
read_db $build_dir/[dict get $databases $stage]
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl

set ::clock_tree_built 1
read_sdc flow/basecaller.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Free scan_en there, so that
# the shift report times every register, chains and functional paths alike.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Take the parasitics of the stage
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_1_grt_$corner.spef
  }
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.spef
  }
}

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/${stage}_$mode.rpt
set summary $report_dir/${stage}_${mode}_summary.txt
puts "report_stage: $stage $mode timing to $report"

# Path groups of the plan's budget table
set acs_metric [get_cells -quiet {u_acs_array/*/metric*}]
set acs_partial [get_cells -quiet {u_acs_array/*/partial_sum_reg*}]
set penalties [get_cells -quiet {u_acs_array/*/label_penalty* u_config/penalty*}]
set srams [get_cells -quiet -filter {ref_name =~ fakeram*} *]
set groups [list \
  acs_loop [list -from $acs_metric -to $acs_metric] \
  partial_sum_to_candidate [list -from $acs_partial -to $acs_metric] \
  penalty_to_candidate [list -from $penalties -to $acs_metric] \
  from_sram [list -from $srams] \
  to_sram [list -to $srams] \
  from_inputs [list -from [all_inputs]] \
  to_outputs [list -to [all_outputs]]]

# Collect the clock pins behind each gate, through the tree buffers
set block [ord::get_db_block]
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
set regions [dict create always_on [clock_sinks [$block findNet clk_core]]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    regexp {^u_(\w+)_gate/} [$inst getName] -> region
    dict set regions $region [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}

# Split the ACS sinks into the loop's metric registers and the SRAM pins
set acs_loop_pins {}
foreach pin [dict get $regions acs] {
  if {[string match {u_acs_array/*/metric*} $pin]} {
    lappend acs_loop_pins $pin
  }
}
set sram_pins {}
foreach inst [get_cells -quiet -filter {ref_name =~ fakeram*} *] {
  lappend sram_pins "[get_full_name $inst]/clk"
}

sta::redirect_file_begin $report
set lines {}

# Report each corner
foreach corner {ss ff} {
  set line [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  lappend lines $line
  sta::report_line "==== $line"

  # Report the tree by region
  sta::report_line "==== $stage $mode $corner: clock latency by region (ps)"
  sta::report_line [format "%-16s %6s %8s %8s %8s %8s" region pins min mean max skew]
  set all_pins {}
  dict for {region pins} $regions {
    lassign [arrival_spread $pins $corner] count low mean high skew
    sta::report_line [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $region $count $low $mean $high $skew]
    lappend all_pins {*}$pins
  }
  foreach {label pins} [list acs_loop $acs_loop_pins srams $sram_pins all $all_pins] {
    lassign [arrival_spread $pins $corner] count low mean high skew
    set line [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew]
    sta::report_line $line
    if {$label ne "srams"} {
      lappend lines "$stage $mode $corner: clock $line"
    }
  }
  report_clock_skew -scenes $corner -digits 1

  # Report the worst path, then the worst of each group
  sta::report_line "==== $stage $mode $corner: worst setup path"
  report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1
  foreach {group arguments} $groups {
    sta::report_line "==== $stage $mode $corner: worst setup path, $group"
    if {[llength [lindex $arguments 1]] == 0 || [llength [lindex $arguments end]] == 0} {
      sta::report_line "no cells match this group"
      continue
    }
    report_checks -path_delay max -scenes $corner {*}$arguments -fields {fanout cap slew} -digits 1
  }
  sta::report_line "==== $stage $mode $corner: worst hold path"
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1
}

# Check slews, loads and fanout
sta::report_line "==== $stage $mode: slew, load and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the cells and the threshold flavours
set flavour_count [dict create L 0 R 0 SL 0]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr flavour_count $flavour
    incr total
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
sta::report_line "==== threshold flavours"
dict for {flavour count} $flavour_count {
  sta::report_line [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%s: %d cells, %.0f um2 of standard cells, SLVT %.1f%%" $stage $total $area \
  [expr {100.0 * [dict get $flavour_count SL] / $total}]]
sta::redirect_file_end

# Write and print the summary
set channel [open $summary w]
foreach line $lines {
  puts $channel $line
  puts "report_stage: $line"
}
close $channel

# Draw the layout once, in func, without the supply grid. A routed layout
# compresses poorly, so the picture shrinks until it is under 200 kB.
if {$mode eq "func"} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set picture $build_dir/$stage.png
  foreach width {700 560 440} {
    save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Misc/Instances/Names false} $picture
    if {[file size $picture] < 200000} {
      break
    }
  }
  puts "report_stage: layout picture in $picture, [file size $picture] bytes"
}
