# Leaf clock drivers beside their sinks, after the clock tree is built
#
# The tree builder sets its buffers at the branch points of its tree. In the top, many of
# those points fall on a slice, and legalizing then puts the buffer in a channel beside it,
# up to 100 um from the registers that it clocks (top-final-10: a leaf buffer in the
# channel at 270 um drove registers in the channel at 340 um, and their clock pins saw
# 260 ps of slew at TT). Each leaf net's driver, and the tree builder's dummy loads on that
# net, are moved to the centre of the net's sinks when it stands further from them than
# CLOCK_LEAF_LIMIT um; the legalizer then puts them on the nearest free sites. The net
# that feeds a moved driver grows by as much as the leaf net shrinks, and is driven by a
# branch buffer with a handful of loads.

proc seginus_leaf_sinks {net} {
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      # the net feeds another level of the tree: not a leaf
      return {}
    }
    lappend sinks $iterm
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]] || [llength $sinks] == 0} {
    return {}
  }
  return [list $driver $sinks $dummies]
}

proc seginus_move_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  set leaves 0
  set worst 0.0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    set leaf [seginus_leaf_sinks $net]
    if {$leaf eq ""} {
      continue
    }
    incr leaves
    lassign $leaf driver sinks dummies
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    set box [$driver getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance <= $limit_um} {
      continue
    }
    foreach inst [list $driver {*}$dummies] {
      set master [$inst getMaster]
      set x [expr {int($cx - [$master getWidth] / 2.0)}]
      set y [expr {int($cy - [$master getHeight] / 2.0)}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 791 [format "%s: driver %s moved %.1f um to its %d sinks" \
      [$net getName] [$driver getName] $distance [llength $sinks]]
    incr moved
  }
  utl::info FLW 792 [format "%d of %d leaf clock drivers moved (limit %.0f um, largest distance %.1f um)" \
    $moved $leaves $limit_um $worst]
  return $moved
}

# Worst slew at the clock pins that the tree's nets reach (sinks and the tree's own buffer
# inputs), over the loaded corners, from the current parasitics
proc seginus_report_leaf_slew {limit_ps} {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 794 "no timing pin for clock pin $name"
      }
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $limit_ps} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  utl::info FLW 793 [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
    $worst $worst_pin $over $count $limit_ps]
}
