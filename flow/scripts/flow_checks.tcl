source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {check detail} {
  global failures
  incr failures
  puts "FAIL $check: $detail"
}

# CONSTRAINTS THAT MATCH NOTHING
# The project's SDC is sourced with the object queries wrapped, so that each
# pattern written in the SDC itself is tried alone. Queries made inside the
# procs and commands that the SDC calls are left to them.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(RESULTS_DIR)/1_2_yosys.sdc"}]
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::original_$query
  proc $query {args} [string map [list QUERY $query] {
    set caller [info frame -1]
    if {[dict get $caller type] eq "source" && [dict get $caller file] eq $::sdc
        && [string match "QUERY *" [dict get $caller cmd]]} {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [::original_QUERY {*}$options -quiet $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    uplevel 1 [list ::original_QUERY {*}$args]
  }]
}
with_output_to_variable messages { source $sdc }
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::original_$query $query
}
foreach item $unmatched {
  fail constraints "matches nothing: $item"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail constraints $line
  }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable report { set constrained [check_setup -verbose -unconstrained_endpoints] }
if {!$constrained} {
  fail endpoints [string trim $report]
}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, and clear of
# each other.
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macro "$name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail macro "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# SUPPLIES
# Every supply pin on a supply net, and each supply net one connected grid.
# Cells are not on their rows yet after global placement, so the grid is
# checked as at the floorplan.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_pins
        if {$open_pins <= 10} {
          fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      fail supply "[$net getName]: $message"
    }
  }
}

if {$failures} {
  puts "$failures check(s) failed"
  exit 1
}
puts "PASS constraints, endpoints, macros and supplies"
