# Base caller global placement and scan stitch

set build_dir build/flow
read_db $build_dir/3_scan.odb
source flow/setup.tcl
source flow/settings.tcl
read_sdc flow/basecaller_flow.sdc

# Take out the synthesis buffers, which repair sizes better once cells have places
remove_buffers

# Hold the egress in a box beside its east pins, above survivor bank 1, so
# that call_ready reaches its 64 selects and rst_n the call_valid gate without
# running 130 um into the die and back. Its cells stand on a grid in the box
# and stay firm through global placement, which places the rest around them.
# A fence instead made the placer diverge (GPL-0305).
set block [ord::get_db_block]
set core [$block getCoreArea]
set survivor_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set survivor_top [expr {max($survivor_top, [[$inst getBBox] yMax])}]
  }
}
set egress_cells {}
foreach inst [$block getInsts] {
  if {[string match u_egress/* [$inst getName]]} {
    lappend egress_cells $inst
  }
}
set egress_size [ord::microns_to_dbu 16.0]
set egress_west [expr {[$core xMax] - $egress_size}]
set egress_south [expr {$survivor_top + [ord::microns_to_dbu 2.0]}]
set columns [expr {int(ceil(sqrt([llength $egress_cells])))}]
set pitch [expr {$egress_size / $columns}]
set index 0
foreach inst $egress_cells {
  set x [expr {$egress_west + ($index % $columns) * $pitch}]
  set y [expr {$egress_south + ($index / $columns) * $pitch}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "place_global: [llength $egress_cells] egress cells held beside the east pins"

# Place routability driven. Timing-driven placement took ten times as long
# here, and repair after plain placement met timing better.
global_placement -routability_driven -density 0.60

# Free the egress cells for legalization and repair
foreach inst $egress_cells {
  $inst setPlacementStatus PLACED
}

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
