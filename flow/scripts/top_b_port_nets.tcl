# PORT NETS
# A signal port reaches its logic through the buffer that placement put on
# it. Later repair split such a net to drive loads from the port itself (a
# reset synchronizer's reset pin from core_rst_n, seen at sign-off), so each
# port net that holds only its buffer is held from here on.
# The clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# An input port whose net reaches logic other than one buffer (core_rst_n,
# which placement's port buffering skips) gets a buffer of its own first.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"]
  set inner [odb::dbNet_create $block "port_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], min([$box xMin], [[$block getCoreArea] xMax] - [$buffer_master getWidth]))}] \
    [expr {max([[$block getCoreArea] yMin], min([$box yMin], [[$block getCoreArea] yMax] - [$buffer_master getHeight]))}]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Ports: $added input ports got a buffer of their own"

set held 0
foreach bterm [$block getBTerms] {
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
