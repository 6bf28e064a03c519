# SCAN CHAIN OF THE NEW REGISTERS
# A new register goes into the chain in front of the nearest chain register that hangs on a leaf buffer
# of its own clock, and so stands in a chain of that clock. That register's scan input now comes from
# the new register's output, as every hop of the chains does.
foreach flop $added_flops {
  set leaf_driver ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf_driver getName] -> clock]} {
    error "eco: [$flop getName] hangs on no leaf buffer of a clock tree"
  }
  lassign [pin_centre $flop] x y
  set next ""
  set best 1e18
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_*_$clock [$leaf getName]]} {
      continue
    }
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set other [$iterm getInst]
      if {[lsearch -exact $added_flops $other] >= 0 || ![string match SDF* [[$other getMaster] getName]]} {
        continue
      }
      if {[[$other findITerm SI] getNet] eq "NULL"} {
        continue
      }
      lassign [pin_centre $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set next $other
      }
    }
  }
  if {$next eq ""} {
    error "eco: no chain register on the clock of [$flop getName]"
  }
  set scan_in [[$next findITerm SI] getNet]
  leave_net [$next findITerm SI]
  join_net [$next findITerm SI] [[$flop findITerm QN] getNet]
  join_net [$flop findITerm SI] $scan_in
  puts "eco: [$flop getName] enters the chain in front of [$next getName]"
}
