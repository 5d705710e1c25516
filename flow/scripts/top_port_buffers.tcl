# PORT BUFFERS IN REGIONS
# The port buffers are made after the placement regions, so they belong to
# none, and the placer keeps them out of the regions. The frame bus buffers
# then sit just west of their stage, and each bit crosses the crowded east end
# of the south band twice. A port buffer whose far side reaches only members
# of one region joins that region, and detailed placement moves it inside.
set block [ord::get_db_block]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getRegion] ne "NULL"} {
      continue
    }
    set regions {}
    foreach side [$buffer getITerms] {
      if {[$side getNet] eq "NULL" || [$side getNet] eq $net || [[$side getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [[$side getNet] getITerms] {
        if {[$other getInst] ne $buffer} {
          lappend regions [[$other getInst] getRegion]
        }
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $buffer
      incr joined
    }
  }
}
puts "Regions: $joined port buffers joined the region of their register"
