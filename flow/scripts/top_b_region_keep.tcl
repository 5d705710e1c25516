# REGION MEMBERS
# Buffers and gates that placement, repair and the tree add belong to no
# region, so legalization would push them out of the unit that they serve.
# A cell whose every neighbour (the cells on its signal and clock nets)
# stands in one region joins that region. A macro on the net counts as
# none, so that the buffers on an SRAM's read data stay with the registers
# that take it, and a port keeps the cell out. Chains of such cells join in
# later passes.
set block [ord::get_db_block]
set joined 0
for {set pass 0} {$pass < 8} {incr pass} {
  set joined_now 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set regions {}
    set open 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} {
          dict set regions [[$other getInst] getRegion] 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set open 1
      }
    }
    set regions [dict keys $regions]
    if {[llength $regions] == 1 && $regions ne "NULL" && !$open} {
      $regions addInst $inst
      incr joined_now
    }
  }
  incr joined $joined_now
  if {!$joined_now} {
    break
  }
}
puts "Regions: $joined added cells joined the region of their neighbours"
