# PARTITION INPUT DIODES
# The router's antenna check sees the gate area of a partition input on the
# abstract's top layer only, and let long Metal3 and Metal4 runs into the
# partitions pass that sign-off found over the limit. Each net into a
# partition input gets a diode, placed beside the pin and legalized with the
# rest.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_pair"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "partition_diode$count"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "Antennas: $count diodes on the nets into the partitions"
