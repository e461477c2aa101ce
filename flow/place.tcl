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

# Repair setup at both corners, then the slews that it leaves
repair_timing -setup -skip_last_gasp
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
