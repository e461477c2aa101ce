# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set build_dir build/flow
set view_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
file mkdir $view_dir
set_thread_count 8
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read this corner's Liberty alone, so that each view carries its own delays
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $liberty_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  read_liberty $liberty_dir/$macro.lib
}
read_db $build_dir/final.odb

# Extract the parasitics of this corner
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/basecaller_$corner.spef

# Time with the functional constraints, less the driving cell
set ::env(SIGNOFF_MODE) func
set ::env(VIEW_NO_DRIVER) 1
set ::clock_tree_built 1
read_sdc flow/basecaller.sdc
write_timing_model -library_name basecaller_$corner $view_dir/basecaller_$corner.lib
puts "views: wrote $view_dir/basecaller_$corner.lib and the SPEF"

# Write the corner-free views once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/basecaller.lef
  write_verilog $view_dir/basecaller.v
  write_sdc -no_timestamp $view_dir/basecaller.sdc
  file copy -force $build_dir/final.gds $view_dir/basecaller.gds
  puts "views: wrote the LEF, netlist, SDC and GDS"
}
