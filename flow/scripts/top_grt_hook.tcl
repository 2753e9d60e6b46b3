# Global route stage: setup repair alone

# Sourced by the flow's global route stage before its repair. The stage
# loads the slow and the fast corner together, and in that session the
# generated clock clk_axi takes one corner's delays in the other's checks:
# the fast corner's hold check read hops into the AXI row words 200.6 ps
# short that sign-off read 50.9 ps short (top-route-4), and the setup repair
# ended at -80.5 ps on the AXI read data where the slow corner's own session
# read -23.7 ps (top-route-5). The repair here works on setup alone, and
# the stage after it repairs setup again and then hold, one corner a
# session (flow/scripts/top_grt_repair.tcl). Without this first repair,
# the slow corner's session alone ended at -37.1 ps (top-route-6t).
proc ::repair_timing_helper { args } {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  append_env_var additional_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var additional_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var additional_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var additional_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var additional_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var additional_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  lappend additional_args {*}$args -setup -verbose
  puts "top_grt_hook: the repair in this session works on setup only"
  log_cmd repair_timing {*}$additional_args
}
