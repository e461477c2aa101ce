# Base caller global placement and scan stitch

set build_dir build/flow
read_db $build_dir/3_scan.odb
source flow/setup.tcl
source flow/settings.tcl
read_sdc flow/basecaller_flow.sdc

# Take out the synthesis buffers, which repair sizes better once cells have places
remove_buffers

# Fence the egress in a box beside its east pins, above survivor bank 1, so
# that call_ready reaches its 64 selects and rst_n the call_valid gate without
# running 130 um into the die and back. The placers honour only an exclusive
# region with a group.
set block [ord::get_db_block]
set core [$block getCoreArea]
set survivor_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set survivor_top [expr {max($survivor_top, [[$inst getBBox] yMax])}]
  }
}
set egress_size [ord::microns_to_dbu 14.0]
set egress_south [expr {$survivor_top + [ord::microns_to_dbu 2.0]}]
set egress_region [odb::dbRegion_create $block egress]
$egress_region setRegionType EXCLUSIVE
odb::dbBox_create $egress_region [expr {[$core xMax] - $egress_size}] $egress_south \
  [$core xMax] [expr {$egress_south + $egress_size}]
set egress_group [odb::dbGroup_create $egress_region egress]
set egress_cells 0
foreach inst [$block getInsts] {
  if {[string match u_egress/* [$inst getName]]} {
    $egress_group addInst $inst
    incr egress_cells
  }
}
puts "place_global: $egress_cells egress cells held beside the east pins"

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
