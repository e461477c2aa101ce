# Base caller power grid

set build_dir build/flow
read_db $build_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]

# The supplies stay on M8 and M9 above the rails, so M3 to M7 are left to
# signals apart from the pads of the via stacks.
#
# The limit is 2.5% of 0.63 V at SS, 15.8 mV (sign-off judges 17.5 mV at TT
# 0.7 V). The cells are taken at 4 W/mm2 where they are densest (report_power
# at TT with default activity gives 3.6 W/mm2 over the placed ACS array),
# which is J = 6.3 uA/um2 at 0.63 V. The SRAMs add 11.2 mW (2 x 2.0 + 3 x 1.6 +
# 2 x 1.2), 1.9 mA on each 256x32 table. A line of r ohm/um that drains a
# band P um wide drops J * P * r * L^2 / 8 when fed at both ends L um apart,
# and four times that when fed at one end only.
#   M1 and M2 rails, 28 ohm/um together, P = 0.54, L = 5.4: 0.4 mV, and
#   1.4 mV where a row ends at an SRAM up to 5.4 um past its last stack
#   Stack from M2 to M9, one cut a level, 81 ohm, 18 uA: 1.5 mV
#   Stacks from M4 to M9 over a table, 29 ohm, at least 35 for 1.9 mA: 1.6 mV
#   M9 straps 1.0 um wide (0.4 ohm/um), fed over their whole length as
#   block pins: none. Fed at bumps 50 um apart instead, a strap that drains
#   its 5.4 um band adds 4.3 mV.
# Each rail drops about 3 mV at the block pins and 7 mV from bumps. That
# leaves room for a cluster of clock gates or drivers that draws several
# times the mean current.
#
# Each net has a strap every 5.4 um, so any window 6.4 um wide holds both.
# That covers the 8.4 um emission tables, the narrowest SRAMs, and keeps
# the rail ends beside every SRAM within 5.4 um of a stack of each net.
#
# The stacks are one cut wide to keep their pads on M3 to M7 narrow. On this
# floorplan they take 2.7% of the M3 tracks, 5.9% of M5 and 6.6% of M7, and
# cut 2.1% of the M4 and 4.0% of the M6 track length.

# Rails and M9 straps over the core, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}

# Stack the rails straight up to M9. The cut pitch of 0.114 um holds at every
# level wherever a via has more than one cut, so V6 meets the deck's 45 nm
# spacing (pdngen packs it at 34 nm) and V8 passes the GDS wire check.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}

# M8 cannot run over the rows. A horizontal strap lies along the rails under
# it and cuts them off from their stacks, which pdngen reports as channels
# that it cannot repair (PDN-0179). The M8 straps stand over the SRAMs, where
# there are no rows, and join the M9 straps that cross each one. They are
# 1.6 um wide, so that pdngen keeps the stacks 1 um clear of them, as the
# deck wants beside any M8 edge of 1 um or more (M8.S.8). At 1.0 um it
# left 0.5 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default -starts_with POWER
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stack each SRAM's M4 supply pins up to the M9 straps that cross it
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen

# Widen the M8 landings of the stacks to at least 0.1 um. pdngen makes them
# 40 nm tall, and the deck wants M8 at least 60 nm wide and 7,520 nm2 in
# area (M8.W.2, M8.A.1). A landing covers the M8 of both vias and the patch
# that pdngen adds for area, which all share one center.
set m8 [[ord::get_db_tech] findLayer M8]
set landing [ord::microns_to_dbu 0.1]
set strap_height [ord::microns_to_dbu 0.5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset pads
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set x 0
      set y 0
      if {![$box isVia]} {
        set shapes [list $box]
      } elseif {[$box getBlockVia] ne "NULL"} {
        lassign [$box getViaXY] x y
        set shapes [[$box getBlockVia] getBoxes]
      } else {
        continue
      }
      foreach shape $shapes {
        if {[$shape getTechLayer] ne $m8 || [$shape getDY] >= $strap_height} {
          continue
        }
        set x1 [expr {$x + [$shape xMin]}]
        set y1 [expr {$y + [$shape yMin]}]
        set x2 [expr {$x + [$shape xMax]}]
        set y2 [expr {$y + [$shape yMax]}]
        set key [expr {($x1 + $x2) / 2}],[expr {($y1 + $y2) / 2}]
        if {[info exists pads($key)]} {
          lassign $pads($key) old_x1 old_y1 old_x2 old_y2
          set x1 [expr {min($x1, $old_x1)}]
          set y1 [expr {min($y1, $old_y1)}]
          set x2 [expr {max($x2, $old_x2)}]
          set y2 [expr {max($y2, $old_y2)}]
        }
        set pads($key) [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set landings [odb::dbSWire_create $net ROUTED]
  set widened 0
  foreach key [array names pads] {
    lassign [split $key ,] center_x center_y
    lassign $pads($key) x1 y1 x2 y2
    if {$x2 - $x1 >= $landing && $y2 - $y1 >= $landing} {
      continue
    }
    set half [expr {$landing / 2}]
    odb::dbSBox_create $landings $m8 [expr {min($x1, $center_x - $half)}] [expr {min($y1, $center_y - $half)}] \
      [expr {max($x2, $center_x + $half)}] [expr {max($y2, $center_y + $half)}] STRIPE
    incr widened
  }
  puts "pdn: widened $widened M8 landings on $net_name"
}

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
