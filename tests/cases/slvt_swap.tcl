# Every RVT and LVT cell of the slice swapped for its SLVT twin, which puts the
# block far over the SLVT cap

set twins [odb::read_lef [$slice getDataBase] $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set swapped 0
foreach inst [$slice getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  set twin [$twins findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped slice cells to SLVT"
