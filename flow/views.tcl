# Hand-off views

set source_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$source_dir/views"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {($corner eq "") == ($mode eq "")} {
  error "views: set exactly one of VIEW_CORNER and VIEW_MODE"
}
file mkdir $view_dir
set_thread_count 2
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read one corner of the kit alone, because write_timing_model gives every
# view the slow clock-to-output when several corners are loaded. The SDC of a
# mode is written at SS.
source checks/corner_libs.tcl
read_corner_libs [expr {$corner eq "" ? "SS" : $corner}]
read_db $source_dir/final.odb
set ::clock_tree_built 1

# Write the SDC of one mode from the sign-off constraints
if {$mode ne ""} {
  read_spef $view_dir/basecaller_SS.spef
  set ::SIGNOFF_MODE $mode
  read_sdc flow/basecaller.sdc
  write_sdc -no_timestamp $view_dir/basecaller_$mode.sdc
  puts "views: wrote $view_dir/basecaller_$mode.sdc"
}

# Write the corner-free views once
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/basecaller.lef

  # Leave the fill and tap cells out of the netlist
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/basecaller.v

  file copy -force $source_dir/final.gds $view_dir/basecaller.gds
  puts "views: wrote $view_dir/basecaller.lef, basecaller.v and basecaller.gds"
}
if {$corner eq ""} {
  exit
}

# Extract the parasitics. The kit's rules file holds a single process corner,
# so every corner's SPEF is the same nominal extraction.
set rules $platform_dir/rcx_patterns.rules
set handle [open $rules]
set models [regexp -all -line {^DensityModel \d+} [read $handle]]
close $handle
if {$models != 1} {
  error "views: $rules holds $models extraction corners; give each kit corner its own"
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $view_dir/basecaller_$corner.spef
file delete basecaller.totCap
read_spef $view_dir/basecaller_$corner.spef
puts "views: wrote $view_dir/basecaller_$corner.spef from the one extraction corner of $rules, nominal RC and the same at SS, TT and FF"

# Time with the functional constraints, less the driving cell, which the
# integrator times at the top. Free scan_en as well, so that the view carries
# its setup and hold for the shift mode of the top.
set ::SIGNOFF_MODE func
set ::env(VIEW_NO_DRIVER) 1
read_sdc flow/basecaller.sdc
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name basecaller_$corner $view_dir/basecaller_$corner.lib
puts "views: wrote $view_dir/basecaller_$corner.lib"
