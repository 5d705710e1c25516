# FROZEN PINS
# Revision B drops into the chip in place of the frozen top, so every pin
# keeps the layer, place and shape that the frozen top's DEF gives it,
# including the west pins that the pin placer chose there.
set block [ord::get_db_block]
set file [open $::env(FROZEN_DEF)]
set text [read $file]
close $file
set dbu [$block getDbUnitsPerMicron]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu]} {
  error "no units in $::env(FROZEN_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "no pins in $::env(FROZEN_DEF)"
}

set placed 0
foreach entry [lrange [split $pins ";"] 0 end-1] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient]} {
    error "pin $name of the frozen top has no single shape and place"
  }
  if {$orient ne "N"} {
    error "pin $name of the frozen top is turned ($orient)"
  }
  set name [string map {\\ {}} $name]
  if {[$block findBTerm $name] eq "NULL"} {
    error "the frozen top's pin $name is not a port here"
  }
  set scale [expr {1.0 / $def_dbu}]
  set center_x [expr {($x + ($x1 + $x2) / 2.0) * $scale}]
  set center_y [expr {($y + ($y1 + $y2) / 2.0) * $scale}]
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
    -pin_size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
  incr placed
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "the frozen top places $placed pins, revision B has $ports signal ports"
}
puts "Pins: $placed pins placed as in the frozen top"
