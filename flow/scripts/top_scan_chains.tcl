source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# SHARED PROCS
# The partition's stitching script holds the procs that order flops and wire
# a chain (center, serpentine, output_net, port_net, remove_tie_driver). Only
# its procs are read here, not its own stitching.
set file [open [file join $::env(FLOW_SCRIPTS) scan_chains.tcl]]
set command ""
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($plan(chain_band) * $dbu)}]

# Follows a flop's clock back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Counts the inverters on a flop's clock path back to its port: an odd count
# marks a falling-edge flop.
proc falling_edge {inst} {
  set inverters 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match *_inv_* [[$driver getMaster] getName]]} {
          incr inverters
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  expr {$inverters % 2}
}

proc first_stage {inst} {
  regexp {(_sync|_reset)\.stage1} [$inst getName]
}

# Puts each falling-edge flop right behind the flop that drives its data
# input. The pair then shifts as one stage, and what the first flop captured
# reaches the second through its data input, so no captured bit is lost.
proc with_falling {order} {
  # No chain ends on a falling-edge flop, which would leave scan_out only
  # half a cycle in functional mode.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $::falling_behind [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index < $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $::falling_behind [$inst getName]]} {
      lappend result {*}[dict get $::falling_behind [$inst getName]]
    }
  }
  return $result
}

# Wires one chain from a head net through the flops in order to its scan
# output port. A chain never ends on a synchronizer's first stage, which is
# moved one place up where it would.
proc stitch {chain head order} {
  set block [ord::get_db_block]
  set order [with_falling $order]
  for {set index [expr {[llength $order] - 1}]} {$index > 0 && [first_stage [lindex $order $index]]} {incr index -1} {
    set order [lreplace $order $index-1 $index [lindex $order $index] [lindex $order $index-1]]
  }
  set previous $head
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
  puts "Scan: chain $chain holds [llength $order] flops of the top, ends on [[lindex $order end] getName]"
}

# Cuts flops into stripes of equal count from west to east.
proc stripes {flops count} {
  set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $flops]
  set total [llength $by_x]
  set result {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    lappend result [lrange $by_x [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
  }
  return $result
}

# Orders flops in vertical columns from east to west, alternating the
# direction in each column.
proc columns_westward {flops width} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list [expr {-int($x / $width)}] $y $inst]
  }
  set ordered {}
  set reverse 0
  foreach column [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
    set members [lsearch -all -inline -exact -index 0 -integer $keyed $column]
    foreach entry [lsort -integer -index 1 {*}[expr {$reverse ? "-decreasing" : "-increasing"}] $members] {
      lappend ordered [lindex $entry 2]
    }
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# SCAN FLOPS BY DOMAIN
set core_flops {}
set falling_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $plan(scan_twins)]} {
    continue
  }
  switch [clock_port $inst] {
    core_clk {
      if {[falling_edge $inst]} {
        lappend falling_flops $inst
      } else {
        lappend core_flops $inst
      }
    }
    apb_clk { lappend apb_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
puts "Scan: [llength $core_flops] rising-edge and [llength $falling_flops] falling-edge core flops and [llength $apb_flops] APB flops in the top"
set ::falling_behind {}
foreach inst $falling_flops {
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $core_flops $driver] < 0} {
    error "falling-edge flop [$inst getName] is not driven by a rising-edge core flop"
  }
  dict lappend ::falling_behind [$driver getName] $inst
}

# PARTITIONS
# Chains 0 to 3 run through the four partitions in the RTL and leave the
# last one on its north edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set last [$block findInst [lindex $partitions end]]
set partition_top [[$last getBBox] yMax]
set east_of [[[$block findInst [lindex $partitions 1]] getBBox] xMin]

# CHAINS 0 TO 3
# They already hold the partitions' flops, so they take only the top's core
# flops in the north band above partitions 1 to 3 (the input registers and
# the trunk registers there), on the way back to their output pins on the
# west edge. Four stripes from east to west, so that each chain moves west
# as it goes.
set north {}
set rest {}
foreach inst $core_flops {
  lassign [center $inst] x y
  if {$y > $partition_top && $x > $east_of} {
    lappend north $inst
  } else {
    lappend rest $inst
  }
}
if {[llength $north] < 4} {
  error "only [llength $north] core flops in the north band for chains 0 to 3"
}
set column [expr {round($plan(north_band) / 2.0 * $dbu)}]
set chain 0
foreach stripe [lreverse [stripes $north 4]] {
  set head [[$last findITerm "scan_out\[$chain\]"] getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_partition_out$chain"]
    [$last findITerm "scan_out\[$chain\]"] connect $head
  }
  stitch $chain $head [columns_westward $stripe $column]
  incr chain
}

# CHAINS 4 TO 6
# The other core flops in three stripes, each chain running south through
# the west half of its stripe and back north through the east half.
foreach stripe [stripes $rest 3] {
  set middle [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 $middle-1] $band 1] \
                    [serpentine [lrange $stripe $middle end] $band 0]]
  stitch $chain [port_net "scan_in\[$chain\]"] $order
  incr chain
}

# CHAIN 7
set order [serpentine $apb_flops $band 1]
stitch 7 [port_net "scan_in\[7\]"] $order
