# The top's and the slice's databases side by side, for the checks that count over the block

proc stop {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc open_block {variable} {
  set path $::env($variable)
  if {![file readable $path]} {
    stop "$variable $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no design"
  }
  return [$chip getBlock]
}

set top [open_block TOP_DB]
set slice [open_block SLICE_DB]
if {[$top getName] ne "seginus_vrf" || [$slice getName] ne "vrf_slice"} {
  stop "the databases hold [$top getName] and [$slice getName], not seginus_vrf and vrf_slice"
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# Slice copies in the top, found by their master
set slice_copies {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "vrf_slice"} {
    lappend slice_copies $inst
  }
}

# Placed instances of a block: fillers are left out, taps and macros counted
proc placed_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq "vrf_slice"} {
      continue
    }
    if {![$inst isPlaced]} {
      stop "[$inst getName] in [$block getName] is not placed"
    }
    lappend found $inst
  }
  return $found
}
