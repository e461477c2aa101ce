# Hold repair by path class

# Find the scan inputs that a flop drives, past any buffers, and leave out the
# chain heads, whose paths start at a scan input port
proc scan_hop_pins {} {
  set hops {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[string match SDF* [[$driver getMaster] getName]]} {
        lappend hops $pin
      }
      break
    }
  }
  return $hops
}

# Repair every path to the functional margin while the scan hops are left
# out, then the scan hops to their own margin. Functional endpoints already
# stand above the smaller margin, so the second pass buffers scan hops only.
proc repair_hold_by_class {functional_margin scan_margin} {
  set hops [scan_hop_pins]
  puts [format "hold: %d scan hops at %.1f ps, every other path at %.1f ps" [llength $hops] $scan_margin $functional_margin]
  set_false_path -hold -to $hops
  repair_timing -hold -hold_margin $functional_margin
  unset_path_exceptions -hold -to $hops
  repair_timing -hold -hold_margin $scan_margin
}
