# Base caller detailed route

set build_dir build/flow
read_db $build_dir/5_1_grt.odb
source flow/setup.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/basecaller_flow.sdc

set start [clock seconds]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route. The settings keep signals on M2 to M7, under the M8 and M9 straps.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route_detail: detailed_route done, [expr {[clock seconds] - $start}] s"

# Count the violations that the router left
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
puts "route_detail: $violations violations left"

check_antennas -report_file $report_dir/route_antennas.rpt

write_db $build_dir/5_route.odb
puts "route_detail: wrote $build_dir/5_route.odb"
