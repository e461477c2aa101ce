# Pin placement by edge

set pin_block [ord::get_db_block]
set core [$pin_block getCoreArea]
set pin_halo [ord::microns_to_dbu 2.0]

# Bound each edge by the macros that stand on it
set table_wa_box [[find_macro fakeram7_256x32 u_wa_table/*] getBBox]
set table_ipd_box [[find_macro fakeram7_256x32 u_ipd_table/*] getBBox]
set metric_2_box [[find_macro fakeram7_64x256 u_metric_store/g_bank*2*.u_sram/*] getBBox]
set survivor_1_box [[find_macro fakeram_256x128 u_survivor_store/g_bank*1*.u_sram/*] getBBox]

# Pulse records, clock and reset west, between the emission tables
set low [ord::dbu_to_microns [expr {[$table_wa_box yMax] + $pin_halo}]]
set high [ord::dbu_to_microns [expr {[$table_ipd_box yMin] - $pin_halo}]]
set_io_pin_constraint -pin_names {rec_valid rec_ready rec_data[*] clk_core rst_n} -region left:$low-$high

# Base calls east, above the survivor banks
set low [ord::dbu_to_microns [expr {[$survivor_1_box yMax] + $pin_halo}]]
set high [ord::dbu_to_microns [$core yMax]]
set_io_pin_constraint -pin_names {call_valid call_ready call_data[*]} -region right:$low-$high

# Scan north and south, over the west logic and metric bank 2
set low [ord::dbu_to_microns [expr {[$table_wa_box xMax] + $pin_halo}]]
set high [ord::dbu_to_microns [$metric_2_box xMax]]
set_io_pin_constraint -pin_names {scan_en scan_in[*]} -region top:$low-$high
set_io_pin_constraint -pin_names {scan_out[*]} -region bottom:$low-$high

place_pins -hor_layers M4 -ver_layers M5
