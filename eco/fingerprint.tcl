if {[info exists ::env(FINGERPRINT_DB)]} {
  set db_file $::env(FINGERPRINT_DB)
  if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
  } else {
    foreach lef $::env(FINGERPRINT_LEFS) {
      read_lef $lef
    }
    read_def $db_file
  }
} else {
  foreach lef $::env(FINGERPRINT_LEFS) {
    read_lef $lef
  }
}
set lines {}

# ABSTRACT
# Size and pin shapes of one macro, as the database or the LEFs hold it.
if {[info exists ::env(FINGERPRINT_MASTER)]} {
  set master [[ord::get_db] findMaster $::env(FINGERPRINT_MASTER)]
  if {$master eq "NULL"} {
    error "no macro $::env(FINGERPRINT_MASTER)"
  }
  lappend lines "size [$master getName] [$master getWidth] [$master getHeight]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines "lef_pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

# LAYOUT
# Outline, block instances (SRAMs and partitions) with place and
# orientation, and every pin's shapes.
} else {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      incr macros
    }
  }
  if {$macros == 0} {
    error "no block instance in $db_file"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

set file [open $::env(FINGERPRINT_OUT) w]
puts $file [join [lsort $lines] "\n"]
close $file
puts "[llength $lines] lines in $::env(FINGERPRINT_OUT)"
