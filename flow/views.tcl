# Hand-off views

set source_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "build/flow"}]
set view_dir [file normalize [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$source_dir/views"}]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set output [expr {[info exists ::env(VIEW_OUTPUT)] ? $::env(VIEW_OUTPUT) : "liberty"}]
if {$mode ni {func shift} || $output ni {liberty sdc}} {
  error "views: unknown mode $mode or output $output"
}
file mkdir $view_dir
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 2}]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read one corner of the kit alone, because with several corners loaded the
# fast corner's arcs get the slow clock-to-output
source checks/corner_libs.tcl
read_corner_libs [expr {$corner eq "" ? "SS" : $corner}]
read_db $source_dir/final.odb

# Write the corner-free views and the parasitics
if {$corner eq ""} {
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

  # Extract once and give every corner the same file. The kit's rules file
  # holds a single process corner, so SS, TT and FF share the nominal RC.
  set rules $platform_dir/rcx_patterns.rules
  set handle [open $rules]
  set models [regexp -all -line {^DensityModel \d+} [read $handle]]
  close $handle
  if {$models != 1} {
    error "views: $rules holds $models extraction corners; give each kit corner its own"
  }

  # Extract in the build folder, because the extractor leaves a file of
  # total capacitances in the working folder.
  source $platform_dir/setRC.tcl
  set here [pwd]
  cd [file dirname $view_dir]
  extract_parasitics -ext_model_file $rules
  write_spef $view_dir/basecaller_SS.spef
  file delete basecaller.totCap
  cd $here
  foreach other {TT FF} {
    file copy -force $view_dir/basecaller_SS.spef $view_dir/basecaller_$other.spef
  }
  puts "views: wrote basecaller_SS.spef, _TT and _FF from the one extraction corner of $rules"
  exit
}
read_spef $view_dir/basecaller_$corner.spef

# Write the SDC of one mode at one corner. The port budgets count from the
# register nearest the mean clock arrival of this corner, so each corner
# gets its own file, written as sign-off reads the constraints.
if {$output eq "sdc"} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc flow/basecaller.sdc
  write_sdc -no_timestamp $view_dir/basecaller_${mode}_$corner.sdc
  puts "views: wrote $view_dir/basecaller_${mode}_$corner.sdc"
  exit
}

# Write the early and late Liberty views of the mode at the corner
source flow/characterise.tcl
