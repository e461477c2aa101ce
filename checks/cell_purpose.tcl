# Inserted cells and their nets

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
source checks/corner_libs.tcl
read_corner_libs $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Read the instance names of the synthesized netlist
array set synthesized {}
set handle [open $::env(CHECK_SYNTH_NAMES)]
while {[gets $handle name] >= 0} {
  set synthesized($name) 1
}
close $handle
puts "cell_purpose_synthesized [array size synthesized]"

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc is_register {master} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net downstream past buffers to the pins and ports that it ends at
proc chain_ends {net} {
  set ends {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        lappend stack [output_net $inst]
      } elseif {[$master isBlock]} {
        lappend ends [list macro [plain [$inst getName]]/$pin]
      } elseif {[is_register $master]} {
        set kind [expr {$pin eq "SI" && [string match SDF* [$master getName]] ? "scan" : "register"}]
        lappend ends [list $kind [plain [$inst getName]]/$pin]
      } else {
        lappend ends [list logic [plain [$inst getName]]/$pin]
      }
    }
  }
  return $ends
}

# Follow a net upstream past buffers to what drives it
proc chain_start {net} {
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set net [input_net $inst]
    } elseif {[$master isBlock]} {
      return [list macro [plain [$inst getName]]]
    } elseif {[is_register $master]} {
      return [list flop [plain [$inst getName]]]
    } else {
      return [list logic [plain [$inst getName]]]
    }
  }
  return [list none loop]
}

# List the timing endpoints in the fanout of a cell's output
proc served_endpoints {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        puts "cell_purpose_error no timing pin on [$inst getName]"
        exit 1
      }
      return [lmap end [get_fanout -from $pin -endpoints_only -flat] {plain [get_full_name $end]}]
    }
  }
  return {}
}

# Collect the buffers, inverters and clock gates from clk_core to the clock pins
set clock_cells [dict create]
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
  puts "cell_purpose_error no port clk_core"
  exit 1
}
set queue [list [$clock_port getNet]]
set seen [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {[is_buffer $master] || $gate} {
      dict set clock_cells [plain [$inst getName]] 1
      lappend queue [output_net $inst]
    }
  }
}
puts "cell_purpose_clock_network [dict size $clock_cells] cells on [dict size $seen] nets"

# Find the inserted cells, leaving out the physical ones
set inserted [dict create]
set physical 0
set kept 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^(TAP|FILLER|DECAP|PHY_EDGE_ROW)} $name]
      || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    incr physical
    continue
  }
  if {[info exists synthesized($name)]} {
    incr kept
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set record [dict create master [$master getName] type [$master getType] area $area \
    clock [dict exists $clock_cells $name] start - ends - served -]
  if {[string match hold* [lindex [split $name /] end]]} {
    set start [chain_start [input_net $inst]]
    set ends [chain_ends [output_net $inst]]
    dict set record start [join $start :]
    dict set record ends [join [lmap end $ends {join $end :}] " "]
    dict set record served [join [served_endpoints $inst] " "]
  }
  dict set inserted $name $record
}
puts "cell_purpose_cells inserted [dict size $inserted] synthesized $kept physical $physical"

# Take the power of every standard cell, as the power report does
set power [dict create]
set standard {0.0 0.0 0.0 0.0}
if {$::env(CHECK_VCD) ne ""} {
  set direct 0
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  set ::clock_tree_built [expr {$direct == 0}]
  puts "cell_purpose_tree $::clock_tree_built"

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::SIGNOFF_MODE func
  read_sdc flow/basecaller.sdc
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -placement
  }

  read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
  report_activity_annotation
  report_power -format json -digits 6 > $::env(CHECK_OUT).power.json

  set scene [sta::cmd_scene]
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
      continue
    }
    set parts [sta::instance_power $inst $scene]
    set standard [lmap sum $standard part $parts {expr {$sum + $part}}]
    set name [plain [$db_inst getName]]
    if {[dict exists $inserted $name]} {
      dict set power $name $parts
    }
  }
  $iterator finish
  puts "cell_purpose_standard_power $standard"
}

# Write one row for each inserted cell
set handle [open $::env(CHECK_OUT) w]
puts $handle "name\tmaster\ttype\tarea_um2\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tstart\tends\tserved"
dict for {name record} $inserted {
  set parts [expr {[dict exists $power $name] ? [dict get $power $name] : {- - - -}}]
  puts $handle [join [concat [list $name [dict get $record master] [dict get $record type] \
    [format %.5f [dict get $record area]] [dict get $record clock]] $parts \
    [list [dict get $record start] [dict get $record ends] [dict get $record served]]] "\t"]
}
close $handle
puts "cell_purpose_written $::env(CHECK_OUT)"
