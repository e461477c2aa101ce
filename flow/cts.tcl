# Base caller clock tree

set build_dir build/flow
read_db $build_dir/4_place.odb
source flow/setup.tcl
source flow/settings.tcl
source flow/clock_arrival.tcl
source flow/hold.tcl
read_sdc flow/basecaller_flow.sdc

set start [clock seconds]
proc progress {step} {
  global start
  puts "cts: $step done, [expr {[clock seconds] - $start}] s"
}

set block [ord::get_db_block]

# Estimate clock wires on M5. The platform's clock estimate of 51 ohm/um
# belongs to the lower layers, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Find the clock gates and the centroid of the sinks of each
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_*_gate/* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 8} {
  error "cts: expected 8 clock gates, found [llength $gates]"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc sink_centroid {net driver} {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  return [list $count [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Find the clock port
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]

# Place each gate 15 um in from the clock port, on the line to its sinks.
# The gates and the always-on flops then share a short root net, and every
# long trunk is behind a gate, so that an idle block clocks only the root.

set gate_reach [ord::microns_to_dbu 15.0]
foreach gate $gates {
  lassign [sink_centroid [[$gate findITerm GCLK] getNet] $gate] sinks x y
  set distance [expr {hypot($x - $port_x, $y - $port_y)}]
  set share [expr {min(1.0, $gate_reach / $distance)}]
  set gate_x [expr {round($port_x + $share * ($x - $port_x))}]
  set gate_y [expr {round($port_y + $share * ($y - $port_y))}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %-24s %4d sinks, centroid %.1f %.1f um, gate at %.1f %.1f um" [$gate getName] $sinks \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
}
detailed_placement
progress "gate placement"

# Build the tree, each gated net with its own balanced subtree. The tree
# builder stops with CTS-0118 on every dummy load cell that it picks, although
# their masters are in the database, so it runs without dummy loads.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
progress "clock_tree_synthesis"

# Legalize the tree buffers
detailed_placement
progress "tree placement"

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc flow/basecaller_flow.sdc
estimate_parasitics -placement
report_clock_skew -scenes ss -digits 1
report_clock_skew -scenes ff -digits 1

# Pull each leaf buffer of the tree to the centroid of its registers where
# their clock pins would break the specification's 60 ps clock slew at TT.
# Obstruction-aware placement had left the branch unit's two leaf buffers
# 40 to 80 um east of their emission registers, across a store SRAM; routed,
# those pins had 74 ps at TT (run route_second), and the estimate here gave
# the same 74 ps at SS, against 47 ps for every other register. The bound of
# 50 ps at SS leaves room for the routed wires.
set clock_slew_bound 50.0
proc slow_leaf_drivers {bound} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $bound} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  return [dict values $drivers]
}
set moved 0
foreach driver [slow_leaf_drivers $clock_slew_bound] {
  lassign [sink_centroid [[$driver findITerm Y] getNet] $driver] sinks x y
  lassign [center $driver] old_x old_y
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED
  incr moved
  puts [format "cts: leaf %s with %d registers moved from %.1f %.1f to %.1f %.1f um" [$driver getName] $sinks \
    [ord::dbu_to_microns [expr {round($old_x)}]] [ord::dbu_to_microns [expr {round($old_y)}]] \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}
set left [slow_leaf_drivers $clock_slew_bound]
puts "cts: $moved leaf buffers moved, [llength $left] leaf nets still over $clock_slew_bound ps at SS"
progress "leaf slew"

# Put a delay buffer in front of one clock pin, beside it
set delay_count 0
proc delay_clock_pin {iterm master} {
  global block delay_count
  set buffer [odb::dbInst_create $block $master clock_delay_$delay_count]
  set net [odb::dbNet_create $block clock_delay_${delay_count}_net]
  incr delay_count
  $net setSigType CLOCK
  set upstream [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {max([$box xMin] - [ord::microns_to_dbu 2.0], 0)}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
proc update_clock_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}

set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
update_clock_arrivals

# Delay the SRAMs that their macro trees clock early. The store banks came out
# up to 150 ps ahead of the registers, which cost setup on their address and
# data pins. A lead of 60 ps is kept for the 50 ps hold time of those pins.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins [get_full_name $pin]
  }
}
lassign [arrival_spread $register_pins ss] count low register_mean
set sram_lead 60.0
foreach inst [get_cells -filter {ref_name =~ fakeram*} *] {
  set pin [get_full_name $inst]/clk
  set before [clock_arrival $pin ss]
  set added 0
  while {[clock_arrival $pin ss] < $register_mean - $sram_lead && $added < 8} {
    delay_clock_pin [[sta::sta_to_db_inst $inst] findITerm clk] $delay_buffer
    update_clock_arrivals
    incr added
  }
  puts [format "cts: %-40s clock %.1f -> %.1f ps at SS, register mean %.1f ps, %d buffers" $pin $before \
    [clock_arrival $pin ss] $register_mean $added]
}
progress "SRAM clock delay"

# Re-stitch the chains by clock leaf, now that the leaves stand
source flow/scan_restitch.tcl
estimate_parasitics -placement
progress "scan re-stitch"

# Repair the slews and loads of the new clock pins, then setup at both corners.
# The slew margin of 15% is for the routed wires: the scan enables of five
# clock gates, which the tree moves to their registers, and a few long nets
# to the east ports came out up to 28 ps over the 320 ps limit at SS, after
# the estimates here had them within it (run route_second).
repair_design -slew_margin 15
repair_timing -setup -skip_last_gasp
progress "setup repair"

# Repair hold at both corners, with the margins of each path class that the
# plan derives
repair_hold_by_class 15 10
progress "hold repair"

# Connect the new buffers and legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
progress "detailed placement"

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
puts "cts: wrote $build_dir/5_cts.odb and $build_dir/5_cts.def"
