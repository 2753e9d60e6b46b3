# Bad input for the post-route ECO's check
#
# Writes a swap list that moves the LVT logic cells of the 50 worst failing
# setup paths at the slow corner to RVT, each marked as a setup swap. The check
# (flow/scripts/route_eco.tcl, steps check_slow and check_fast) must find
# setup worse and keep the router's database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set swaps {}
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  incr endpoints
  set capture [[lindex [[$path_end path] pins] 0] instance]
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [$pin instance] eq $capture} {
      continue
    }
    set name [get_full_name [$pin instance]]
    set master [get_property [get_cells $name] ref_name]
    set clock_cell 0
    foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell && [string match "*_ASAP7_75t_L" $master] && ![string match "DFF*" $master]
        && ![string match "SDF*" $master]} {
      set line [list $name $master [regsub {_75t_L$} $master _75t_R] setup]
      if {$line ni $swaps} {
        lappend swaps $line
      }
    }
  }
}
if {[llength $swaps] == 0} {
  error "route_eco_bad: the $endpoints failing setup paths have no LVT logic cell"
}
set file [open $::env(RESULTS_DIR)/5_4_route_eco.swaps w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "route_eco_bad: [llength $swaps] swaps to a slower threshold on $endpoints failing setup paths"
