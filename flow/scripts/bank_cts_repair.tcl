# Bank clock tree completion and timing repair

# Find the ungated leaf nets
# A leaf net drives flop clock pins and is reached from clk_core through
# clock buffers alone, not through the write clock gate.
set block [ord::get_db_block]
set root [$block findNet clk_core]
set leaves {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  set driver ""
  set walk $net
  while {$walk ne "NULL" && $walk ne $root} {
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match "ICG*" [[$driver getMaster] getName]]} {
      set walk NULL
      break
    }
    set walk [[$driver findITerm A] getNet]
  }
  if {$walk eq $root} {
    lappend leaves $net
  }
}
puts "bank_cts: [llength $leaves] ungated leaf nets"

# Move each buffer that drives leaf buffers to its loads
# The tree builder's last branch points lie on an even grid over the bank,
# and each takes at most eight leaves. The leaves crowd along the spine
# edge, where the port registers stand, so those over a branch point's
# share went to points up to 170 um west of them: clkbuf_4_14 at x 230 um
# fed nine leaves at x 320 to 352 um. Those leaves' inputs took up to 317 ps
# of slew at SS, their registers came latest (key_valid_q 49 ps after the
# mean, against 42), and hold at the key inputs needed eight buffers a bit
# and still missed by 9.1 ps at FF (bank-signoff-18). Each such buffer
# moves to the centre of its loads' bounding box. Placed and timed on
# placement wires, the leaf inputs' worst slew went from 313 to 90 ps and
# the registers' 5% to 95% spread from 108 to 46 ps. Moving the next level
# up as well spread them more (82 ps), so only the last level moves. In the
# flow (bank-route-14), the repair here then ended at setup -6.3 ps and
# hold -5.1 ps, against -20.2 and -66.5 ps before, and the repair after
# global routing at hold -9.0 ps within its 10 ps margin, against -20.0.
set leaf_drivers [dict create]
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [[$iterm getInst] getName] 1
    }
  }
}
set branch_buffers [dict create]
dict for {name unused} $leaf_drivers {
  set net [[[$block findInst $name] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]]
        && ![dict exists $leaf_drivers [$inst getName]]} {
      dict set branch_buffers [$inst getName] $inst
    }
  }
}
set branch_moved 0
set branch_distance 0.0
dict for {name inst} $branch_buffers {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance < 10000} {
    continue
  }
  $inst setLocation $centre_x $centre_y
  incr branch_moved
  set branch_distance [expr {$branch_distance + $distance / 1000.0}]
}
detailed_placement
puts [format "bank_cts: %d of %d last-level branch buffers moved to their loads, %.1f um in all" \
  $branch_moved [dict size $branch_buffers] $branch_distance]

# Give each SRAM a clock buffer of its own
# Hung straight on the nearest flop leaf, an SRAM's 25 fF clock pin and a
# wire of up to 53 um slowed that leaf to 155 ps at FF, left its flops 100 ps
# after the mean, and gave the SRAM pins 132 ps of slew at SS and 143 ps at
# TT against 60 (bank-signoff-3). Each SRAM now gets a BUFx16f beside the
# nearest leaf buffer, fed from that leaf's own input, so that it arrives
# with the flop leaves and drives only its SRAM.
proc bank_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach iterm $::bank_sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [bank_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clknet_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts "bank_cts: [[$iterm getInst] getName] on sram_clkbuf_$index beside [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}
detailed_placement

# Registers on a branch net
# The tree builder can leave a register on a branch net that also feeds leaf
# buffers: partial_q[827] hung on clknet_4_8__leaf_clk_core_regs, whose
# BUFx24 drives seven leaf buffers over 80 um, and its clock pin took 129 ps
# of slew at TT against 60 (bank-signoff-11). Each such register moves to
# the net of the nearest leaf buffer that drives registers alone.
proc bank_clock_buffer_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set pure_leaves {}
set branch_registers {}
foreach net $leaves {
  if {[bank_clock_buffer_loads $net] == 0} {
    lappend pure_leaves $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend branch_registers $iterm
    }
  }
}
foreach iterm $branch_registers {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $pure_leaves {
    set driver [bank_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "bank_cts: no leaf net for [[$iterm getInst] getName]"
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  puts "bank_cts: [[$iterm getInst] getName] moved from the branch net $from to the leaf net [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}
puts "bank_cts: [llength $branch_registers] registers moved from branch nets to leaf nets"

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BANK_FLOW_SDC)
estimate_parasitics -placement

# Move the write clock gate to a later tap
# The tree builder hangs the gate near the root and gives its 256 flops a
# short tree of their own, so they came 266 ps ahead of the rest and their
# QN to SI and SRAM write-data paths missed hold by up to 196 ps. The gate
# is fed instead from the ungated net whose arrival, plus the gated
# branch's own delay, lands nearest 25 ps after the ungated flops' mean.
# The gated registers take the write command from the ports, so sign-off
# wants them within 42 ps of the mean, and the target is the mean itself.
# The SRAMs' data pins take no hold check (see the functional constraints),
# so the write data register needs no offset behind the SRAMs' leaves; an
# offset of 25 ps, with hold buffers, left setup 151 ps short on the write
# bus (bank-signoff-3).
proc bank_mean_latency {nets} {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$total / max($count, 1)}]
}
set gate [$block findInst u_write_gate.u_icg]
set gate_pin [get_pins u_write_gate.u_icg/CLK]
set gated_nets {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend gated_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
set ungated_mean [bank_mean_latency $leaves]
set gated_mean [bank_mean_latency $gated_nets]
set gate_arrival [get_property $gate_pin arrival_max_rise]
set target [expr {$ungated_mean - ($gated_mean - $gate_arrival)}]
puts [format "bank_cts: ungated flops %.1f ps, gated flops %.1f ps, gate %.1f ps, target %.1f ps" \
  $ungated_mean $gated_mean $gate_arrival $target]
lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
set best ""
set best_error 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*clk_core*" [$inst getName]]} {
    continue
  }
  lassign [[$inst findITerm A] getAvgXY] found x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 60000} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  set error [expr {abs($arrival - $target)}]
  if {$best eq "" || $error < $best_error} {
    set best $inst
    set best_error $error
  }
}
if {$best ne ""} {
  set tap [[$best findITerm Y] getNet]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $tap
  estimate_parasitics -placement
  puts [format "bank_cts: write clock gate on %s, gated flops now %.1f ps" \
    [$tap getName] [bank_mean_latency $gated_nets]]
}

# Delay the gate where no tap is late enough
# Each BUFx2 in front of the gate adds about 20 ps at SS.
set gate_clock [$gate findITerm CLK]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$gate_clock getAvgXY] found gate_x gate_y
set stage 0
while {$stage < 8 && [get_property $gate_pin arrival_max_rise] < $target - 10.0} {
  incr stage
  set delay [odb::dbInst_create $block $delay_master write_clock_delay_$stage]
  $delay setLocation $gate_x $gate_y
  $delay setPlacementStatus PLACED
  set feed [$gate_clock getNet]
  set delayed [odb::dbNet_create $block write_clock_delayed_$stage]
  $delayed setSigType CLOCK
  $gate_clock disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delayed
  $gate_clock connect $delayed
  estimate_parasitics -placement
}
if {$stage} {
  detailed_placement
  estimate_parasitics -placement
  puts [format "bank_cts: %d delay buffers ahead of the write clock gate, gated flops now %.1f ps" \
    $stage [bank_mean_latency $gated_nets]]
}
report_clock_min_period

# Move port registers nearer the mean
# Sign-off holds every register on a port path within 42 ps of the clock
# mean that the port budgets count from. The tree builder's leaves left
# wr_valid_e3 60 ps after it and enable_q[255], behind rst_n, 62 ps before
# it (bank-signoff-12). Each ungated port register farther than that from the
# mean moves to the leaf net within 40 um whose registers' mean arrival is
# nearest the clock mean, at most four moved onto one leaf.
# The step runs only with BANK_PORT_REGISTER_MOVE set (ps from the mean).
# Tried with 25 ps (bank-route-10, bank-signoff-13), it took the farthest
# port register from 50 to 40 ps on placement wires, but setup at global
# route fell from -53.6 to -65.7 ps and the routed bank had an LVS short.
if {[info exists ::env(BANK_PORT_REGISTER_MOVE)]} {
  set clock_total 0.0
  set clock_pins [sta::all_registers -clock_pins]
  foreach pin $clock_pins {
    set clock_total [expr {$clock_total + [get_property $pin arrival_max_rise]}]
  }
  set clock_mean [expr {$clock_total / max([llength $clock_pins], 1)}]
  proc bank_is_register {inst} {
    return [regexp {DFF|^SDF} [[$inst getMaster] getName]]
  }
  set port_registers {}
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(rst_n|in_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[bank_is_register $inst]} {
        lappend port_registers [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[bank_is_register $inst]} {
        lappend port_registers [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set port_registers [lsort -unique $port_registers]
  set leaf_arrival {}
  foreach net $pure_leaves {
    dict set leaf_arrival [$net getName] [list $net [bank_mean_latency [list $net]]]
  }
  set leaf_moves {}
  set moved 0
  set worst_before 0.0
  foreach name $port_registers {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {![dict exists $leaf_arrival [[$clock getNet] getName]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set error [expr {abs($arrival - $clock_mean)}]
    set worst_before [expr {max($worst_before, $error)}]
    if {$error <= $::env(BANK_PORT_REGISTER_MOVE)} {
      continue
    }
    lassign [$clock getAvgXY] found x y
    set best ""
    set best_error $error
    dict for {leaf entry} $leaf_arrival {
      lassign $entry net leaf_mean
      set driver [bank_net_driver $net]
      if {$driver eq "" || ([dict exists $leaf_moves $leaf] && [dict get $leaf_moves $leaf] >= 4)} {
        continue
      }
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > 40000} {
        continue
      }
      set leaf_error [expr {abs($leaf_mean - $clock_mean)}]
      if {$leaf_error < $best_error - 10.0} {
        set best $net
        set best_error $leaf_error
      }
    }
    if {$best ne ""} {
      $clock disconnect
      $clock connect $best
      dict incr leaf_moves [$best getName]
      incr moved
    }
  }
  estimate_parasitics -placement
  set worst_after 0.0
  foreach name $port_registers {
    set pin [get_pins $name/CLK]
    set worst_after [expr {max($worst_after, abs([get_property $pin arrival_max_rise] - $clock_mean))}]
  }
  puts [format "bank_cts: %d port registers, %d moved to leaves nearer the mean %.1f ps, farthest %.1f ps before and %.1f ps after" \
    [llength $port_registers] $moved $clock_mean $worst_before $worst_after]
}

# Clock buffers over the straps
source flow/scripts/bank_clock_straps.tcl
bank_clock_buffers_to_straps $block 5400
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Connect the supplies of the new cells
global_connect
