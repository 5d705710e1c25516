# PORT NETS
# A signal port reaches its logic through the buffer that placement put on
# it. Later repair split such a net to drive loads from the port itself (a
# reset synchronizer's reset pin from core_rst_n, seen at sign-off), so each
# port net that holds only its buffer is held from here on. Ports under case
# analysis get no buffer, and their nets stay free for repair.
# The clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
      || [llength [$net getITerms]] != 1 || ![string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr held
}
puts "Ports: $held port nets held"

source [file join $::env(FLOW_SCRIPTS) top_b_region_keep.tcl]
