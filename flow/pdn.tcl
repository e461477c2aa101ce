# Base caller power grid

set build_dir build/flow
set_thread_count 8
read_db $build_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid is sized for a drop well under the 2.5% limit, 15.8 mV at SS.
# Cells: about 160,000 at 0.7 W/mm2 by estimate, and the SRAMs add 11.2 mW
# (2 x 2.0 + 3 x 1.6 + 2 x 1.2) at about 2.3 uA/um2 over their own area.
# Over the core that is J = 1.2 uA/um2 for the cells at 0.63 V.
# A strap of r ohm/um that drains a band of width P and is fed every L um
# drops J * P * r * L^2 / 8.
#   M1 and M2 rails, 28 ohm/um together, 0.54 um band, L = 5.4: 0.1 mV
#   M5 0.12 um, 3.9 ohm/um, P = L = 5.4: 0.1 mV
#   M6 0.288 um, 1.3 ohm/um, P = 5.4, L = 10.8: 0.1 mV
#   M7 0.544 um, 0.74 ohm/um, P = 10.8, L = 21.6: 0.6 mV
#   M8 1.6 um, 0.25 ohm/um, P = 21.6, L = 21.6: 0.4 mV
#   M9 1.6 um, fed over its whole length by the block pins: none
# The via stacks add about 0.5 mV, so each rail drops near 2 mV, an eighth of
# the limit. That leaves room for a cell power four times the estimate.

# Rails and straps over the core, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 cuts to the 45 nm that the deck wants, since pdngen packs them at 34 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Space the V8 cuts wider than pdngen does, or the GDS check of the wires fails.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each SRAM's M4 supply pins to the M5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
