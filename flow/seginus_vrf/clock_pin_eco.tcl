# Register clock pins far from the buffer that drives them, on the routed top.
#
# The timing ECO moves a register clock pin that stands far from its leaf buffer to a
# nearer leaf net of the same gated clock, but it knows leaf nets only by the tree
# builder's leaf names. Small gated clocks have no such nets: their last level is a
# branch net (clknet_3_*), and a register on one can stand far from its buffer. On
# top-final-20, u_collect_ctl.out_fields[1] stood 80 um from the buffer of
# clknet_3_0_0_u_collect_ctl.out_clk, with the other seven registers of that net within
# 6 um of it, and sign-off read 88.5 ps of slew at its clock pin at TT against 60 ps.
#
# Each clock net whose loads are registers (a leaf, whatever its name) is read, and each
# register clock pin further than twice CLOCK_LEAF_LIMIT from the net's driver moves to
# the nearest other such net of the same gated clock, when that net's driver is at most
# half as far and the net has fewer than 24 pins. The nets that lose or gain a pin lose
# their wires, and the router routes them again over the kept wires of every other net
# (eco_route.tcl). With no pin to move, the database is written unchanged.
#
# The input is the route stage's database (ECO_INPUT_ODB); the stage writes ECO_OUTPUT_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
load_design $::env(ECO_INPUT_ODB) 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_um [expr {2 * $::env(CLOCK_LEAF_LIMIT)}]
set max_pins 24

# The gated clock of a clock net, from the tree builder's names (clknet_1_0_0_CLOCK,
# clknet_leaf_12_CLOCK)
proc pin_eco_clock {net} {
  if {[regexp {^clknet_(?:leaf_)?(?:[0-9]+_)*(.*)$} [$net getName] -> clock]} {
    return $clock
  }
  return ""
}

# Driver and register clock pins of a clock net whose loads are all registers or the
# tree builder's dummy loads, or {}
proc pin_eco_leaf {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    return {}
  }
  return [list $driver $sinks]
}

proc pin_eco_distance {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set leaf [pin_eco_leaf $net]
  set clock [pin_eco_clock $net]
  if {$leaf ne "" && $clock ne ""} {
    dict lappend leaves $clock [list $net {*}$leaf]
  }
}

set moves {}
dict for {clock nets} $leaves {
  foreach entry $nets {
    lassign $entry net driver sinks
    foreach iterm $sinks {
      set distance [pin_eco_distance $driver $iterm]
      if {$distance <= $limit_um} {
        continue
      }
      set best ""
      foreach other $nets {
        lassign $other other_net other_driver
        if {$other_net eq $net || [llength [$other_net getITerms]] >= $max_pins} {
          continue
        }
        set d [pin_eco_distance $other_driver $iterm]
        if {$best eq "" || $d < $best_distance} {
          set best $other_net
          set best_distance $d
        }
      }
      if {$best ne "" && 2 * $best_distance <= $distance} {
        lappend moves [list $iterm $net $best $distance $best_distance]
      }
    }
  }
}
utl::info FLW 830 "[llength $moves] register clock pins to move to a nearer clock net"

if {[llength $moves]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set changed [dict create]
  foreach move $moves {
    lassign $move iterm from to distance new_distance
    $iterm disconnect
    $iterm connect $to
    dict set changed [$from getName] $from
    dict set changed [$to getName] $to
    utl::info FLW 831 [format "%s/%s moved from %s (%.1f um from its driver) to %s (%.1f um)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from getName] $distance \
      [$to getName] $new_distance]
  }
  dict for {name net} $changed {
    eco_rip $net
  }
  global_route -end_incremental
  set violations [eco_detailed_route $::env(REPORTS_DIR)/5_8_clock_pins_drc.rpt \
    -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {$violations > 0} {
    utl::error FLW 833 "$violations routing violations after the clock pin moves"
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
utl::info FLW 832 "[llength $moves] clock pins moved; $::env(ECO_OUTPUT_ODB) written"
