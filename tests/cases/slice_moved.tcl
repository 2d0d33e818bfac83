# The east-most slice copy moved 10 um further east, which widens the last channel
# to about 21 um

set copy [$top findInst {gen_slice\[7\].u_slice}]
set origin [$copy getOrigin]
$copy setPlacementStatus PLACED
$copy setOrigin [expr {[lindex $origin 0] + 10 * [$top getDbUnitsPerMicron]}] [lindex $origin 1]
