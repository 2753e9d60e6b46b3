# Top clock balance after the tree

# The tree's hook balances the spine to the banks on its own estimate and on
# the bank's views from its clock tree stage. On the routed top of
# top-signoff-1 that put the spine's registers about 110 ps after the
# banks', and the spine's gated groups (the range checkers' bounds, the
# ingress write data, the AXI row words) about 100 ps after the other core
# registers, whose shift hops then missed hold by as much (the hook now
# moves the gates to earlier taps of the spine's tree). In a fresh
# session on that layout's placement, with the trunk's wires timed on M7
# (where its 80 um hops run) and the spine's on M5, the estimate read the
# bank pins 23 ps later than sign-off's extraction and the spine's
# registers within 10 ps of it. The hook's own figures differed from the
# fresh session's by up to 50 ps, so the spine is balanced to the banks
# here, in a session of its own, before global routing and its hold
# repair: buffers are taken out of the spine's delay chain at the port, or
# added, until the core registers' mean meets the banks' registers': the
# bank pins, less the pin correlation, plus the routed bank's own mean
# clock arrival from its extracted views (the correlation is now 0, see
# the stage's settings in flow/ember_pcl/ember_pcl.mk, since the views no
# longer count the bank's driving cell). Each chain buffer is about 23 ps
# at SS. The AXI divider and the spine's clock gates hang on the chain and
# the spine's tree below the buffers taken out, so they move with it.
#
# Run on its own output, it would find the spine balanced but hang a second
# branch below the E9 registers, so the stage always starts from the tree
# stage's database.
#
# Environment, beside the flow's: BALANCE_BANK_MEAN (the bank's mean clock
# arrival file at SS), BALANCE_PIN_CORRELATION (ps taken off the estimated
# bank pin arrival), BALANCE_TOLERANCE (ps), CAPTURE_SKEW (ps by which the
# best-of-four's E9 registers' clock moves later).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set file [open $::env(BALANCE_BANK_MEAN)]
set bank_tree [string trim [read $file]]
close $file
if {![string is double -strict $bank_tree] || $bank_tree <= 0} {
  error "top_clock_balance: the bank's mean clock arrival '$bank_tree' is not a delay"
}

proc top_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc top_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [top_arrival $pin]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

# The banks' registers: the pins timed on M7, plus the bank's own mean
proc balance_banks {bank_tree} {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
  set pins 0.0
  foreach bank {u_bank_sw u_bank_nw u_bank_se u_bank_ne} {
    set pins [expr {$pins + [top_arrival $bank/clk_core] / 4.0}]
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return [expr {$pins - $::env(BALANCE_PIN_CORRELATION) + $bank_tree}]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Registers far from their leaf
# The tree builder hung u_ingress.write_valid[1] on clknet_leaf_4_clk_core,
# whose buffer stands 168 um away (top-route-8's tree, commit a611db3), and
# its clock pin took 133 ps of slew at TT against 60 (top-signoff-7). Each
# register on a leaf net of the core tree whose buffer stands more than
# 60 um away moves to the nearest leaf net of that tree. The clock gates,
# which the tree stage's hook taps on purpose, stay where they are.
proc top_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set core_leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk_core$} [$net getName]] && [top_net_driver $net] ne ""} {
    lappend core_leaves $net
  }
}
set far_registers {}
foreach net $core_leaves {
  lassign [[top_net_driver $net] getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {DFF|^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 60000} {
      lappend far_registers $iterm
    }
  }
}
foreach iterm $far_registers {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $core_leaves {
    lassign [[top_net_driver $net] getLocation] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set from [$iterm getNet]
  lassign [[top_net_driver $from] getLocation] dx dy
  $iterm disconnect
  $iterm connect $best
  puts [format "top_clock_balance: %s moved from %s (%.1f um) to %s (%.1f um)" \
    [[$iterm getInst] getName] [$from getName] [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "top_clock_balance: [llength $far_registers] registers moved to a nearer leaf"
estimate_parasitics -placement

# The registers behind each spine clock gate
proc top_gated_pins {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}
set spine_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]
      || [regexp {^(u_axi_divider|u_axi\.)} [$inst getName]]} {
    continue
  }
  set pins [top_gated_pins $inst]
  dict set spine_gates $inst $pins
}

# The core registers: the spine's, without the AXI and sensor domains.
# The mean takes in the gated groups' registers. The database escapes the
# brackets of a bus bit's name (write_data\[209\]) and the timer does not,
# so the earlier test of each pin against the gated list matched none of the
# 813 gated registers, and every tree of record (top-signoff-1 to
# top-signoff-7) was balanced to the mean of all spine registers. A run with
# the names matched (probe top-cts-9) aimed the gates at the other registers'
# mean alone: the gated groups then spread from 477 to 724 ps, and the
# shift-mode hold stage left -116.8 ps after 2,910 buffers, where the tree of
# record had +19.9 ps after 1,686. The test is therefore gone, and the mean
# is that of every spine register, as built.
proc top_core_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_bank_|u_sensor|u_axi\.|u_sense_if|u_axi_reset_port|axi_reset_n)} $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend pins $name
    }
  }
  if {[llength $pins] == 0} {
    error "top_clock_balance: no spine register has a clock arrival"
  }
  return $pins
}
set core_pins [top_core_pins]
proc top_gated_range {spine_gates} {
  set means {}
  dict for {gate pins} $spine_gates {
    if {[llength $pins]} {
      lappend means [top_mean $pins]
    }
  }
  set means [lsort -real $means]
  return [list [lindex $means 0] [lindex $means end]]
}
lassign [top_gated_range $spine_gates] low high
puts [format "top_clock_balance: core registers at %.1f ps, %d gated groups at %.1f to %.1f ps" \
  [top_mean $core_pins] [dict size $spine_gates] $low $high]

# The delay chain
# spine_clock_delay_1 drives the spine's tree, and the highest number hangs
# on the clock port.
set chain {}
for {set index 1} {[$block findInst spine_clock_delay_$index] ne "NULL"} {incr index} {
  lappend chain [$block findInst spine_clock_delay_$index]
}
if {[llength $chain] == 0} {
  error "top_clock_balance: the spine's delay chain was not found"
}

# The AXI registers, reported beside the others
set axi_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_axi.* [get_full_name $pin]]} {
    lappend axi_pins [get_full_name $pin]
  }
}

# Spine to banks
# One buffer at a time, measured again after each, while that brings the
# two means nearer.
proc top_chain {} {
  set chain {}
  set block [ord::get_db_block]
  for {set index 1} {[$block findInst spine_clock_delay_$index] ne "NULL"} {incr index} {
    lappend chain [$block findInst spine_clock_delay_$index]
  }
  return $chain
}
# Repeaters along the root net
# The tree stage builds the chain at the clock port, so its last buffer
# (spine_clock_delay_1) drove the spine's tree root, clkbuf_0_clk_core,
# 172 um up the spine over one wire without a non-default rule. The stage
# estimated that wire and the root buffer behind it at 99.8 ps on M5
# (137.7 ps of slew at the root's input); sign-off's extraction read
# 80.2 ps on top-route-12, and top-route-10's routing of the same net
# 116.2 ps. That one wire moved the whole spine against the banks by up to
# 40 ps from one route to the next, and left the spine's registers 25 to
# 37 ps before the banks' flat (flat-10), where this stage had put them
# 4.8 ps after. The chain's buffers are therefore spread evenly along the
# line from the port to the root, so that no segment is longer than the
# wire divided among them (about 30 um for five buffers), whose delay is
# small and hardly depends on the layers that the router chooses. The
# chain is spread again after each buffer that the balance takes out or
# adds, before it is timed.
set chain_anchor [[lindex $chain end] getLocation]
set chain_root ""
foreach iterm [[[[lindex $chain 0] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set chain_root [$iterm getInst]
  }
}
if {$chain_root eq ""} {
  error "top_clock_balance: the delay chain drives no tree root"
}
proc top_spread_chain {anchor root} {
  set chain [top_chain]
  set count [llength $chain]
  lassign $anchor ax ay
  lassign [$root getLocation] rx ry
  set index 0
  foreach buffer $chain {
    incr index
    # spine_clock_delay_1 stands nearest the root, the highest number
    # nearest the port
    set fraction [expr {double($count - $index + 1) / ($count + 1)}]
    $buffer setLocation [expr {int($ax + ($rx - $ax) * $fraction)}] [expr {int($ay + ($ry - $ay) * $fraction)}]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  return [format "%d buffers about %.1f um apart" $count \
    [expr {(abs($rx - $ax) + abs($ry - $ay)) / 1000.0 / ($count + 1)}]]
}
puts [format "top_clock_balance: root net from (%.1f, %.1f) to %s at (%.1f, %.1f) um, %.1f ps from the chain's last buffer to the root's output on placement wires" \
  [expr {[lindex $chain_anchor 0] / 1000.0}] [expr {[lindex $chain_anchor 1] / 1000.0}] [$chain_root getName] \
  [expr {[lindex [$chain_root getLocation] 0] / 1000.0}] [expr {[lindex [$chain_root getLocation] 1] / 1000.0}] \
  [expr {[top_arrival [$chain_root getName]/Y] - [top_arrival [[lindex $chain 0] getName]/Y]}]]
puts "top_clock_balance: chain spread, [top_spread_chain $chain_anchor $chain_root]"
puts [format "top_clock_balance: %.1f ps from the chain's last buffer to the root's output after the spread" \
  [expr {[top_arrival [$chain_root getName]/Y] - [top_arrival [[lindex $chain 0] getName]/Y]}]]

set changes 1
set offset [expr {[top_mean $core_pins] - [balance_banks $bank_tree]}]
puts [format "top_clock_balance: spine core registers %.1f ps after the banks' registers (bank's own tree %.1f ps), chain of %d buffers" \
  $offset $bank_tree [llength $chain]]
while {abs($offset) > $::env(BALANCE_TOLERANCE) && $changes < 13} {
  set chain [top_chain]
  set first [lindex $chain end]
  if {$offset > 0} {
    # Take out the buffer at the port's end. Every load of its output, the
    # next chain buffer and any clock gate, moves to its input.
    if {[llength $chain] < 2} {
      error "top_clock_balance: the chain has no buffer left to take out"
    }
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $first} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    set name [$first getName]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    set undo [list remove $name]
  } else {
    # Add a buffer at the port's end
    set input [[$first findITerm A] getNet]
    set name spine_clock_delay_[expr {[llength $chain] + 1}]
    set buffer [odb::dbInst_create $::block [$first getMaster] $name]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$first findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$first findITerm A] connect $output
    set undo [list add $name]
  }
  incr changes
  puts "top_clock_balance: chain spread, [top_spread_chain $chain_anchor $chain_root]"
  set previous $offset
  set offset [expr {[top_mean $core_pins] - [balance_banks $bank_tree]}]
  puts [format "top_clock_balance: %s %s, spine core registers now %.1f ps after the banks'" \
    [expr {[lindex $undo 0] eq "remove" ? "took out" : "added"}] [lindex $undo 1] $offset]
  if {abs($offset) >= abs($previous)} {
    puts "top_clock_balance: that brought the two no nearer; the last change stands"
    break
  }
}
if {$changes} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# The AXI divider's tap
# The tree stage hangs the divider's repeaters on the chain net that brings
# the AXI registers to the core registers' mean, with the chain at the port.
# Spread along the root net, the chain carries that tap up the spine and
# back: on top-route-12's tree the AXI registers then came 96.8 ps after
# the core registers on placement wires (32.3 ps without the spread), and
# the core to AXI paths lose that much hold. The divider's feed moves to
# the chain net, or the port's net, that brings the AXI registers nearest
# the core registers' mean.
set divider_feed [[$block findInst axi_divider_clock_repeater_1] findITerm A]
if {$divider_feed eq "NULL"} {
  error "top_clock_balance: the AXI divider's first clock repeater was not found"
}
set original [$divider_feed getNet]
set before [expr {[top_mean $axi_pins] - [top_mean $core_pins]}]
set candidates [list [[[lindex [top_chain] end] findITerm A] getNet]]
foreach buffer [top_chain] {
  lappend candidates [[$buffer findITerm Y] getNet]
}
set best $original
set best_error [expr {abs($before)}]
foreach net $candidates {
  $divider_feed disconnect
  $divider_feed connect $net
  estimate_parasitics -placement
  set error [expr {abs([top_mean $axi_pins] - [top_mean $core_pins])}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
$divider_feed disconnect
$divider_feed connect $best
estimate_parasitics -placement
puts [format "top_clock_balance: AXI divider fed from %s instead of %s, AXI registers %.1f ps after the core registers (%.1f ps before)" \
  [$best getName] [$original getName] [expr {[top_mean $axi_pins] - [top_mean $core_pins]}] $before]

# Result capture
# The best-of-four's E9 registers capture the banks' result pins. In
# top-signoff-4 they missed setup by up to 97 ps at SS (120.5 ps in
# sign-off's worst path), with their clock about 454 ps after the port and
# the banks' registers, which launch the results, about 100 ps later. A
# fresh session on that layout with sign-off's extraction read at least
# 240 ps of setup slack from the E9 registers' outputs and at least 250 ps
# of hold slack at their inputs. So their clock pins move off their leaf
# nets onto a branch of their own, a chain of buffers hung on each leaf,
# lengthened one buffer at a time until their mean arrival is
# CAPTURE_SKEW ps later than before (on placement wires at SS). Their
# shift hops are repaired for hold by the stage after this one.
# Flat timing (flat-9) read 63.3 ps of hold missing at SS with 137.7 ps
# here, so the setting is now about two buffers (see the stage's settings).
set capture_pins {}
set capture_iterms {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_select.e9_* [get_full_name $pin]]} {
    lappend capture_pins [get_full_name $pin]
    lappend capture_iterms [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  }
}
if {[llength $capture_pins] == 0} {
  error "top_clock_balance: no E9 register of the best-of-four was found"
}
set capture_before [top_mean $capture_pins]
set capture_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# Each leaf net's E9 clock pins get one branch: leaf net -> chain -> pins.
set branches {}
foreach iterm $capture_iterms {
  set net [$iterm getNet]
  dict lappend branches [$net getName] $iterm
}
set branch_index 0
set capture_tails {}
dict for {leaf iterms} $branches {
  set leaf_net [$block findNet $leaf]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set name capture_clock_${branch_index}_1
  set buffer [odb::dbInst_create $block $capture_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  dict set capture_tails $branch_index [list $buffer 1 $x $y]
  incr branch_index
}
estimate_parasitics -placement
set capture_skew [expr {[top_mean $capture_pins] - $capture_before}]
puts [format "top_clock_balance: %d E9 registers on %d branches, 1 buffer each, %.1f ps later" \
  [llength $capture_pins] $branch_index $capture_skew]
while {$capture_skew < $::env(CAPTURE_SKEW)} {
  set length 0
  dict for {index tail} $capture_tails {
    lassign $tail last length x y
    incr length
    set name capture_clock_${index}_$length
    set buffer [odb::dbInst_create $block $capture_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [[$last findITerm Y] getNet]
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    [$last findITerm Y] disconnect
    [$last findITerm Y] connect $link
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $output
    dict set capture_tails $index [list $buffer $length $x $y]
  }
  estimate_parasitics -placement
  set capture_skew [expr {[top_mean $capture_pins] - $capture_before}]
  puts [format "top_clock_balance: E9 branches of %d buffers, %.1f ps later" $length $capture_skew]
  if {$length >= 12} {
    error "top_clock_balance: 12 buffers did not bring the E9 registers $::env(CAPTURE_SKEW) ps later"
  }
}
# Split the sensor tree's long leaves
# The sensor interface's registers stand along about 80 um of the spine,
# and one leaf of clk_sense's tree, a BUFx12 at (414.6, 247.1) um, drove
# 13 of them from y 206 to 288 um: sign-off read 62.3 ps of clock pin slew
# at TT on u_sense_if.reading[2] and three more, against 60 ps
# (top-signoff-10). A leaf of that tree whose sinks lie more than 30 um
# from its driver gets a second buffer of the same cell, fed from the same
# net; each buffer stands at the centre of the sinks it keeps, split by
# their height.
set split_leaves 0
foreach net [$block getNets] {
  if {![regexp {^clknet_.*leaf_sense_clk$} [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set far 0
  set placed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend placed [list $iterm $x $y]
  }
  if {$far <= 30 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set placed [lsort -real -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set name [$driver getName]_split
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] inst [list $buffer $driver] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$inst eq $buffer} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    $inst setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $inst setPlacementStatus PLACED
  }
  incr split_leaves
  puts [format "top_clock_balance: %s split, its farthest sink %.1f um away, %d sinks moved to %s" \
    [$net getName] [expr {$far / double([$block getDbUnitsPerMicron])}] $half $name]
}
puts "top_clock_balance: $split_leaves leaves of the sensor tree split"

detailed_placement
global_connect
estimate_parasitics -placement

set banks [balance_banks $bank_tree]
lassign [top_gated_range $spine_gates] low high
puts [format "top_clock_balance: E9 registers at %.1f ps, %.1f ps after %.1f ps" \
  [top_mean $capture_pins] [expr {[top_mean $capture_pins] - $capture_before}] $capture_before]
puts [format "top_clock_balance: bank registers at %.1f ps, core registers at %.1f ps, gated groups at %.1f to %.1f ps, AXI registers at %.1f ps" \
  $banks [top_mean $core_pins] $low $high [top_mean $axi_pins]]

# The constraints are written before the test clock taps move, since that
# step changes the session's case analysis.
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

# Test clock taps
# In shift, test_mode turns both test clock muxes to their A1 input,
# clk_core. The tree fed that input from one of its leaves
# (clknet_leaf_11_clk_core, 520 ps at SS on placement wires, on the tree of
# commit a611db3), so the AXI registers took their shift clock through the
# mux and the AXI tree at 691 ps on average (the row words at about
# 790 ps), where the core registers take theirs at 541 ps. The chain hops
# from core registers into AXI registers then needed hold delay, and so did
# the AXI input ports, whose shift budget counts from clk_scan's mean
# arrival (-93.7 ps at SS at the AXI row words in top-signoff-5; -205.8 ps
# on placement wires after the shift-mode hold stage on that tree, whose
# removal check at the AXI reset port read -179.1 ps). With the taps moved,
# a probe on the same tree read the AXI registers at 563.9 ps and the
# sensor interface's at 543.5 ps in shift, and after the shift-mode hold
# stage (1,686 buffers, 1,996 before) the AXI ports' worst hold at -26.9 ps
# and that removal at -24.2 ps. The functional clocks come through the muxes' B inputs
# and do not see A1. Each mux's A1 input now moves to the net of the core
# tree, with its driver within 80 um of the mux, that brings the registers
# behind the mux nearest the core registers' mean in shift, timed here
# with test_mode at 1.
set core_mean [top_mean $core_pins]
set tap_groups [dict create u_axi_clock_mux.u_mux clk_axi u_sense_clock_mux.u_mux clk_sense]
set tap_pins [dict create]
dict for {mux clock} $tap_groups {
  set pins {}
  foreach pin [sta::all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend pins [get_full_name $pin]
  }
  if {[llength $pins] == 0} {
    error "top_clock_balance: no register is clocked by $clock"
  }
  dict set tap_pins $mux $pins
}
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to Y [get_cells [dict keys $tap_groups]]
estimate_parasitics -placement
proc top_shift_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6 && $arrival > -1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "top_clock_balance: no register behind a test clock mux has a shift clock arrival"
  }
  return [expr {$total / $count}]
}
set units [$block getDbUnitsPerMicron]
dict for {mux clock} $tap_groups {
  set pins [dict get $tap_pins $mux]
  set tap [[$block findInst $mux] findITerm A1]
  lassign [$tap getAvgXY] found mux_x mux_y
  set original [$tap getNet]
  set before [top_shift_mean $pins]
  set candidates [list $original]
  foreach net [$block getNets] {
    if {$net eq $original
        || ![regexp {^(clknet_.*_clk_core|spine_clock_delay_[0-9]+_net|axi_divider_clock_[0-9]+)$} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $mux_x) + abs($y - $mux_y) <= 80 * $units} {
          lappend candidates $net
        }
      }
    }
  }
  set best $original
  set best_error [expr {abs($before - $core_mean)}]
  foreach net $candidates {
    $tap disconnect
    $tap connect $net
    estimate_parasitics -placement
    set error [expr {abs([top_shift_mean $pins] - $core_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $tap disconnect
  $tap connect $best
  estimate_parasitics -placement

  # Pad an early tap
  # The nets within reach can leave the registers well before the mean: on
  # the tree with the bank stations the AXI registers came 51 ps early in
  # shift, and clk_axi_out then missed its output hold by 63.6 ps after the
  # shift-mode hold stage. Buffers between the tap and A1 bring the group
  # to within 12 ps of the mean.
  set padding 0
  while {$padding < 8 && [top_shift_mean $pins] < $core_mean - 12.0} {
    set name shift_tap_${clock}_$padding
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set padded [odb::dbNet_create $block ${name}_net]
    set source [$tap getNet]
    $tap disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $padded
    $tap connect $padded
    $buffer setLocation [expr {int($mux_x)}] [expr {int($mux_y)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr padding
  }
  puts [format "top_clock_balance: %s A1 from %s to %s (%d nets within 80 um) and %d buffers, %d registers in shift at %.1f ps before, %.1f ps after, core registers at %.1f ps" \
    $mux [$original getName] [$best getName] [expr {[llength $candidates] - 1}] $padding [llength $pins] \
    $before [top_shift_mean $pins] $core_mean]
}
set_case_analysis 0 [get_ports test_mode]
set_disable_timing -from A1 -to Y [get_cells [dict keys $tap_groups]]
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_db $::env(RESULTS_DIR)/4_2_clock_balance.odb

# The flow's run target pipes the session through tee, so the stage looks
# for this file as well as the exit status.
set done [open $::env(RESULTS_DIR)/4_2_clock_balance.done w]
puts $done [format "bank registers %.1f ps, core registers %.1f ps" $banks [top_mean $core_pins]]
close $done
