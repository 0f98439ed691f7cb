# Nets left without wires

# List the signal nets that join two or more pins and carry no wire
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] == "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
