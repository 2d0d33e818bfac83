# Top netlist for the flat checks, and its parasitics estimated from placement when asked

read_db $::env(TOP_DB)

# Taps and fillers have no Liberty, so they are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(TOP_NETLIST)

if {[info exists ::env(TOP_ESTIMATE)] && $::env(TOP_ESTIMATE) ne ""} {
  # The layer RC script is in the units of the kit's Liberty.
  read_liberty $::env(UNITS_LIB)
  source $::env(PLATFORM_RC)
  estimate_parasitics -placement -spef_file $::env(TOP_ESTIMATE)
}
