# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# apart from the registers at their pins. Their clock pins leave the clock net
# while the tree is built, and are hung on its register leaves afterwards.
# The partitions stay on the net: the tree builder balances the registers
# against the insertion delay that their Liberty views give.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

source [file join $::env(FLOW_SCRIPTS) top_wire_rc.tcl]

if {[info exists ::env(PNR_CTS_TCL)]} {
  source $::env(PNR_CTS_TCL)
}

# SOUTH-EAST FEED
# The partitions and the plain channels between them leave no rows between
# the north band and the south band except in the west region, so a tree
# built from the north pin reaches frame bus stage 2 at the east end of the
# south band through the west region, some 7 mm of buffered wire, and every
# other sink is then delayed to match it. Instead a buffer at the top of the
# channel east of partition 3 drives one wire down that channel to a buffer
# in the south band, which clocks the south band's east half. The tree
# builder counts the time behind the feed when it balances the tree.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend partitions [$inst getName]
  }
}
set east_partition [[$block findInst [lindex [lsort -dictionary $partitions] end]] getBBox]
set feed_x [expr {([$east_partition xMax] + [$core xMax]) / 2}]
set south_top [$east_partition yMin]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

set clock_net [[$block findBTerm core_clk] getNet]
set south_east {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[$iterm isInputSignal] && $y < $south_top && $x > $middle_x} {
    lappend south_east $iterm
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set north_feed [odb::dbInst_create $block $buffer_master clock_feed_north]
set south_feed [odb::dbInst_create $block $buffer_master clock_feed_south]
$north_feed setLocation [expr {$feed_x - [$buffer_master getWidth] / 2}] [expr {[$east_partition yMax] + round(4 * 3.78 * $dbu)}]
$south_feed setLocation [expr {$feed_x - [$buffer_master getWidth] / 2}] [expr {$south_top - round(4 * 3.78 * $dbu)}]
foreach buffer [list $north_feed $south_feed] {
  $buffer setPlacementStatus PLACED
}
set feed_net [odb::dbNet_create $block clock_feed_east]
set south_net [odb::dbNet_create $block clock_feed_south_east]
foreach net [list $feed_net $south_net] {
  $net setSigType CLOCK
}
[$north_feed findITerm A] connect $clock_net
[$north_feed findITerm X] connect $feed_net
[$south_feed findITerm A] connect $feed_net
[$south_feed findITerm X] connect $south_net
foreach iterm $south_east {
  $iterm disconnect
  $iterm connect $south_net
}
set_dont_touch [get_cells {clock_feed_north clock_feed_south}]
set_dont_touch [get_nets clock_feed_east]
puts "Clock tree: [llength $south_east] clock pins of the south band's east half on the feed down the east channel"

if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}
