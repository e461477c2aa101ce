# Base caller global placement and scan stitch

set build_dir build/flow
read_db $build_dir/3_scan.odb
source flow/setup.tcl
source flow/settings.tcl
read_sdc flow/basecaller_flow.sdc

# Take out the synthesis buffers, which repair sizes better once cells have places
remove_buffers

# Place routability driven. Timing-driven placement took ten times as long
# here, and repair after plain placement met timing better.
global_placement -routability_driven -density 0.60

# Stitch the chains
source flow/scan_stitch.tcl

# Spread the tie cells over their loads
set tie_low [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
set tie_high [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 0 $tie_low
repair_tie_fanout -separation 0 $tie_high

# Connect the supplies of the new tie cells
global_connect

# Legalize, so that the checks can run on this database
detailed_placement
check_placement -verbose

write_db $build_dir/4_1_global.odb
write_def $build_dir/4_1_global.def
puts "place_global: wrote $build_dir/4_1_global.odb and $build_dir/4_1_global.def"
