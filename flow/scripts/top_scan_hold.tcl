# Shift-mode hold repair after the clock tree

# In shift, test_mode turns the AXI and sensor clock muxes to clk_core, so
# the AXI registers' clock runs through the mux and the AXI tree, about
# 320 ps after the core leaves at SS. The flow's own constraints time the
# shift hops in the functional clocks, where the AXI registers' clock comes
# through the divider instead, so its hold repair never saw that skew: the
# hops from the sensor interface's synchronizers into the AXI row words
# missed hold by 131 ps at SS in shift (top-signoff-3). This session loads
# the balanced tree with the shift mode's own constraints (test_mode and
# scan_en at 1), both corners, and repairs hold on placement wires with a
# margin for the wires that routing adds. Setup in shift has a 5 ns period;
# the functional setup of the same hops is timed again by the repair after
# global routing.
#
# Only the scan inputs are repaired. In shift every scan flop takes SI, and
# the scan flops' library times hold at D whatever SE is, so the session
# also saw the functional paths from the core registers into the AXI
# registers as shift hold misses. Repaired as well, they put 11 hold
# buffers into the AXI read path, whose functional setup then read -397 ps
# at the start of the repair after global routing (top-route-4). The other
# data pins take no hold check in this session; their functional hold is
# repaired after global routing.
#
# Environment, beside the flow's: SCAN_HOLD_SDC (the shift constraints),
# SCAN_HOLD_MARGIN and SCAN_HOLD_PORT_MARGIN (ps).
source $::env(SCRIPTS_DIR)/load.tcl

# The shift constraints measure their port budgets from the built tree.
set sdc $::env(RESULTS_DIR)/4_3_scan_hold.sdc
set file [open $sdc w]
puts $file "set ::clock_tree_built 1"
puts $file "source $::env(SCAN_HOLD_SDC)"
close $file
load_design 4_cts.odb 4_3_scan_hold.sdc

# Free scan_en
# The kit's clock gate views condition the gate's clock arc on
# (ENA) + (!ENA * SE). With scan_en held at 1, OpenSTA then left every
# register behind a clock gate without a hold check at its scan input:
# the hop from the droop synchronizer into an AXI row word was unconstrained
# in this session, and sign-off, which reads those views without the
# condition, found it 165.5 ps short at SS (top-signoff-4). Freed, as the
# flow's own constraints free it, scan_en leaves the gates' clock arcs on;
# test_mode stays at 1, so the clocks still come through the test muxes.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

set other_pins {}
set scan_pins 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    incr scan_pins
  } else {
    lappend other_pins $pin
  }
}
if {$scan_pins == 0} {
  error "top_scan_hold: no scan input found among the registers' data pins"
}
# The AXI write data ports' paths into the row words are repaired here too,
# from the ports alone. Their shift budget starts at the shift clock's mean,
# and the row words stand after it: with their byte gates flattened,
# sign-off still read axi_wdata[27] 3.7 ps short at SS and 6.8 ps at FF
# (16 endpoints, top-signoff-10). Repairing every AXI port path in this
# stage cost 613 ps of functional setup at placement when those misses were
# about 100 ps (top-signoff-5); the registers' own paths into these pins
# stay with the functional repair, and the repair after global routing
# times the ports' functional setup again.
set block [ord::get_db_block]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match axi_wdata* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
set port_names [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        dict set port_names "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
      continue
    }
    if {[dict exists $seen [$inst getName]] || [$inst isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set port_pins {}
foreach name [dict keys $port_names] {
  lappend port_pins [get_pins $name]
}
if {[llength $port_pins] == 0} {
  error "top_scan_hold: no register data pin found behind the AXI write data ports"
}
set register_pins {}
foreach pin $other_pins {
  if {[lsearch -exact $port_pins $pin] < 0} {
    lappend register_pins $pin
  }
}
set_false_path -hold -to $register_pins
set_false_path -hold -from [all_registers] -to $port_pins
puts "top_scan_hold: hold repaired at $scan_pins scan inputs and at [llength $port_pins] data pins from the AXI write data ports, [llength $register_pins] other data pins left to the functional repair"

# Every scan input must have a hold check, or its hop goes unrepaired.
set unchecked {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} {
    lappend unchecked [get_full_name $pin]
  }
}
if {[llength $unchecked]} {
  error "top_scan_hold: [llength $unchecked] scan inputs without a hold check, first [lindex $unchecked 0]"
}

puts "top_scan_hold: before repair"
report_worst_slack -min
report_tns -min
set before [sta::worst_slack_cmd min]

repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -setup_margin 0
set after [sta::worst_slack_cmd min]

# Repair the write data ports again with a wider margin
# Routing took about 25 ps from these hops after a 20 ps margin here:
# sign-off read axi_wdata[27] 3.0 ps short at SS and 5.2 ps at TT in shift
# (top-signoff-15). The scan inputs keep the first pass's margin, because
# their hops did not lose it.
set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_inputs $pin
  }
}
set_false_path -hold -to $scan_inputs
# The timer gives a pin's slack in ps.
proc top_worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set ports_before [top_worst_of $port_pins]
repair_timing -hold -hold_margin $::env(SCAN_HOLD_PORT_MARGIN) -setup_margin 0

detailed_placement
global_connect
estimate_parasitics -placement
puts "top_scan_hold: after repair"
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
set ports_after [top_worst_of $port_pins]
puts [format "top_scan_hold: shift hold %.1f ps before, %.1f ps after the first pass; write data ports' data pins %.1f ps before, %.1f ps after their own pass" \
  [sta::time_sta_ui $before] [sta::time_sta_ui $after] $ports_before $ports_after]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb

# The flow's run target pipes the session through tee, so the stage looks
# for this file as well as the exit status.
set done [open $::env(RESULTS_DIR)/4_3_scan_hold.done w]
close $done
