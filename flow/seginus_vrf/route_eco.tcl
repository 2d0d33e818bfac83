# Last routing violations of the top, cleared on the routed database.
#
# The detailed router stops after a fixed number of rounds (config.mk). What it leaves
# are mostly signal wires against the M3 landings of the grid's M2 to M7 via stacks,
# which no further round moved in top-route-8. For each violation left in the router's
# report:
#   - where a supply net is one side, the grid vias with a cut or landing on M3 that
#     touch the marker are removed; the rail stays joined to the M7 straps by the stacks
#     either side of it, and the signal wire is left as it is
#   - where only signal nets are named, or a supply and signal nets meet on another
#     layer than M3, the signal nets lose their wires and the router routes them
#     again, and must then report nothing
#   - a grid via that is the last stack of its rail piece stays, since removing it
#     would leave the rail unpowered; its marker is left and counted
#   - a Recheck marker (one net, an area the router left unchecked) is logged and left
#     to sign-off's routing and LVS checks
# Each removed via is logged.
#
# A round reads the router's report named by ECO_DRC_REPORT (by default that of the
# detailed route, 5_route_drc.rpt). Where its own route leaves violations, the round
# writes the database with them (FLW-0786) and the flow runs another round on its report,
# 5_route_eco_drc.rpt; a round that leaves violations and is the last allowed
# (ECO_LAST_ROUND = 1) stops with an error instead (FLW-0777).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set report_file $::env(ECO_DRC_REPORT)
}
utl::info FLW 787 "markers read from $report_file"
set layer_name $::env(REPAIR_PDN_VIA_LAYER)

# Markers: type, sources and box of each
set markers {}
set file [open $report_file]
set type ""
set sources {}
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {srcs: (.*)$} $line -> text]} {
    set sources {}
    # Split on blanks, not read as a Tcl list, which would drop the backslashes of escaped
    # bus names (mem_bus_data\[132\])
    foreach item [split [string trim $text]] {
      if {[regexp {^net:(.*)$} $item -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $sources [list $x1 $y1 $x2 $y2] $layer]
  } elseif {[string trim $line] ne "" && ![string match "*violation type*" $line]} {
    utl::error FLW 770 "unread line in $report_file: $line"
  }
}
close $file
utl::info FLW 771 "[llength $markers] violations in the router's report"
if {![llength $markers]} {
  utl::info FLW 772 "nothing to clear; database unchanged"
  exit
}

proc eco_via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# A rail piece must keep one whole stack up to the straps. Stacks are counted on each
# M2 rail piece by their M2 to M3 cuts, one stack for each group of cuts closer than
# 1 um; a marker whose removal would take a rail piece's last stack keeps its vias,
# and its signal nets are routed again instead.
set rail_layer [[[ord::get_db_tech] findRoutingLayer 2] getName]
set rails [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $rail_layer} {
        continue
      }
      set yc [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      dict lappend rails [list $name $yc] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
# The rail piece under a point, found among the rails centred on its row
proc eco_rail_of {net x y} {
  foreach dy {0 -1 1 -2 2} {
    set key [list [$net getName] [expr {$y + $dy}]]
    if {![dict exists $::rails $key]} {
      continue
    }
    foreach rail [dict get $::rails $key] {
      lassign $rail xl yl xh yh
      if {$x >= $xl && $x <= $xh} {
        return $rail
      }
    }
  }
  return {}
}
set stacks [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [eco_via_layers $sbox] ne [list $rail_layer $layer_name]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set rail [eco_rail_of $net $x $y]
      if {![llength $rail]} {
        continue
      }
      dict lappend stacks [list $name $rail] [expr {$x / $dbu}]
    }
  }
}
proc eco_stack_count {positions} {
  set count 0
  set last ""
  foreach x [lsort -real $positions] {
    if {$last eq "" || $x - $last >= 1.0} {
      incr count
    }
    set last $x
  }
  return $count
}

# Grid vias on the marker's layer, within one pitch of spacing of the marker
set bloat [expr {int(0.05 * $dbu)}]
set removed 0
set kept 0
set signal_nets [dict create]
set rechecks 0
foreach marker $markers {
  lassign $marker type sources box layer
  lassign $box x1 y1 x2 y2
  # A Recheck marker names one net and no second shape: the router left that area
  # unchecked in its last round. Routing the net again ran the router over the whole top
  # for over twenty minutes with no end in sight (top-route-12), so the marker is logged
  # and left to sign-off's routing and LVS checks, which read the layout itself.
  if {$type eq "Recheck"} {
    utl::warn FLW 784 "Recheck marker of [join $sources] at ($x1, $y1) on $layer left to sign-off"
    incr rechecks
    continue
  }
  set mx1 [expr {int(round($x1 * $dbu)) - $bloat}]
  set my1 [expr {int(round($y1 * $dbu)) - $bloat}]
  set mx2 [expr {int(round($x2 * $dbu)) + $bloat}]
  set my2 [expr {int(round($y2 * $dbu)) + $bloat}]
  set supplies {}
  set signals {}
  foreach name $sources {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 773 "net $name of a marker is not in the design"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    } else {
      lappend signals $net
    }
  }
  if {![llength $supplies]} {
    foreach net $signals {
      dict set signal_nets [$net getName] $net
    }
    continue
  }
  # Grid vias are cleared on $layer_name only. A marker on another layer between a
  # supply and a signal net (on make signoff's top after the timing ECO's route: an M5
  # wire of a signal net beside a VDD strap on M5) leaves the supply's shape as it is
  # and sends the signal nets back to the router, which routes them clear of it.
  if {$layer ne $layer_name} {
    if {![llength $signals]} {
      utl::error FLW 774 "$type between $sources on $layer: only supply nets, and grid vias are cleared on $layer_name only"
    }
    utl::info FLW 788 "$type between $sources on $layer: the supply shape stays; [join [lmap net $signals {$net getName}]] routed again"
    # Routed again over open ground, the net took the same via beside the slice's M6 strap
    # in every round on run 29's top, so the marker's area on that layer is closed first
    set keep_out [expr {int(0.2 * $dbu)}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {$mx1 - $keep_out}] [expr {$my1 - $keep_out}] [expr {$mx2 + $keep_out}] [expr {$my2 + $keep_out}]
    utl::info FLW 789 [format "%s closed to routing from (%.3f, %.3f) to (%.3f, %.3f)" $layer \
      [expr {($mx1 - $keep_out) / double($dbu)}] [expr {($my1 - $keep_out) / double($dbu)}] \
      [expr {($mx2 + $keep_out) / double($dbu)}] [expr {($my2 + $keep_out) / double($dbu)}]]
    foreach net $signals {
      dict set signal_nets [$net getName] $net
    }
    continue
  }
  set candidates {}
  set last_stack 0
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[lsearch -exact [eco_via_layers $sbox] $layer_name] < 0} {
          continue
        }
        if {[$sbox xMax] < $mx1 || [$sbox xMin] > $mx2 || [$sbox yMax] < $my1 || [$sbox yMin] > $my2} {
          continue
        }
        lappend candidates [list $net $sbox]
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set rail [eco_rail_of $net $x $y]
        set key [list [$net getName] $rail]
        if {[llength $rail] && [dict exists $stacks $key]} {
          set others [lsearch -all -inline -not -real -exact [dict get $stacks $key] [expr {$x / $dbu}]]
          set others [lmap p $others {expr {abs($p - $x / double($dbu)) >= 1.0 ? $p : [continue]}}]
          if {[eco_stack_count $others] == 0} {
            set last_stack 1
          }
        }
      }
    }
  }
  set found 0
  if {$last_stack} {
    # Routing such a signal net again meant rerouting a scan enable net of the whole band
    # in top-route-10 (DRT-1231 on one of its pins), which had not ended after 30 minutes.
    # The marker is left as it is and counted; sign-off's DRC reports it.
    utl::warn FLW 784 "$type between $sources on $layer at ($x1, $y1): the grid via is its rail's last stack and stays; marker left"
    incr kept
    continue
  }
  foreach candidate $candidates {
    lassign $candidate net sbox
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set rail [eco_rail_of $net $x $y]
    set key [list [$net getName] $rail]
    if {[dict exists $stacks $key]} {
      dict set stacks $key [lmap p [dict get $stacks $key] {expr {abs($p - $x / double($dbu)) < 1.0 ? [continue] : $p}}]
    }
    utl::info FLW 775 [format "removed %s via %s at (%.3f, %.3f) for %s" [$net getName] \
      [eco_via_layers $sbox] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $type]
    odb::dbSBox_destroy $sbox
    incr removed
    incr found
  }
  if {!$found} {
    # The router's own repair removes grid vias after writing its report, so a marker
    # may have lost its supply side already. Only a supply shape still on the marker's
    # layer sends the signal nets back to the router.
    set standing 0
    foreach net $supplies {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMax] < $mx1 || [$sbox xMin] > $mx2 || [$sbox yMax] < $my1 || [$sbox yMin] > $my2} {
            continue
          }
          if {[$sbox isVia]} {
            set on_layer [expr {[lsearch -exact [eco_via_layers $sbox] $layer] >= 0}]
          } else {
            set on_layer [expr {[[$sbox getTechLayer] getName] eq $layer}]
          }
          if {$on_layer} {
            incr standing
          }
        }
      }
    }
    if {$standing} {
      foreach net $signals {
        dict set signal_nets [$net getName] $net
      }
    } else {
      utl::info FLW 783 "$type between $sources on $layer at ($x1, $y1): the supply shape is gone already"
    }
  }
}
utl::info FLW 776 "$removed grid vias removed, $kept markers left with their vias, $rechecks Recheck markers left, [dict size $signal_nets] signal nets to route again"

# Every rail piece must still reach the straps
proc eco_check_grid {} {
  source $::env(PROJECT_DIR)/flow/seginus_vrf/layer_rc.tcl
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

foreach net [eco_access_nets] {
  dict set signal_nets [$net getName] $net
}
if {![dict size $signal_nets]} {
  utl::info FLW 779 "every violation had a supply net on one side; no signal net is routed again"
  eco_check_grid
  source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 778 "routing ECO done; 5_route.odb rewritten"
  exit
}

global_route -start_incremental
dict for {name net} $signal_nets {
  eco_rip $net
}
global_route -end_incremental
set violations [eco_detailed_route $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -repair_pdn_vias $layer_name -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {$violations > 0 && [info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND)} {
  utl::error FLW 777 "$violations routing violations left after the routing ECO's last round"
}
eco_check_grid
source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 786 "$violations routing violations left; 5_route.odb rewritten with them for another round on 5_route_eco_drc.rpt"
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 778 "routing ECO clean; 5_route.odb rewritten"
