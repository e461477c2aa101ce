# Hand-off views read back in sta

set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set view_dir $::env(VIEWS_DIR)
suppress_msg 1212 1111
source checks/corner_libs.tcl
read_corner_libs $corner

# Print the worst setup and hold slack through each port, in ps
proc report_port_slacks {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk_core"} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set paths [find_timing_paths $side $port -path_delay $check]
      if {[llength $paths]} {
        puts [format "views_slack %s %s %.3f" $name $check [get_property [lindex $paths 0] slack]]
      } else {
        puts "views_slack $name $check none"
      }
    }
  }
}

# Read the netlist and list every cell that no Liberty resolves
if {$step eq "flat" || $step eq "sdc"} {
  read_verilog $view_dir/basecaller.v
  puts "views_begin link"
  link_design basecaller
  puts "views_end link"
  set counts [dict create]
  foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
  }
  dict for {reference count} $counts {
    if {[get_lib_cells -quiet */$reference] eq ""} {
      puts "views_unresolved $reference $count"
    }
  }
  puts "views_cells [llength [get_cells *]] [dict size $counts]"
}

# Read one mode's SDC alone
if {$step eq "sdc"} {
  puts "views_begin sdc_$::env(VIEWS_MODE)"
  read_sdc $view_dir/basecaller_$::env(VIEWS_MODE).sdc
  puts "views_end sdc_$::env(VIEWS_MODE)"
}

# Time the ports flat on the corner's parasitics with the func SDC
if {$step eq "flat"} {
  puts "views_begin spef"
  read_spef $view_dir/basecaller_$corner.spef
  puts "views_end spef"
  puts "views_begin sdc_func"
  read_sdc $view_dir/basecaller_func.sdc
  puts "views_end sdc_func"

  # Give the arrival at the register that the port budgets count from. Time
  # the design first, since sta crashes on an arrival asked for before.
  report_worst_slack -max
  report_worst_slack -min
  foreach pin $::env(VIEWS_REFERENCE) {
    set pin_object [get_pins $pin]
    puts [format "views_reference %.3f %.3f %s" \
      [get_property $pin_object arrival_max_rise] [get_property $pin_object arrival_min_rise] $pin]
  }
  report_port_slacks
}

# Time the ports through the corner's Liberty view in a wrapper
if {$step eq "model"} {
  puts "views_begin liberty"
  read_liberty $view_dir/basecaller_$corner.lib
  puts "views_end liberty"
  read_verilog $::env(VIEWS_WRAPPER)
  puts "views_begin link"
  link_design basecaller_wrapper
  puts "views_end link"
  source $::env(VIEWS_CONSTRAINTS)
  report_port_slacks
}
puts "views_done $step"
