source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, with its own
# connections and the scan enable on SCE. SCD stays open until the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $plan(scan_twins) [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set twin [[ord::get_db] findMaster [dict get $plan(scan_twins) [[$inst getMaster] getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "Scan: [llength $flops] flops swapped for their scan twins"
