# Base caller constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "basecaller.sdc: unknown mode $mode"
}

# Clock. The grade's period in func is 1000 ps (1 GHz). CLOCK_PERIOD_PS, as a
# Tcl or environment variable, times the same layout at another period, such
# as the 1111 ps of the 900 MHz grade.
if {[info exists ::CLOCK_PERIOD_PS]} {
  set func_period $::CLOCK_PERIOD_PS
} elseif {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set func_period $::env(CLOCK_PERIOD_PS)
} else {
  set func_period 1000
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $func_period
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, because their Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drive every input, clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the pulse record interface
set_load 4 [get_ports rec_ready]

# Load the base call interface
set_load 12 [get_ports {call_valid call_data[*]}]

# Load the scan outputs
set_load 4 [get_ports {scan_out[*]}]

# Keep scan_en low in func, so that the scan inputs of the flops and the test
# enables of the clock gates are not timed as functional paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Keep scan_en high in shift, so that only the chains carry data and every
# clock gate stays open while the chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Pulse records in, west edge
set_input_delay {*}$outside -max 445 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# Base calls out, east edge
set_input_delay {*}$outside -max 555 [get_ports call_ready]
set_input_delay {*}$outside -min 0 [get_ports call_ready]
set_output_delay {*}$outside -max 610 [get_ports {call_valid call_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {call_valid call_data[*]}]

# Reset, east edge. rec_ready and call_valid are both ANDed with the raw
# rst_n, which feeds through to both. The egress and its AND sit beside the
# east pins, so rst_n to call_valid has 1000 - 610 - 33 = 357 ps for the port
# buffers and the AND. rst_n to rec_ready has 1000 - 500 - 33 = 467 ps for
# about 270 um of buffered wire to the west edge. 180 ps is kept for the top,
# as in the 900 MHz grade.
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports get fixed budgets on each side of the tester or the neighbouring
# block, 2000 ps in shift (20% of the test clock) and 222.2 ps in func. The
# func budget stays that of the 900 MHz grade at every period, because the
# neighbours set it, as they set the record and call budgets. In func the
# chains are idle, but the scan inputs of the flops are still checked.
if {$mode eq "shift"} {
  set scan_share 2000
} else {
  set scan_share 222.2
}
set_input_delay {*}$outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_share [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
