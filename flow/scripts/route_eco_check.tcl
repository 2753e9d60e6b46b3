# Post-route timing ECO check

# The swaps are applied to the router's own database, which is written
# before extraction, because extraction drops the router's patches (an
# earlier version wrote the database after it, and sign-off's routing check
# then found 16,893 minimum-area and corner-spacing markers on the top).
# The swapped database is timed afresh, from its own extracted wires, and
# replaces the routed database only if its worst setup slack and setup TNS
# are no worse and its worst hold slack and hold TNS are better than the
# routed database's. Otherwise the routed database itself becomes
# 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Apply the swaps and save, before extraction drops the router's patches
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_4_route_eco.swaps]
set applied 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "route_eco_check: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr applied
}
close $file
puts "route_eco_check: $applied swaps applied to the routed database"
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Compare with the routed database
set file [open $::env(RESULTS_DIR)/5_4_route_eco.before]
lassign [string trim [read $file]] setup_before setup_tns_before hold_before hold_tns_before
close $file
set setup [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
foreach {label before after} [list "worst setup" $setup_before $setup "setup TNS" $setup_tns_before $setup_tns \
                                "worst hold" $hold_before $hold "hold TNS" $hold_tns_before $hold_tns] {
  puts [format "route_eco_check: %-11s %9.1f ps before, %9.1f ps after" $label \
    [expr {$before * 1e12}] [expr {$after * 1e12}]]
}

# Keep the swaps if they help
set tolerance 0.5e-12
if {$setup >= min($setup_before, 0.0) - $tolerance && $setup_tns >= $setup_tns_before - $tolerance
    && ($hold > $hold_before + $tolerance || $hold_tns > $hold_tns_before + $tolerance
        || $setup > $setup_before + $tolerance || $setup_tns > $setup_tns_before + $tolerance)
    && $hold >= $hold_before - $tolerance && $hold_tns >= $hold_tns_before - $tolerance} {
  file copy -force $::env(RESULTS_DIR)/5_4_route_eco.odb $::env(RESULTS_DIR)/5_route.odb
  puts "route_eco_check: the swaps are kept, 5_route.odb rewritten"
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "route_eco_check: the swaps do not help, 5_route.odb is the routed database"
}
set marker [open $::env(RESULTS_DIR)/5_4_route_eco.done w]
puts $marker [list $setup $setup_tns $hold $hold_tns]
close $marker
