# Base caller fill and final database

set build_dir build/flow
read_db $build_dir/5_eco.odb
source flow/setup.tcl
source flow/settings.tcl

# Stop on a net that shares an instance's name, since Yosys and Verilator
# reject such a netlist and OpenSTA reads its parasitics wrongly (STA-1652)
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set shared {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend shared [$net getName]
  }
}
if {[llength $shared]} {
  error "final: [llength $shared] nets share an instance's name: [lrange $shared 0 9]"
}

# Fill every empty site with plain fillers of all three flavors, since a gap
# takes the implant of its neighbours. Decap cells placed after the route can
# break the spacing to wires already routed over them.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# Connect the supplies of every new cell
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Leave the fill and tap cells out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Extract after writing, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
file delete basecaller.totCap
puts "final: wrote $build_dir/6_final.spef"
