source [file join $::env(FLOW_SCRIPTS) top_port_buffers.tcl]

# SRAM READ REGISTERS
# Each register that takes an SRAM's read data from its pin stands at that
# pin, as the plan asks, with any buffer that placement put in front of it,
# so that the read data's wires stay within the SRAM pin's capacitance
# limit.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # The register, and any buffer that placement put in front of it.
    set cells {}
    set net [$iterm getNet]
    while {1} {
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [$other getInst] : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      lappend cells $load
      if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
        break
      }
      set net [[$load findITerm X] getNet]
    }
    if {![llength $cells] || ![string match *df* [[[lindex $cells end] getMaster] getName]]} {
      puts "SRAMs: [[$iterm getNet] getName] reaches no single register, none moved"
      continue
    }
    set box [$iterm getBBox]
    set sram [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$inst getOrient] eq "R0" ? [$sram yMin] - round(8.0 * [$block getDbUnitsPerMicron]) : [$sram yMax] + round(6.0 * [$block getDbUnitsPerMicron])}]
    foreach cell $cells {
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
}
puts "SRAMs: $moved read data registers moved to their pins"
