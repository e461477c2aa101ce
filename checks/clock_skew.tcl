# Clock arrivals at the registers of one corner

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
source checks/corner_libs.tcl
read_corner_libs $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Estimate clock wires on M5 as the tree step does, because the tree is routed on M4 to M7
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Read the sign-off constraints with the tree propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/basecaller.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "skew_parasitics spef $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "skew_parasitics placement"
}

# Walk the tree from the clock port through buffers, inverters and gates
set buffers 0
set gates 0
set direct 0
set pending [list [[$block findBTerm clk_core] getNet]]
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $name]} {
      if {[string match ICG* $name]} {
        incr gates
      } else {
        incr buffers
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$net getName] eq [[[$block findBTerm clk_core] getNet] getName] && ![$master isBlock]} {
      incr direct
    }
  }
}
puts "skew_tree $buffers $gates $direct"

# Mark the registers that the record and call ports reach through logic alone
set port_registers {}
set inputs [get_ports {rec_valid rec_data[*] call_ready}]
set outputs [get_ports {rec_ready call_valid call_data[*]}]
foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [string map {\\ ""} [get_full_name $cell]] 1
}
foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [string map {\\ ""} [get_full_name $cell]] 1
}

# Print the arrival of the active edge at each flop, midway between early and late
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)([HL])} $master_name -> kind edge]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    puts "skew_missing $name"
    continue
  }
  set transition [expr {$edge eq "H" ? "rise" : "fall"}]
  set late [get_property $pin arrival_max_$transition]
  set early [get_property $pin arrival_min_$transition]
  set plain [string map {\\ ""} $name]
  if {[regexp {^u_acs_array/g_state\[\d+\]\.u_unit/metric\[\d+\]} $plain]} {
    set class metric
  } elseif {[dict exists $port_registers $plain]} {
    set class port
  } else {
    set class other
  }
  puts [format "skew_pin %s %.3f %.3f %s" $class $early $late $plain]
}
