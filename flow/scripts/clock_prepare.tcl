# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# apart from the registers at their pins. Their clock pins leave the clock net
# while the tree is built, and are hung on its register leaves afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend ::sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

if {[info exists ::env(PNR_CTS_TCL)]} {
  source $::env(PNR_CTS_TCL)
}
