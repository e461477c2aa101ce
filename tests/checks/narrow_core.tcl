# Floorplan with a narrower core

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Keep the west three quarters of the core
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set east [expr {[$core xMin] + int(0.75 * $width)}]
$block setCoreArea [odb::Rect "" [$core xMin] [$core yMin] $east [$core yMax]]
puts "narrow_core: core now ends at [ord::dbu_to_microns $east] um"

write_db $::env(BAD_OUTPUT)
puts "narrow_core: wrote $::env(BAD_OUTPUT)"
