source [file join $::env(FLOW_SCRIPTS) top_b_region_keep.tcl]
# The diodes join port nets into the partitions too, which are held.
set held {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend held [$net getName]
    unset_dont_touch [get_nets [$net getName]]
  }
}
source [file join $::env(FLOW_SCRIPTS) top_diodes.tcl]

# A net into a partition input from a driver more than 2.5 mm away gets a
# second diode: with one, sign-off read the wrap link into partition 3 at an
# antenna ratio of 200.6 against 200, where the router's own check, which
# sees no gate area on the partition's pins, had passed it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set far [expr {2500 * [$block getDbUnitsPerMicron]}]
set second 0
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
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $far} {
        set diode [odb::dbInst_create $block $diode_master "partition_far_diode$second"]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr second
      }
    }
  }
}
global_connect
detailed_placement
puts "Antennas: $second second diodes on long nets into the partitions"

foreach name $held {
  set_dont_touch [get_nets $name]
}
source [file join $::env(FLOW_SCRIPTS) route_layers.tcl]
source [file join $::env(FLOW_SCRIPTS) top_b_wire_rc.tcl]

if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}
