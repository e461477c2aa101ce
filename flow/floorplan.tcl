# Base caller floorplan

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
source flow/setup.tcl
read_verilog $build_dir/synth.v
link_design basecaller
read_sdc flow/basecaller_flow.sdc

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# Sum the synthesized area by unit
set macro_area 0.0
set cell_area 0.0
array set unit_area {}
array set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
    set unit_cells($unit) 0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  incr unit_cells($unit)
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2" $macro_area $cell_area]
foreach unit [lsort [array names unit_area]] {
  if {$unit_cells($unit) > 10} {
    puts [format "floorplan:   %-20s %7d cells %8.0f um2" $unit $unit_cells($unit) $unit_area($unit)]
  }
}

# Set the outline frozen at RTL freeze
set core_width 268.488
set core_height 167.940
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.2f%% utilization" $core_width $core_height \
  $die_width $die_height [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/settings.tcl

# Find each SRAM by its wrapper
set table_wa [find_macro fakeram7_256x32 u_wa_table/*]
set table_ipd [find_macro fakeram7_256x32 u_ipd_table/*]
set metric_bank_0 [find_macro fakeram7_64x256 u_metric_store/g_bank*0*.u_sram/*]
set metric_bank_1 [find_macro fakeram7_64x256 u_metric_store/g_bank*1*.u_sram/*]
set metric_bank_2 [find_macro fakeram7_64x256 u_metric_store/g_bank*2*.u_sram/*]
set survivor_bank_0 [find_macro fakeram_256x128 u_survivor_store/g_bank*0*.u_sram/*]
set survivor_bank_1 [find_macro fakeram_256x128 u_survivor_store/g_bank*1*.u_sram/*]

# Read the macro sizes from their masters
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $table_wa] table_width table_height
lassign [master_size $metric_bank_0] metric_width metric_height
lassign [master_size $survivor_bank_0] survivor_width

# The rows are cut 2 um around every macro.
set halo 2.0

# A 64x256 bank has 521 pins on its 46.8 um edge, all on M4. About half run
# straight on into the array, and the rest turn onto M5 to leave the pin span,
# a quarter north and a quarter south. The two directions can share a track,
# so they need 521 / 4 = 130 tracks at the 0.048 um M5 pitch, 6.3 um. Room for
# four hold buffers on each of the 265 inputs at half density adds 4 um, so
# each of these banks gets a channel of 10 um on its pin edge.
set channel 10.0

# Place the survivor banks in the last 50 um, facing a traceback channel
set survivor_zone 50.0
set x_survivor_0 [expr {ceil(($core_width - $survivor_zone) / $site_width) * $site_width}]
set x_survivor_1 [expr {$core_width - $survivor_width}]

# Place metric banks 0 and 1 against the survivor banks, with only the halos between
set x_metric_east [expr {$x_survivor_0 - 2 * $halo - $metric_width}]

# Split the rest of the width between the west logic and the ACS array by area
set west_area 0.0
foreach unit {u_ingress u_config u_branch_metric} {
  if {[info exists unit_area($unit)]} {
    set west_area [expr {$west_area + $unit_area($unit)}]
  }
}
set array_area 0.0
foreach unit {u_acs_array u_min_search} {
  if {[info exists unit_area($unit)]} {
    set array_area [expr {$array_area + $unit_area($unit)}]
  }
}
set free_width [expr {$x_metric_east - $channel - $table_width - $metric_width - $channel}]
if {$free_width < 20} {
  error "floorplan: only $free_width um left for the west logic and the ACS array"
}
set west_width [expr {$free_width * $west_area / ($west_area + $array_area)}]
set x_metric_west [expr {$table_width + $west_width}]
set x_array_west [expr {$x_metric_west + $metric_width + $channel}]
set x_array_east [expr {$x_metric_east - $channel}]
puts [format "floorplan: west logic %.1f um, ACS array %.1f to %.1f um" $west_width $x_array_west $x_array_east]

# Place one macro at a core coordinate. place_macro puts its M4 pins on track,
# which can lift a macro that is flush with the top edge out of the core by a
# few nm, so such a macro is placed again one M4 pitch lower.
proc place_at {inst x y orientation} {
  global margin site_width
  set x [expr {$margin + round($x / $site_width) * $site_width}]
  set y [expr {$margin + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  if {[[$inst getBBox] yMax] > $core_top} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation -allow_overlap
  }
}

# Emission tables at the west edge, pins east
place_at $table_wa 0 0 MY
place_at $table_ipd 0 [expr {$core_height - $table_height}] MY

# Metric bank 2 at mid-height west of the array, pins east
set y_metric_2 [expr {round(($core_height - $metric_height) / 2 / $row_height) * $row_height}]
place_at $metric_bank_2 $x_metric_west $y_metric_2 MY

# Metric banks 0 and 1 east of the array, south and north, pins west
place_at $metric_bank_0 $x_metric_east 0 R0
place_at $metric_bank_1 $x_metric_east [expr {$core_height - $metric_height}] R0

# Survivor banks at the south-east corner, pins facing each other
place_at $survivor_bank_0 $x_survivor_0 0 MY
place_at $survivor_bank_1 $x_survivor_1 0 R0

foreach inst [list $table_wa $table_ipd $metric_bank_0 $metric_bank_1 $metric_bank_2 $survivor_bank_0 $survivor_bank_1] {
  set box [$inst getBBox]
  puts [format "floorplan: %-45s %s at %.3f %.3f, %s" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getPlacementStatus]]
}

# Keep logic out of the pin channels during global placement. The blockages
# are soft, so hold buffers can still be legalized next to the pins.
proc soft_blockage {x1 y1 x2 y2} {
  global margin
  set box [list [expr {$margin + $x1}] [expr {$margin + $y1}] [expr {$margin + $x2}] [expr {$margin + $y2}]]
  create_blockage -region $box -soft
}
soft_blockage [expr {$x_metric_west + $metric_width + $halo}] [expr {$y_metric_2 - $halo}] \
  [expr {$x_metric_west + $metric_width + $channel}] [expr {$y_metric_2 + $metric_height + $halo}]
soft_blockage [expr {$x_metric_east - $channel}] 0 [expr {$x_metric_east - $halo}] [expr {$metric_height + $halo}]
soft_blockage [expr {$x_metric_east - $channel}] [expr {$core_height - $metric_height - $halo}] \
  [expr {$x_metric_east - $halo}] $core_height

# Cut the rows around the macros and add taps and end caps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform_dir/openRoad/tapcell.tcl

# Place the pins from the plan
source flow/pins.tcl

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
