# Top clock balance after global routing

# The tree's hook balances the spine's registers to the banks' registers on
# its own estimate and on the bank's views from its clock tree stage, which
# on the routed top of top-signoff-1 put the spine about 110 ps after the
# banks. In a fresh session on that layout's placement, with the trunk's
# wires timed on M7 (where its 80 um hops run) and the spine's on M5, the
# estimate read the bank pins 23 ps later than sign-off's extraction and the
# spine's registers within 10 ps of it. This step times the layout so, takes
# that figure off the bank pins, adds the routed bank's own mean clock
# arrival from its extracted views, and takes buffers out of the spine's
# delay chain at the port, or adds them, until the spine's mean meets the
# banks' registers'. Each chain buffer is about 23 ps at SS. It then routes
# the design globally again, so that the changed nets have guides. Run on
# its own output, it finds the layout balanced.
#
# Environment, beside the flow's: BALANCE_BANK_MEAN (the bank's mean clock
# arrival file at SS), BALANCE_PIN_CORRELATION and BALANCE_BANK_CORRELATION
# (ps taken off the estimated bank pin arrival and off the bank's mean),
# BALANCE_TOLERANCE (ps).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set file [open $::env(BALANCE_BANK_MEAN)]
set bank_tree [string trim [read $file]]
close $file
if {![string is double -strict $bank_tree] || $bank_tree <= 0} {
  error "top_clock_balance: the bank's mean clock arrival '$bank_tree' is not a delay"
}
set bank_tree [expr {$bank_tree - $::env(BALANCE_BANK_CORRELATION)}]

proc balance_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The banks' registers: the pins timed on M7, plus the bank's own mean
proc balance_banks {bank_tree} {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
  set pins 0.0
  foreach bank {u_bank_sw u_bank_nw u_bank_se u_bank_ne} {
    set pins [expr {$pins + [balance_arrival $bank/clk_core] / 4.0}]
  }
  return [expr {$pins - $::env(BALANCE_PIN_CORRELATION) + $bank_tree}]
}

# The spine's core registers, timed on M5
proc balance_spine {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_bank_|u_sensor|u_axi\.|u_sense_if|u_axi_reset_port|axi_reset_n)} $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "top_clock_balance: no spine register has a clock arrival"
  }
  return [expr {$total / $count}]
}

set banks [balance_banks $bank_tree]
set spine [balance_spine]
puts [format "top_clock_balance: bank registers at %.1f ps (bank's own tree %.1f ps), spine registers at %.1f ps" \
  $banks $bank_tree $spine]

# The chain
# spine_clock_delay_1 drives the spine's tree, and the highest number hangs
# on the clock port.
set chain {}
for {set index 1} {[$block findInst spine_clock_delay_$index] ne "NULL"} {incr index} {
  lappend chain [$block findInst spine_clock_delay_$index]
}
if {[llength $chain] == 0} {
  error "top_clock_balance: the spine's delay chain was not found"
}
set first [lindex $chain end]
set stage_delay [expr {[balance_arrival [$first getName]/Y] - [balance_arrival [$first getName]/A]}]
set offset [expr {$spine - $banks}]
set steps [expr {int(round($offset / $stage_delay))}]
puts [format "top_clock_balance: spine %.1f ps after the banks, chain of %d buffers at %.1f ps each" \
  $offset [llength $chain] $stage_delay]

set changed 0
if {abs($offset) > $::env(BALANCE_TOLERANCE) && $steps > 0} {
  if {$steps >= [llength $chain]} {
    error "top_clock_balance: the chain has [llength $chain] buffers, $steps would have to go"
  }
  # Take out buffers from the port's end. Every load of a buffer's output,
  # the divider's clock gate among them, moves to its input.
  for {set step 0} {$step < $steps} {incr step} {
    set buffer [lindex $chain end-$step]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      $iterm disconnect
      $iterm connect $input
    }
    puts "top_clock_balance: took out [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr changed
  }
} elseif {abs($offset) > $::env(BALANCE_TOLERANCE) && $steps < 0} {
  # Add buffers at the port's end
  set master [$first getMaster]
  lassign [$first getLocation] x y
  for {set step 1} {$step <= -$steps} {incr step} {
    set input [[$first findITerm A] getNet]
    set name spine_clock_delay_[expr {[llength $chain] + $step}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$first findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$first findITerm A] connect $output
    set first $buffer
    puts "top_clock_balance: added $name"
    incr changed
  }
  detailed_placement
}

if {$changed} {
  global_connect
  set banks [balance_banks $bank_tree]
  set spine [balance_spine]
  puts [format "top_clock_balance: now bank registers at %.1f ps, spine registers at %.1f ps" $banks $spine]
  # Route again, so that every net has guides for the detailed router
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  puts "top_clock_balance: balanced within $::env(BALANCE_TOLERANCE) ps, no change"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# The flow's run target pipes the session through tee, so the stage looks
# for this file as well as the exit status.
set done [open $::env(RESULTS_DIR)/5_1_clock_balance.done w]
puts $done [format "bank registers %.1f ps, spine registers %.1f ps" $banks $spine]
close $done
