# Pin placement from the pin plan

set pin_plan [open flow/pins.csv]
set pin_count 0
foreach line [split [read $pin_plan] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] name edge layer x y

  # Lay the pin's long side across its edge
  if {$edge in {west east}} {
    set size {0.084 0.024}
  } else {
    set size {0.024 0.084}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr pin_count
}
close $pin_plan

# Require every signal port in the plan
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      error "pins: [$bterm getName] is not in the pin plan"
    }
  }
}
puts "pins: $pin_count pins placed and fixed from the pin plan"
