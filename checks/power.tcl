# Standard-cell power from one activity file

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
source checks/corner_libs.tcl
read_corner_libs TT
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Propagate the clock once a tree stands between the port and the flops
set direct 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
set ::clock_tree_built [expr {$direct == 0}]
puts "power_tree $::clock_tree_built"

# Estimate clock wires on M5 as the tree step does, because the tree is routed on M4 to M7
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Read the sign-off constraints and the parasitics
set ::SIGNOFF_MODE func
read_sdc flow/basecaller.sdc
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "power_parasitics spef $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "power_parasitics placement"
}

# Annotate the activity and report
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation
report_power -digits 4 > $::env(CHECK_REPORT)
report_power -format json -digits 6 > $::env(CHECK_REPORT).json
puts "power_written $::env(CHECK_REPORT)"
