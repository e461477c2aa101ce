# Hand-off views read back

set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set view_dir $::env(VIEWS_DIR)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
  suppress_message STA 1111
} else {
  suppress_msg 1212 1111
}
source checks/corner_libs.tcl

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

# Time the ports flat on the delivered netlist and the corner's SPEF, with
# either the delivered SDC or the sign-off constraints. This runs in
# openroad with the kit's LEF, so that the sign-off constraints leave the
# SRAMs out of the mean clock arrival as sign-off does.
if {$step eq "flat"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_corner_libs $corner
  read_verilog $view_dir/basecaller.v
  puts "views_begin link"
  link_design basecaller
  puts "views_end link"

  # List every cell that no Liberty resolves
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

  puts "views_begin spef"
  read_spef $view_dir/basecaller_$corner.spef
  puts "views_end spef"
  set mode $::env(VIEWS_MODE)
  puts "views_begin sdc"
  if {$::env(VIEWS_SDC) eq "signoff"} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc flow/basecaller.sdc
    foreach key [array names ::clock_arrival::chosen] {
      puts "views_chosen [lindex [split $key ,] 1]"
    }
  } else {
    read_sdc $view_dir/basecaller_${mode}_$corner.sdc
  }
  puts "views_end sdc"

  # Free scan_en in shift. Held at 1, it stops OpenSTA passing the rising
  # clock edge through the open clock gates, so the gated registers and the
  # ends of the chains would go untimed. Free, it is timed on its own budget.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Give the arrival at the register that the port budgets count from. Time
  # the design first, since sta crashes on an arrival asked for before.
  report_worst_slack -max
  report_worst_slack -min
  if {[info exists ::env(VIEWS_REFERENCE)]} {
    set pin_object [get_pins $::env(VIEWS_REFERENCE)]
    puts [format "views_reference %.3f %.3f %s" \
      [get_property $pin_object arrival_max_rise] [get_property $pin_object arrival_min_rise] $::env(VIEWS_REFERENCE)]
  }

  report_port_slacks
}

# Time the ports through the early and late Liberty views of the mode at
# the corner in a wrapper
if {$step eq "model"} {
  read_corner_libs $corner
  set view [expr {$::env(VIEWS_MODE) eq "func" ? "basecaller_$corner" : "basecaller_${corner}_$::env(VIEWS_MODE)"}]
  puts "views_begin liberty"
  read_liberty -max $view_dir/${view}_late.lib
  read_liberty -min $view_dir/${view}_early.lib
  puts "views_end liberty"
  read_verilog $::env(VIEWS_WRAPPER)
  puts "views_begin link"
  link_design basecaller_wrapper
  puts "views_end link"
  source $::env(VIEWS_CONSTRAINTS)

  # Give the driver's delay and slew at the view's clock pin
  report_worst_slack -max
  set clock_pin [get_pins u_block/clk_core]
  puts [format "views_clock_port %.3f %.3f %.3f" [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin slew_max_rise]]
  report_port_slacks
}
puts "views_done $step"
