# Port timing views of one corner and mode

# The caller has read the corner's Liberty, the database and the corner's
# SPEF, and sets corner, mode and view_dir.
set period [dict get {func 1111 shift 10000} $mode]
set clock_name clk_core
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Time every port against a virtual clock of the same period, with no
# uncertainty and no external delay, so that each port path gives its arc
# directly. The derates are those of the sign-off constraints, so the arcs
# already carry the block's OCV.
create_clock -name $clock_name -period $period [get_ports $clock_name]
set_propagated_clock [get_clocks $clock_name]
create_clock -name port_clock -period $period
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -early -net_delay $early_derate
set_timing_derate -late -net_delay $late_derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan_en low in func. In shift leave it free, so that it gets its
# setup and hold at the SE pins and the clock gates. Held at 1, it would
# stop OpenSTA passing the rising clock edge through the clock gates and
# leave the gated registers untimed, the ends of every chain among them.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Sort the ports
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne $clock_name && !($name eq "scan_en" && $mode eq "func")} {
    lappend inputs $name
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set_input_delay 0 -clock port_clock [get_ports $inputs]
set_output_delay 0 -clock port_clock [get_ports $outputs]
set_input_transition 10 [get_ports $inputs]
set_load 4 [get_ports $outputs]
report_worst_slack -max

# Read the load of each input's net, which becomes its pin capacitance
proc net_load {name} {
  return [expr {1e15 * [[get_nets $name] capacitance [sta::cmd_scene] max]}]
}
set loads [dict create]
foreach name [concat $clock_name $inputs] {
  dict set loads $name [net_load $name]
}

# Time the drivers alone on lumped loads, as a top reads them on the Liberty
# view's pins: three buffers on the clock pin and the specification's driver
# on the lightest and the heaviest input. A small design of ports alone is
# timed in sta for this, because a driving cell adds only its delay beyond
# that at no load.
set clock_drivers {BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set data_driver BUFx4_ASAP7_75t_L
set data_loads [lsort -real [lmap name $inputs {dict get $loads $name}]]
set probes {}
foreach driver $clock_drivers {
  lappend probes [list $driver [dict get $loads $clock_name]]
}
lappend probes [list $data_driver [lindex $data_loads 0]] [list $data_driver [lindex $data_loads end]]
set probe_dir [file join [file dirname $view_dir] driver_probe_${corner}_$mode]
file mkdir $probe_dir
set handle [open $probe_dir/drivers.v w]
set indices [lsearch -all $probes *]
puts $handle "module drivers ([join [concat [lmap index $indices {set _ a$index}] [lmap index $indices {set _ y$index}]] {, }]);"
foreach index $indices {
  puts $handle "  input a$index;"
  puts $handle "  output y$index;"
  puts $handle "  assign y$index = a$index;"
}
puts $handle "endmodule"
close $handle
set handle [open $probe_dir/drivers.tcl w]
puts $handle "read_liberty $liberty_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz"
puts $handle "read_verilog $probe_dir/drivers.v"
puts $handle "link_design drivers"
puts $handle "create_clock -name probe -period 1000"
puts $handle "set_input_delay 0 -clock probe \[all_inputs\]"
puts $handle "set_output_delay 0 -clock probe \[all_outputs\]"
foreach index $indices {
  lassign [lindex $probes $index] driver load
  puts $handle "set_driving_cell -lib_cell $driver -pin Y \[get_ports a$index\]"
  puts $handle "set_load $load \[get_ports y$index\]"
}
puts $handle "report_checks"
foreach index $indices {
  set pin "\[sta::find_pin y$index\]"
  puts $handle "puts \"driver_probe $index \[get_property $pin slew_max_rise\] \[get_property $pin slew_max_fall\] \[get_property $pin arrival_max_rise\]\""
}
close $handle
set measured [dict create]
foreach line [split [exec sta -no_init -exit $probe_dir/drivers.tcl 2>@1] "\n"] {
  if {[regexp {^driver_probe (\d+) ([\d.]+) ([\d.]+) ([\d.]+)} $line -> index rise fall delay]} {
    dict set measured $index [list $rise $fall $delay]
  }
}
if {[dict size $measured] != [llength $probes]} {
  error "characterise: the driver probe in $probe_dir gave [dict size $measured] of [llength $probes] results"
}

# Lay the grid. The clock axis holds the rise slews of the three clock
# drivers, the data axis the specification's driver from the lightest to
# the heaviest input and twice beyond, and the loads are the specification's
# 4 and 12 fF with 24 fF.
proc rounded {value} {
  return [format %.3f $value]
}
set clock_points [lsort -real -index 1 [lmap index {0 1 2} {
  list [lindex $clock_drivers $index] [lindex [dict get $measured $index] 0] [lindex [dict get $measured $index] 2]
}]]
set clock_slews [lmap point $clock_points {rounded [lindex $point 1]}]
set data_low [tcl::mathfunc::min {*}[lrange [dict get $measured 3] 0 1]]
set data_high [tcl::mathfunc::max {*}[lrange [dict get $measured 4] 0 1]]
set data_slews [list [rounded $data_low] [rounded $data_high] [rounded [expr {2 * $data_high}]]]
set output_loads {4 12 24}
puts "characterise: $mode at $corner, clock drivers [lmap point $clock_points {lindex $point 0}], slews $clock_slews ps, data slews $data_slews ps, loads $output_loads fF"

# Return the slack of the worst path, or nothing
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Find the outputs that each input reaches without a register
set combinational [dict create]
foreach input $inputs {
  foreach path [find_timing_paths -from [get_ports $input] -to [get_clocks port_clock] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1] {
    dict lappend combinational $input [get_full_name [get_property $path endpoint]]
  }
}
puts "characterise: combinational arcs [dict size $combinational] inputs, [dict values $combinational]"

# Time each point of the grid with the clock driver in place, so that the
# driver sees the clock net's RC as in flat timing. Setup and hold come as
# constraints at the clock pin, clock-to-output as the arrival at the output.
# Each arc is then given less the driver's own delay on the lumped pin load,
# derated as the OCV does, because a top adds that delay in front of the view.
# The SPEF is read again before each new load, because sta keeps the output
# nets' reduced parasitics of the load that it timed first.
set table [dict create]
set start [clock seconds]
foreach load_index {0 1 2} load $output_loads {
  if {$load_index > 0} {
    read_spef $view_dir/basecaller_$corner.spef
  }
  set_load $load [get_ports $outputs]
  set data_index $load_index
  set_input_transition [lindex $data_slews $data_index] [get_ports $inputs]
  foreach clock_index {0 1 2} point $clock_points {
    lassign $point clock_driver clock_slew driver_delay
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports $clock_name]
    set early_driver [expr {$early_derate * $driver_delay}]
    set late_driver [expr {$late_derate * $driver_delay}]
    foreach input $inputs {
      foreach edge {rise fall} {
        set setup [worst_slack -${edge}_from [get_ports $input] -to [get_clocks $clock_name] -path_delay max]
        set hold [worst_slack -${edge}_from [get_ports $input] -to [get_clocks $clock_name] -path_delay min]
        if {$setup ne ""} {
          dict set table $input setup $edge $clock_index $data_index [expr {$period - $setup + $early_driver}]
        }
        if {$hold ne ""} {
          dict set table $input hold $edge $clock_index $data_index [expr {-$hold - $late_driver}]
        }
      }
    }
    foreach output $outputs {
      set pin [sta::find_pin $output]
      foreach edge {rise fall} {
        set late [worst_slack -from [get_clocks $clock_name] -${edge}_to [get_ports $output] -path_delay max]
        set early [worst_slack -from [get_clocks $clock_name] -${edge}_to [get_ports $output] -path_delay min]
        if {$late ne ""} {
          dict set table $output late $edge $clock_index $data_index [expr {$period - $late - $late_driver}]
          dict set table $output late_slew $edge $clock_index $data_index [get_property $pin slew_max_$edge]
        }
        if {$early ne ""} {
          dict set table $output early $edge $clock_index $data_index [expr {$early - $early_driver}]
          dict set table $output early_slew $edge $clock_index $data_index [get_property $pin slew_min_$edge]
        }
      }
    }
    puts "characterise: timed $clock_driver on the clock ($clock_slew ps), data slew [lindex $data_slews $data_index] ps, load $load fF, [expr {[clock seconds] - $start}] s"
  }

  # Time the combinational arcs at this load over the data slews
  foreach data_index {0 1 2} data_slew $data_slews {
    set_input_transition $data_slew [get_ports $inputs]
    dict for {input reached} $combinational {
      foreach output $reached {
        set pin [sta::find_pin $output]
        foreach from {rise fall} {
          foreach to {rise fall} {
            set late [worst_slack -${from}_from [get_ports $input] -${to}_to [get_ports $output] -path_delay max]
            set early [worst_slack -${from}_from [get_ports $input] -${to}_to [get_ports $output] -path_delay min]
            if {$late ne ""} {
              dict set table $input>$output late $from $to $data_index $load_index [expr {$period - $late}]
              dict set table $input>$output late_slew $from $to $data_index $load_index [get_property $pin slew_max_$to]
            }
            if {$early ne ""} {
              dict set table $input>$output early $from $to $data_index $load_index $early
              dict set table $input>$output early_slew $from $to $data_index $load_index [get_property $pin slew_min_$to]
            }
          }
        }
      }
    }
  }
}

# Format one table of the grid, rows by the first index
proc values {entries} {
  set rows {}
  foreach first {0 1 2} {
    set row {}
    foreach second {0 1 2} {
      lappend row [format %.3f [dict get $entries $first $second]]
    }
    lappend rows "\"[join $row {, }]\""
  }
  return "values ([join $rows {, }]);"
}

proc index_line {name points} {
  return "$name (\"[join $points {, }]\");"
}

# Read the nominal conditions of the kit's corner
set handle [open "|zcat $liberty_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz"]
set conditions [dict create]
while {[gets $handle line] >= 0 && [dict size $conditions] < 3} {
  if {[regexp {^\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-\d.]+)} $line -> key value]} {
    dict set conditions $key $value
  }
}
catch {close $handle}

# Group the ports into buses
set buses [dict create]
foreach name [concat $clock_name scan_en $inputs $outputs] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}

# Write the early and the late view. Both carry the same setup and hold,
# and they differ in the delays to the outputs. The func views keep their
# names, and the shift views carry the mode in theirs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set view_name [expr {$mode eq "func" ? "basecaller_$corner" : "basecaller_${corner}_$mode"}]
foreach side {early late} {
  set path $view_dir/${view_name}_$side.lib
  set handle [open $path w]
  puts $handle "library (${view_name}_$side) {"
  puts $handle "  delay_model : table_lookup;"
  puts $handle "  time_unit : \"1ps\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "  current_unit : \"1mA\";"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  leakage_power_unit : \"1pW\";"
  puts $handle "  capacitive_load_unit (1, ff);"
  foreach edge {rise fall} {
    puts $handle "  input_threshold_pct_$edge : 50;"
    puts $handle "  output_threshold_pct_$edge : 50;"
    puts $handle "  slew_lower_threshold_pct_$edge : 10;"
    puts $handle "  slew_upper_threshold_pct_$edge : 90;"
  }
  puts $handle "  slew_derate_from_library : 1;"
  dict for {key value} $conditions {
    puts $handle "  $key : $value;"
  }
  puts $handle "  lu_table_template (constraint) {"
  puts $handle "    variable_1 : related_pin_transition;"
  puts $handle "    variable_2 : constrained_pin_transition;"
  puts $handle "    [index_line index_1 $clock_slews]"
  puts $handle "    [index_line index_2 $data_slews]"
  puts $handle "  }"
  puts $handle "  lu_table_template (clocked) {"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    [index_line index_1 $clock_slews]"
  puts $handle "    [index_line index_2 $output_loads]"
  puts $handle "  }"
  puts $handle "  lu_table_template (combinational) {"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    [index_line index_1 $data_slews]"
  puts $handle "    [index_line index_2 $output_loads]"
  puts $handle "  }"
  dict for {base bits} $buses {
    puts $handle "  type ($base) {"
    puts $handle "    base_type : array;"
    puts $handle "    data_type : bit;"
    puts $handle "    bit_width : [llength $bits];"
    puts $handle "    bit_from : [tcl::mathfunc::max {*}$bits];"
    puts $handle "    bit_to : [tcl::mathfunc::min {*}$bits];"
    puts $handle "    downto : true;"
    puts $handle "  }"
  }
  puts $handle "  cell (basecaller) {"
  puts $handle "    area : [format %.3f $area];"
  puts $handle "    is_macro_cell : true;"
  puts $handle "    dont_touch : true;"
  puts $handle "    dont_use : true;"
  puts $handle "    pin ($clock_name) {"
  puts $handle "      direction : input;"
  puts $handle "      clock : true;"
  puts $handle "      capacitance : [format %.4f [dict get $loads $clock_name]];"
  puts $handle "    }"
  if {"scan_en" ni $inputs} {
    puts $handle "    pin (scan_en) {"
    puts $handle "      direction : input;"
    puts $handle "      capacitance : [format %.4f [net_load scan_en]];"
    puts $handle "    }"
  }

  # Write each bus and each single port, with its arcs
  set written {}
  foreach name [concat $inputs $outputs] {
    set base [expr {[regexp {^(\w+)\[\d+\]$} $name -> base] ? $base : ""}]
    set direction [expr {$name in $inputs ? "input" : "output"}]
    set indent ""
    if {$base ne ""} {
      if {$base in $written} {
        continue
      }
      lappend written $base
      puts $handle "    bus ($base) \{"
      puts $handle "      bus_type : $base;"
      puts $handle "      direction : $direction;"
      set members [lsort -integer -decreasing [dict get $buses $base]]
      set names [lmap bit $members {format "%s\[%d\]" $base $bit}]
      set indent "  "
    } else {
      set names [list $name]
    }
    foreach member $names {
      puts $handle "$indent    pin (\"$member\") {"
      puts $handle "$indent      direction : $direction;"
      if {$direction eq "input"} {
        puts $handle "$indent      capacitance : [format %.4f [dict get $loads $member]];"
        foreach check {setup hold} {
          if {![dict exists $table $member $check]} {
            continue
          }
          puts $handle "$indent      timing () {"
          puts $handle "$indent        related_pin : \"$clock_name\";"
          puts $handle "$indent        timing_type : ${check}_rising;"
          foreach edge {rise fall} {
            if {[dict exists $table $member $check $edge]} {
              puts $handle "$indent        ${edge}_constraint (constraint) {"
              puts $handle "$indent          [values [dict get $table $member $check $edge]]"
              puts $handle "$indent        }"
            }
          }
          puts $handle "$indent      }"
        }
      } else {
        puts $handle "$indent      capacitance : 0;"
        if {[dict exists $table $member $side]} {
          puts $handle "$indent      timing () {"
          puts $handle "$indent        related_pin : \"$clock_name\";"
          puts $handle "$indent        timing_type : rising_edge;"
          foreach edge {rise fall} {
            if {[dict exists $table $member $side $edge]} {
              puts $handle "$indent        cell_$edge (clocked) {"
              puts $handle "$indent          [values [dict get $table $member $side $edge]]"
              puts $handle "$indent        }"
              puts $handle "$indent        ${edge}_transition (clocked) {"
              puts $handle "$indent          [values [dict get $table $member ${side}_slew $edge]]"
              puts $handle "$indent        }"
            }
          }
          puts $handle "$indent      }"
        }

        # Give each input that reaches this output its combinational arc,
        # the worse of the two input edges for each output edge
        dict for {input reached} $combinational {
          if {$member ni $reached} {
            continue
          }
          set arcs [dict get $table $input>$member]
          puts $handle "$indent      timing () {"
          puts $handle "$indent        related_pin : \"$input\";"
          puts $handle "$indent        timing_type : combinational;"
          puts $handle "$indent        timing_sense : non_unate;"
          foreach to {rise fall} {
            foreach kind [list $side ${side}_slew] label [list cell_$to ${to}_transition] {
              set merged [dict create]
              foreach first {0 1 2} {
                foreach second {0 1 2} {
                  set found {}
                  foreach from {rise fall} {
                    if {[dict exists $arcs $kind $from $to $first $second]} {
                      lappend found [dict get $arcs $kind $from $to $first $second]
                    }
                  }
                  if {[llength $found]} {
                    dict set merged $first $second [expr {$side eq "late" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
                  }
                }
              }
              if {[dict size $merged]} {
                puts $handle "$indent        $label (combinational) {"
                puts $handle "$indent          [values $merged]"
                puts $handle "$indent        }"
              }
            }
          }
          puts $handle "$indent      }"
        }
      }
      puts $handle "$indent    }"
    }
    if {$base ne ""} {
      puts $handle "    \}"
    }
  }
  puts $handle "  }"
  puts $handle "}"
  close $handle
  puts "characterise: wrote $path"
}
