# SRAM RESET
# The logic change of eco/rtl/sram_reset.patch, made on the routed top. The
# core reset synchronizer gains a third register, u_core_reset.edge_stage,
# which follows stage2 one edge later and has no asynchronous clear. The OR
# of the two releases with stage2 and asserts at the first rising edge
# after stage2 clears. A mux gives the reset pin in test mode, as the
# synchronizer's own mux does. The four partitions' core_rst_n pins and every
# register of the telemetry logger move to that copy, so that no SRAM input
# changes between clock edges when the core reset asserts.
#
# The register takes stage2's master and clock net, stage2 as its data, a
# tie-high cell on RESET_B as synthesis gives a register without reset, and
# the scan chain's place right after stage2. The moved loads hang on copies
# of the old reset tree's paths to them, since repair_design on one new net
# of 152 loads across the die strung a chain of 30 buffers and missed
# recovery by 0.5 ns. New cells stand where their originals do, and the
# round's legalization places them. Buffers and inverters of the old tree
# that are left without a load are removed.

proc sram_reset_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "sram_reset: no instance $name"
  }
  return $inst
}

proc sram_reset_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "sram_reset: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc sram_reset_edit {} {
  set block $::block
  set db [ord::get_db]
  set stage2 [sram_reset_find {u_core_reset.stage2$_DFF_PN0_}]
  set stage2_q [sram_reset_net $stage2 Q]

  # The synchronizer's own mux: the cell that stage2 drives on its A0.
  set root_mux ""
  foreach iterm [$stage2_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      set root_mux [$iterm getInst]
    }
  }
  if {$root_mux eq ""} {
    error "sram_reset: stage2 drives no reset mux"
  }
  # The next register of the scan chain: the one whose SCD stage2 drives,
  # directly or through the frozen flow's buffers and inverter pairs.
  set next_scd ""
  set frontier [list [list $stage2_q 0]]
  while {[llength $frontier] && $next_scd eq ""} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        set next_scd $iterm
        break
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend frontier [list [sram_reset_net $inst X] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend frontier [list [sram_reset_net $inst Y] [expr {!$inverted}]]
      }
    }
  }
  if {$next_scd eq ""} {
    error "sram_reset: no scan successor of stage2"
  }
  figure sram_reset_scan_successor [[$next_scd getInst] getName]
  set scan_from [$next_scd getNet]

  lassign [$stage2 getLocation] x y
  set edge [odb::dbInst_create $block [$stage2 getMaster] {u_core_reset.edge_stage$_DFF_P_}]
  $edge setLocation $x $y
  $edge setPlacementStatus PLACED
  set tie_master [$db findMaster sg13g2_tiehi]
  set tie [odb::dbInst_create $block $tie_master {u_core_reset.edge_stage$_DFF_P__tiehi}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set or [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] {u_core_reset.edge_or}]
  $or setLocation $x $y
  $or setPlacementStatus PLACED
  set mux [odb::dbInst_create $block [$root_mux getMaster] {u_core_reset.edge_mux}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  set edge_q [odb::dbNet_create $block {u_core_reset.edge_stage}]
  set tie_net [odb::dbNet_create $block {u_core_reset.edge_stage_tiehi}]
  set or_net [odb::dbNet_create $block {u_core_reset.edge_or_out}]
  set reset_net [odb::dbNet_create $block core_edge_reset_n]
  foreach {pin net} [list CLK [sram_reset_net $stage2 CLK] D $stage2_q \
                        SCE [sram_reset_net $stage2 SCE] SCD $scan_from RESET_B $tie_net Q $edge_q] {
    [$edge findITerm $pin] connect $net
  }
  [$tie findITerm L_HI] connect $tie_net
  [$or findITerm A] connect $stage2_q
  [$or findITerm B] connect $edge_q
  [$or findITerm X] connect $or_net
  [$mux findITerm A0] connect $or_net
  [$mux findITerm A1] connect [sram_reset_net $root_mux A1]
  [$mux findITerm S] connect [sram_reset_net $root_mux S]
  [$mux findITerm X] connect $reset_net
  # The chain's next register now follows edge_stage.
  $next_scd disconnect
  $next_scd connect $edge_q

  # The loads that move: the partitions' reset pins and the logger's
  # registers. Each takes a copy of the old tree's path to it, cell for cell
  # and in the same places, so that the copy is timed and loaded as the old
  # tree was. A path of any other cell than a buffer or inverter stops the
  # stage.
  set root_net [sram_reset_net $root_mux X]
  set copies [dict create [$root_net getName] $reset_net]
  set moved_pairs 0
  set moved_logger 0
  set old_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "lane_pair"} {
      set iterm [$inst findITerm core_rst_n]
      incr moved_pairs
    } elseif {[string match {u_telemetry_logger.*} $name] && [$inst findITerm RESET_B] ne "NULL"} {
      set iterm [$inst findITerm RESET_B]
      incr moved_logger
    } else {
      continue
    }
    set net [$iterm getNet]
    dict set old_nets [$net getName] 1
    $iterm disconnect
    $iterm connect [sram_reset_copy $net copies]
  }
  if {$moved_pairs != 4} {
    error "sram_reset: $moved_pairs partition reset pins, not 4"
  }
  figure sram_reset_partition_pins $moved_pairs
  figure sram_reset_logger_registers $moved_logger
  figure sram_reset_tree_cells_copied [expr {[dict size $copies] - 1}]

  # Buffers and inverters of the old tree left without a load, from the
  # moved pins' nets up.
  set removed 0
  set nets [dict keys $old_nets]
  while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver [sram_reset_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    set in [sram_reset_net $driver A]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend nets [$in getName]
  }
  figure sram_reset_tree_cells_removed $removed
}

# The copy of an old tree net, made with the copies of the cells above it
# on first use. copies maps old net names to new nets.
proc sram_reset_copy {net copies_name} {
  upvar 1 $copies_name copies
  set name [$net getName]
  if {[dict exists $copies $name]} {
    return [dict get $copies $name]
  }
  set driver [sram_reset_driver $net]
  if {$driver eq ""} {
    error "sram_reset: reset net $name has no driver"
  }
  set master [$driver getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
    error "sram_reset: reset net $name is driven by [$driver getName] ([$master getName])"
  }
  set input [sram_reset_copy [sram_reset_net $driver A] copies]
  set cell [odb::dbInst_create $::block $master "sram_reset_[$driver getName]"]
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setOrient [$driver getOrient]
  $cell setPlacementStatus PLACED
  set copy [odb::dbNet_create $::block "sram_reset_$name"]
  [$cell findITerm A] connect $input
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy
    }
  }
  dict set copies $name $copy
  return $copy
}

proc sram_reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

sram_reset_edit
