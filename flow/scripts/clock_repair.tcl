set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# REGISTER LEAVES
# Walks the tree from each clock port through buffers and inverters, never
# through a clock gate, and keeps the nets of true polarity that reach
# register clock pins, with their driver and sink count.
set leaves {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set queue [list [[$block findBTerm [get_full_name $source]] getNet] 0]
    while {[llength $queue]} {
      set queue [lassign $queue net inverted]
      set sinks 0
      set registers 0
      set driver NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        incr sinks
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set next [output_of $inst]
          if {$next ne "NULL"} {
            lappend queue $next [expr {$inverted ^ [string match *_inv_* $master]}]
          }
        } elseif {[string match *df* $master]} {
          incr registers
        }
      }
      if {$registers && !$inverted && $driver ne "NULL"} {
        lappend leaves [list $net $driver $sinks]
      }
    }
  }
}

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest register leaf that has room under
# the fanout limit, so it is clocked with the registers at its pins.
foreach iterm $::sram_clock_pins {
  lassign [center_of $iterm] x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {$sinks >= 8} {
      continue
    }
    lassign [center_of $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf with room for [[$iterm getInst] getName]"
  }
  lassign $best net driver sinks
  $iterm connect $net
  set index [lsearch -exact $leaves $best]
  lset leaves $index 2 [expr {$sinks + 1}]
  puts [format "Clock tree: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$net getName] \
    [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# PORT BUDGETS AND REPAIR
# The port budgets count from the mean clock arrival, which the constraints
# can state only once the tree is built, so they are read again here before
# setup and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
