# Top chains after global placement: chain 16 through the core_clk flops and chain 17
# through the apb_clk flops, so chains never mix the clocks.
# SDFH drives QN only and every stage inverts. The order and parity of each chain go to
# scan_chains_top.txt for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::scan_row_band [expr {2.0 * $dbu}]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a port's first pin
proc scan_bterm_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 744 "port [$bterm getName] has no pin shape to end a chain at"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Rows of one band height in alternating directions, north first when going south
proc scan_snake {insts going_south} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list [expr {int($y / $::scan_row_band)}] $x $inst]
  }
  set order {}
  set east 1
  set rows [lsort -unique -integer -decreasing [lmap item $keyed {lindex $item 0}]]
  if {!$going_south} {
    set rows [lreverse $rows]
  }
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $in_row]
    foreach item $in_row {
      lappend order [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# The RTL ties the top's scan outputs low; follow the port back to the tie
proc scan_tie {net {load ""}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $iterm $load]
    }
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      return [scan_tie [$input getNet] $input]
    }
  }
  return {}
}

# Scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 740 "scan flop [$inst getName] is clocked from neither clk nor pclk"
  }
  dict lappend domains $port $inst
}

set report [open $::env(RESULTS_DIR)/scan_chains_top.txt w]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
foreach {chain port} {16 clk 17 pclk} {
  # The flops of one clock gate stay together, since each gated branch of the tree
  # arrives at its own time and every hop between branches needs hold buffers. The
  # branches follow each other from west to east, each in rows of alternating direction.
  set members [dict get $domains $port]
  if {![llength $members]} {
    utl::error FLW 741 "no scan flops on $port for chain $chain"
  }
  set branches [dict create]
  foreach inst $members {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net insts} $branches {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [lindex [scan_center $inst] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $insts]}] $insts]
  }
  # Both scan pins of a chain sit together on the north edge, so the chain leaves its
  # scan_in eastward over the branches east of the pins, returns once from the east end
  # to the west end, and comes back eastward to end beside scan_out. The return is a
  # register-to-register hop with a whole cycle, where the last stage to the port has only
  # the port's budget. The last branch runs south to north, towards the pin.
  lassign [scan_bterm_center [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
  set east_part {}
  set west_part {}
  foreach item [lsort -real -index 0 $keyed] {
    if {[lindex $item 0] >= $pin_x} {
      lappend east_part $item
    } else {
      lappend west_part $item
    }
  }
  set branch_order [concat $east_part $west_part]
  set order {}
  set going_south [expr {[llength $branch_order] % 2 == 0}]
  foreach item $branch_order {
    set order [concat $order [scan_snake [lindex $item 1] $going_south]]
    set going_south [expr {!$going_south}]
  }

  # A synchronizer's first stage must not end a chain, so it trades places with the
  # nearest earlier stage that is not one.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0 && [string match {*_sync.stage\[0\]*} [[lindex $order $i] getName]]} {incr i -1} {}
  if {$i != $last} {
    set keep [lindex $order $i]
    lset order $i [lindex $order $last]
    lset order $last $keep
  }

  # scan_in to the first stage, each QN to the next
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Last QN to scan_out in place of the tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set found [scan_tie [$scan_out getNet]]
  if {![llength $found]} {
    utl::error FLW 742 "scan_out\[$chain\] is not tied off, so it cannot end a chain"
  }
  lassign $found tie load
  set tie_net [$tie getNet]
  if {$load eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    lassign [scan_center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $tie disconnect
    [$buffer findITerm Y] connect $tie_net
    [$buffer findITerm A] connect $previous_net
    odb::dbInst_destroy [$tie getInst]
  } else {
    $load disconnect
    $load connect $previous_net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
  puts $report "chain $chain clock $port length [llength $order] $parity"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 743 "scan chain $chain ($port): [llength $order] flops, scan_out is scan_in $parity"
}
close $report
