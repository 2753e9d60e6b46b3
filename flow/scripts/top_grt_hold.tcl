# Hold repair after global routing, one corner a session

# The flow loads the slow and the fast corner into one session. With both
# loaded, the generated clock clk_axi takes the slow corner's delays in the
# fast corner's hold check (13.8 ps against 28.1 ps on one spine clock
# buffer), so the repair after global routing read the hops into the AXI
# row words 200.6 ps short and stopped there (top-route-4), while sign-off
# read the same hops 50.9 ps short at FF and 64.9 ps at SS (top-signoff-4).
# On the same database, a session with the fast corner alone reads the worst
# hold at -57.6 ps. So the global route stage repairs setup alone
# (flow/scripts/top_grt_setup.tcl), and this stage repairs hold in two
# sessions of one corner each, the fast corner first and then the slow one,
# whose repair keeps the slow corner's setup slack.
#
# Each session loads 5_1_grt.odb with its routes, times the nets from them,
# repairs hold, places the new buffers, routes the changed nets
# incrementally and writes 5_1_grt.odb back. The stage starts from the
# global route stage's own copy (5_1_1_grt_setup.odb), so that it runs the
# same way again.
#
# Environment, beside the flow's: CORNERS (one corner), GRT_HOLD_MARGIN
# (ps), GRT_HOLD_DONE (the file left behind on success).
source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "top_grt_hold: one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "top_grt_hold: 5_1_grt.odb holds no global routes"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

proc grt_hold_figures {when} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "top_grt_hold: %s, worst hold %.1f ps, worst setup %.1f ps" $when $hold $setup]
  report_tns -min
  report_tns -max
  return [list $hold $setup]
}

lassign [grt_hold_figures "$corner corner before repair"] hold_before setup_before

global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_$corner.rpt
if {![grt::have_routes]} {
  error "top_grt_hold: the incremental route left no global routes"
}

estimate_parasitics -global_routing
lassign [grt_hold_figures "$corner corner after repair"] hold_after setup_after
report_check_types -max_slew -max_capacitance -violators
puts [format "top_grt_hold: %s corner, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
  $corner $hold_before $hold_after $setup_before $setup_after]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# The flow's run target pipes the session through tee, so the stage looks
# for this file as well as the exit status.
set done [open $::env(GRT_HOLD_DONE) w]
close $done
