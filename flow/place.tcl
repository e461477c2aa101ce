# Base caller placement repair

set build_dir build/flow
read_db $build_dir/4_1_global.odb
source flow/setup.tcl
source flow/settings.tcl
read_sdc flow/basecaller_flow.sdc

set start [clock seconds]
proc progress {step} {
  global start
  puts "place: $step done, [expr {[clock seconds] - $start}] s"
}

# Buffer the ports and repair slew, load and wire length
estimate_parasitics -placement
buffer_ports
repair_design
progress "repair_design"

# Repair setup at both corners until a call gains less than 1 ps. One call
# ended at -30.0 ps with 494 endpoints failing (RSZ-0062) after a single pass
# over them, where a second call on the same database met (run p3_banks).
# Placement repairs with ideal clocks, so every path is taken 20 ps short of
# the period here, for the skew and OCV that the tree adds and the loop slack
# that the plan keeps.
set setup_margin 20
set previous [sta::worst_slack -max]
for {set call 1} {$call <= 5} {incr call} {
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
  set slack [sta::worst_slack -max]
  puts [format "place: repair_timing call %d, WNS %.1f ps" $call $slack]
  if {$slack >= $setup_margin || $slack < $previous + 1.0} {
    break
  }
  set previous $slack
}
repair_design
progress "repair_timing"

# Connect the supplies of the new buffers and legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
progress "detailed placement"

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
puts "place: wrote $build_dir/4_place.odb and $build_dir/4_place.def"
