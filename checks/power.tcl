# Power of one activity file at one corner

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
source checks/corner_libs.tcl
read_corner_libs $::env(CHECK_CORNER)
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

# Annotate the activity and report the groups
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation
report_power -digits 4 > $::env(CHECK_REPORT)
report_power -format json -digits 6 > $::env(CHECK_REPORT).json

# Sum the cells by the top-level instance that their flat names begin with
set scene [sta::cmd_scene]
set units [dict create]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set key [list $unit [expr {[$master isBlock] ? [$master getName] : "-"}]]
  if {![dict exists $units $key]} {
    dict set units $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $units $key] count internal switching leakage total
  lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage cell_total
  dict set units $key [list [expr {$count + 1}] [expr {$internal + $cell_internal}] \
    [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]
}
$iterator finish

# Write one row for the standard cells of each unit and one for each SRAM master in it
set handle [open $::env(CHECK_REPORT).units.tsv w]
puts $handle "unit\tmaster\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {key figures} $units {
  puts $handle [join [concat $key $figures] "\t"]
}
close $handle
puts "power_written $::env(CHECK_REPORT)"
