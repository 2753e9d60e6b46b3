# Timing repair after global routing, one corner a session

# The global route stage leaves timing alone (flow/scripts/top_grt_hook.tcl
# says why). This stage runs three sessions of one corner each: setup at
# the slow corner, hold at the fast corner, then hold at the slow corner,
# whose repair keeps the slow corner's setup slack. Each session loads
# 5_1_grt.odb with its routes, times the nets from them, places the new
# buffers, routes the changed nets incrementally and writes 5_1_grt.odb
# back. The stage starts from the global route stage's own copy
# (5_1_1_grt.odb), so that it runs the same way again.
#
# On top-route-4's global route a session with the fast corner alone read
# the worst hold at -57.6 ps where the two-corner session had read
# -200.6 ps, and repaired it to +10.0 ps with 156 buffers.
#
# Environment, beside the flow's: CORNERS (one corner), GRT_REPAIR (setup
# or hold), GRT_HOLD_MARGIN (ps), GRT_REPAIR_DONE (the file left behind on
# success).
source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "top_grt_repair: one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set kind $::env(GRT_REPAIR)
if {$kind ni {setup hold}} {
  error "top_grt_repair: GRT_REPAIR is '$kind', not setup or hold"
}
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "top_grt_repair: 5_1_grt.odb holds no global routes"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

proc grt_repair_figures {when} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "top_grt_repair: %s, worst hold %.1f ps, worst setup %.1f ps" $when $hold $setup]
  report_tns -min
  report_tns -max
  return [list $hold $setup]
}

lassign [grt_repair_figures "$corner corner before the $kind repair"] hold_before setup_before

# Repair slew and capacitance at the slow corner first
# After the global route stage's own electrical repair, a session of the
# slow corner alone still read _09154_/B at 434 ps of slew, on a 200 um
# net from the spine's south end (top-route-5), and sign-off found 43 pins
# over the 320 ps limit.
#
# Wires are also cut at 150 um. The routed top read 359 ps of slew at SS on
# _10129_/B, at the end of a 172 um net from a repair repeater (wire2687,
# a BUFx10) that this session had timed inside the limit with its margin,
# and 357 ps on _09436_/A behind a 169 um one (wire3372); both nets come
# from range checkers' registers at the spine's south end (top-signoff-9).
global_route -start_incremental
if {$kind eq "setup"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 150 -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 -verbose
}
detailed_placement
check_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_${kind}_$corner.rpt
if {![grt::have_routes]} {
  error "top_grt_repair: the incremental route left no global routes"
}

estimate_parasitics -global_routing
lassign [grt_repair_figures "$corner corner after the $kind repair"] hold_after setup_after
report_check_types -max_slew -max_capacitance -violators
puts [format "top_grt_repair: %s corner, %s repair, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
  $corner $kind $hold_before $hold_after $setup_before $setup_after]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# The flow's run target pipes the session through tee, so the stage looks
# for this file as well as the exit status.
set done [open $::env(GRT_REPAIR_DONE) w]
close $done
