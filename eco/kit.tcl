set platform $::env(KIT_PLATFORM)
set out $::env(KIT_OUT)
file mkdir $out

# LIBERTY
# The kit's own standard-cell Liberty, whose revision must be the one that
# the ECO build is signed off on. The flow platform keeps an older copy.
set liberty $::env(KIT_LIBERTY)
set revision $::env(KIT_LIBERTY_REVISION)
set libraries [lsort [glob -nocomplain $liberty/sg13g2_stdcell_*.lib]]
if {![llength $libraries]} {
  error "no standard-cell Liberty in $liberty"
}
set found {}
foreach lib $libraries {
  set file [open $lib]
  set head [read $file 4000]
  close $file
  if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> library_revision]
      || ![regexp {date\s*:\s*"\$Date:\s*([^$]+?)\s*\$"} $head -> library_date]} {
    error "$lib gives no revision or date"
  }
  if {$library_revision ne $revision} {
    error "$lib is revision $library_revision, not $revision"
  }
  lappend found [format "%s revision %s, %s" $lib $library_revision $library_date]
  read_liberty $lib
}
set file [open $out/liberty.txt w]
puts $file [join $found "\n"]
close $file
puts [join $found "\n"]

proc output_pin {cell} {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# BANNED CELLS
# Drive is counted in steps of the weakest inverter's drive resistance, so
# the kit's drive-1 cells come out at 1 in every corner. A delay gate is a
# buffer that takes at least twice the intrinsic delay of the quickest
# buffer of its drive.
set banned {}
set table {}
foreach library [get_libs *] {
  set cells {}
  foreach cell [get_lib_cells [get_name $library]/*] {
    set pin [output_pin $cell]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $cell is_inverter]} {
      set function inverter
    } elseif {[get_property $cell is_buffer]} {
      set function buffer
    } else {
      continue
    }
    lappend cells [list [get_name $cell] $function [get_property $pin drive_resistance] [get_property $pin intrinsic_delay]]
  }
  set unit 0.0
  foreach entry $cells {
    lassign $entry name function resistance
    if {$function eq "inverter" && $resistance > $unit} {
      set unit $resistance
    }
  }
  if {$unit == 0.0} {
    error "[get_name $library] has no inverter to count drive from"
  }
  set quickest {}
  foreach entry $cells {
    lassign $entry name function resistance delay
    set drive [expr {round($unit / $resistance)}]
    if {$function eq "buffer" && (![dict exists $quickest $drive] || $delay < [dict get $quickest $drive])} {
      dict set quickest $drive $delay
    }
  }
  foreach entry $cells {
    lassign $entry name function resistance delay
    set drive [expr {round($unit / $resistance)}]
    set reason ""
    if {$function eq "buffer" && $delay >= 2.0 * [dict get $quickest $drive]} {
      set reason "delay gate"
    } elseif {$drive == 1} {
      set reason "drive 1"
    }
    if {$reason ne ""} {
      dict set banned $name $reason
      lappend table [format "%-22s %-30s %-8s drive %5.2f  intrinsic %.3f ns  %s" $name [get_name $library] \
        $function [expr {$unit / $resistance}] $delay $reason]
    }
  }
}
if {![dict size $banned]} {
  error "the query found no banned cell"
}
puts [join $table "\n"]

set file [open $out/banned.txt w]
puts $file [join [lsort [dict keys $banned]] "\n"]
close $file
puts "Banned cells ([dict size $banned]): [lsort [dict keys $banned]]"

# WIRE CAPACITANCE
# The platform's layer and wire values with 12% more capacitance. Layers
# that its file leaves out (TopMetal1 and TopMetal2) otherwise take the
# technology LEF's values, so those are written out from the LEF, scaled too.
set scale 1.12
read_lef $platform/lef/sg13g2_tech.lef

set file [open $platform/setRC.tcl]
set lines {}
set layers_set {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance} $line]} {
    set words [regexp -all -inline {\S+} $line]
    set index [expr {[lsearch -exact $words -capacitance] + 1}]
    lset words $index [format %.6g [expr {$scale * [lindex $words $index]}]]
    set layer_index [lsearch -exact $words -layer]
    if {$layer_index >= 0} {
      lappend layers_set [lindex $words $layer_index+1]
    }
    lappend lines [join $words]
  } elseif {[regexp {^\s*set_layer_rc\s} $line]} {
    lappend lines [string trim $line]
  }
}
close $file

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] in $layers_set} {
    continue
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set ohms_per_um [expr {[$layer getResistance] / $width}]
  set farads_per_um [expr {1e-12 * ([$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance])}]
  lappend lines [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" [$layer getName] \
    [sta::resistance_sta_ui $ohms_per_um] [expr {$scale * [sta::capacitance_sta_ui $farads_per_um]}]]
}
set file [open $out/setRC.tcl w]
puts $file [join $lines "\n"]
close $file
puts "Wire values with [expr {round(100 * ($scale - 1))}]% more capacitance: $out/setRC.tcl"
puts [join $lines "\n"]

# EXTRACTION RULES
# Each table row of the rules is distance, coupling capacitance, fringe
# capacitance and resistance, and both capacitances are scaled. Sign-off
# reads the kit's own rules with 12% more capacitance at its slow corner and
# 12% less at its fast one, but takes a project's rules as given, so the
# updated rules are also written at those two spreads.
set file [open $platform/rcx_patterns.rules]
set rules [split [read $file] "\n"]
close $file
foreach {name spread} {rcx_patterns.rules 1.0 rcx_patterns_max.rules 1.12 rcx_patterns_min.rules 0.88} {
  set factor [expr {$scale * $spread}]
  set rows 0
  set scaled {}
  foreach line $rules {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s*$} $line -> distance coupling fringe resistance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$factor * $coupling}] [expr {$factor * $fringe}] $resistance]
      incr rows
    }
    lappend scaled $line
  }
  if {$rows == 0} {
    error "no table row found in $platform/rcx_patterns.rules"
  }
  set file [open $out/$name w]
  puts -nonewline $file [join $scaled "\n"]
  close $file
  puts [format "Extraction rules, %d rows with capacitance times %.4f: %s" $rows $factor $out/$name]
}
