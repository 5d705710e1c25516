source [file join $::env(FLOW_SCRIPTS) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $plan(partition_chains)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in horizontal bands, alternating the direction in each band,
# from north to south or from south to north.
proc serpentine {flops band southward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {int($y / $band)}]
    if {$southward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  set previous {}
  set reverse 0
  set rows [lsort -integer -index 0 $keyed]
  foreach row [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]] {
    set members [lsearch -all -inline -exact -index 0 -integer $rows $row]
    set members [lsort -integer -index 1 {*}[expr {$reverse ? "-decreasing" : "-increasing"}] $members]
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes a cell that drove a scan output in the RTL (a tie or its buffer),
# and the tie behind a buffer once nothing else reads it.
proc remove_tie_driver {inst} {
  set master [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $plan(scan_twins)]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "no scan flops to stitch"
}

# CHAINS
# The flops are cut into vertical stripes of equal count, west to east, one
# stripe a chain. Each chain runs south through the west half of its stripe
# and back north through the east half, so it starts and ends near the scan
# pins on the north edge.
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $flops]
set band [expr {round($plan(chain_band) * $dbu)}]
set count [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 $middle-1] $band 1] \
                    [serpentine [lrange $stripe $middle end] $band 0]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $inst Q]
  }

  # The RTL ties the scan output low. Its driver gives way to a buffer from
  # the last flop of the chain.
  set out [port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_tie_driver $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  lassign [center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: chain $chain holds [llength $order] flops"
}
