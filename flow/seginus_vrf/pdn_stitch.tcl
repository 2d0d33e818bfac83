# M7 stitches over the driver rows above the middle slices
#
# The four rows between the slices and the first memory-return corridor hold the drivers
# of the memory-return bus into the slices and the collector and write clock buffers.
# Above the middle two slices they draw up to 30 W/mm2, against 1.5 in the rest of the
# band, and the regular M7 straps reach each rail only every 5.184 um a net. A short M7
# stitch in every gap between the regular straps there doubles the via stacks on those
# rails and joins them to the M8 straps above. Each stitch copies the vias of its own
# net's nearest strap, so that every via array is one that pdngen made. The stitches
# stop below the corridor, because each stack is also a landing that signal wires must
# route around.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Middle slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrf_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set middle [expr {[llength $slices] / 2}]
set west [lindex $slices [expr {$middle - 1}] 1]
set east [lindex $slices $middle 1]
set stitch_xmin [[$west getBBox] xMin]
set stitch_xmax [[$east getBBox] xMax]
set slice_top [[$west getBBox] yMax]

# Supply shapes by net and layer, and the patches that pdngen adds where a stack's via
# landings differ in size (DRCFILL), which make each landing one rectangle
set straps {}
set vias {}
set fills {}
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  dict set swires $name $swire
  foreach net_swire [[$block findNet $name] getSWires] {
    foreach box [$net_swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          dict lappend vias $name [list $box $via [[$via getBottomLayer] getName]]
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        dict lappend fills $name $box
      } else {
        dict lappend straps $name,[[$box getTechLayer] getName] $box
      }
    }
  }
}

# Height: the first M8 strap of each net above the slices' top edge
set m8 {}
foreach name {VDD VSS} {
  foreach box [dict get $straps $name,M8] {
    if {[$box yMax] > $slice_top} {
      lappend m8 [list [$box yMin] [$box yMax]]
    }
  }
}
set m8 [lrange [lsort -integer -index 0 $m8] 0 1]
set stitch_ymin [lindex $m8 0 0]
set stitch_ymax [lindex $m8 end 1]

# Vias from the rails to M8 in that height
set stack_vias {}
foreach name {VDD VSS} {
  foreach entry [dict get $vias $name] {
    lassign $entry box via bottom
    if {$bottom in {M2 M3 M4 M5 M6 M7} && [$box yMin] >= $stitch_ymin && [$box yMax] <= $stitch_ymax} {
      dict lappend stack_vias $name $entry
    }
  }
}

# Regular M7 straps in order across the middle slices
set regular {}
foreach name {VDD VSS} {
  foreach box [dict get $straps $name,M7] {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center >= $stitch_xmin && $center <= $stitch_xmax} {
      lappend regular [list $center $name $box]
    }
  }
}
set regular [lsort -integer -index 0 $regular]

# One stitch midway between each pair of neighbouring straps, of the east strap's net
set stitches 0
set copied 0
set patches 0
set skipped 0
for {set i 1} {$i < [llength $regular]} {incr i} {
  lassign [lindex $regular [expr {$i - 1}]] west_center
  lassign [lindex $regular $i] east_center name box
  set center [expr {($west_center + $east_center) / 2}]
  set shift [expr {$center - $east_center}]
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set swire [dict get $swires $name]
  set copied_boxes {}
  odb::dbSBox_create $swire [$box getTechLayer] [expr {$center - $half}] $stitch_ymin \
    [expr {$center + $half}] $stitch_ymax STRIPE
  incr stitches

  # The strap's vias, where the same rail or M8 strap runs on under the stitch
  foreach entry [dict get $stack_vias $name] {
    lassign $entry via_box via bottom
    if {[$via_box xMin] < [$box xMin] || [$via_box xMax] > [$box xMax]} {
      continue
    }
    set layer [expr {$bottom eq "M7" ? "M8" : "M2"}]
    set xmin [expr {[$via_box xMin] + $shift}]
    set xmax [expr {[$via_box xMax] + $shift}]
    set y_center [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
    set landed 0
    foreach target [dict get $straps $name,$layer] {
      if {[$target xMin] <= $xmin && [$target xMax] >= $xmax \
            && [$target yMin] <= $y_center && [$target yMax] >= $y_center} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      incr skipped
      continue
    }
    lassign [$via_box getViaXY] x y
    odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
    lappend copied_boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
    incr copied
  }

  # The strap's landing patches in the same height go with its vias. Without them, the
  # single-cut M5-M6 via's landings stand out of the wider M4-M5 and M6-M7 landings, and
  # sign-off's DRC read 352 bends on each of M5 and M6 under the stitches (top-final-24).
  # Only a patch that overlaps a via copied for this stitch is copied.
  if {[dict exists $fills $name]} {
    foreach fill [dict get $fills $name] {
      if {[$fill xMin] < [$box xMin] || [$fill xMax] > [$box xMax] ||
          [$fill yMin] < $stitch_ymin || [$fill yMax] > $stitch_ymax} {
        continue
      }
      set on_via 0
      foreach copied_box $copied_boxes {
        lassign $copied_box cx1 cy1 cx2 cy2
        if {$cx1 < [$fill xMax] && $cx2 > [$fill xMin] && $cy1 < [$fill yMax] && $cy2 > [$fill yMin]} {
          set on_via 1
          break
        }
      }
      if {!$on_via} {
        continue
      }
      odb::dbSBox_create $swire [$fill getTechLayer] [expr {[$fill xMin] + $shift}] [$fill yMin] \
        [expr {[$fill xMax] + $shift}] [$fill yMax] DRCFILL
      incr patches
    }
  }
}
utl::info FLW 751 [format "M7 stitches: %d over x %.3f to %.3f um, y %.3f to %.3f um, %d vias copied, %d left out with no rail or strap to land on, %d landing patches copied" \
  $stitches [expr {double($stitch_xmin) / $dbu}] [expr {double($stitch_xmax) / $dbu}] \
  [expr {double($stitch_ymin) / $dbu}] [expr {double($stitch_ymax) / $dbu}] $copied $skipped $patches]
