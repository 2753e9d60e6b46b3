# Post-route timing ECO

# The last setup and hold misses are fixed on the routed database by
# threshold-voltage swaps alone. ASAP7 draws each cell the same at every
# threshold voltage, with the same pins and outline, so a swap keeps every
# route and needs no placement or routing step. An earlier ECO that inserted
# buffers and rerouted in a fresh session gave every net new guides, and the
# detailed router then reported 377,144 violations (runs/clock_balance.rst).
#
# Setup: cells on failing paths move to a faster threshold (RVT to LVT,
# then LVT to SLVT while SLVT stays within its share), where hold does not
# get worse.
# Hold: cells on failing paths move to a slower threshold (SLVT to LVT,
# LVT to RVT) where the setup slack through the cell keeps ECO_SETUP_GUARD
# ps. A swap stays only if its path's slack improves. Timing comes from the routed wires, extracted here.
#
# It starts from the router's own database, 5_3_fillcell.odb, so that it
# can run again, and writes the swaps and the starting figures; the check
# that follows applies them and decides which database becomes 5_route.odb.
#
# Environment, beside the flow's: ECO_PASSES (passes of each kind),
# ECO_SETUP_GUARD (ps), ECO_SLVT_SHARE (largest SLVT share of the cells).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_original [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_original [$inst getName] [[$inst getMaster] getName]
}
set passes $::env(ECO_PASSES)
set guard_ps $::env(ECO_SETUP_GUARD)
set slvt_share $::env(ECO_SLVT_SHARE)

# Report the starting point
proc eco_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "route_eco: %s, worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
eco_report "before"
set figures [open $::env(RESULTS_DIR)/5_4_route_eco.before w]
puts $figures [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] \
  [sta::total_negative_slack_cmd min]]
close $figures

# Count the logic cells at each threshold
proc eco_count {block vt} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "*_ASAP7_75t_$vt" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set slvt_cells [eco_count $block SL]
set logic_cells [expr {[eco_count $block L] + [eco_count $block R] + $slvt_cells}]

# List the failing endpoints with their paths' cells
# The paths are read out before any swap, which invalidates them.
proc eco_failing {min_max} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max 0] {
    lappend failing [list [get_full_name [[$path_end vertex] pin]] [eco_path_cells $path_end]]
  }
  return $failing
}

# Tell a cell of the clock network
# A path that starts at a clock port or a clock gate runs through the
# clock network, whose cells a swap must never touch.
proc eco_is_clock_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [string match "ICG*" [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# List the cells of a path's data part, the capturing cell left out
proc eco_path_cells {path_end} {
  set pins [[$path_end path] pins]
  set capture [[lindex $pins 0] instance]
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq $capture || [eco_is_clock_cell [get_full_name $inst]]} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# Swap a cell's threshold, or return 0 if its library has no such cell
proc eco_swap {name from to} {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match "*_ASAP7_75t_$from" $master]} {
    return 0
  }
  set target [get_lib_cells -quiet */[regsub "_75t_$from\$" $master "_75t_$to"]]
  if {$target eq ""} {
    return 0
  }
  replace_cell $cell [lindex $target 0]
  return 1
}

proc eco_undo {name from to} {
  eco_swap $name $to $from
}

# Output pins' worst slack through a cell, in ps
proc eco_cell_slack {name property} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_cell_setup {name} {
  return [eco_cell_slack $name slack_max]
}

proc eco_cell_hold {name} {
  return [eco_cell_slack $name slack_min]
}

# Repair setup with faster cells
set setup_swaps 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set made 0
  foreach failing [eco_failing max] {
    lassign $failing endpoint_name names
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $names {
      foreach {from to} {R L L SL} {
        if {$to eq "SL" && $slvt_cells >= $slvt_share * $logic_cells} {
          continue
        }
        set slack [get_property $endpoint slack_max]
        set hold [eco_cell_hold $name]
        if {![eco_swap $name $from $to]} {
          continue
        }
        if {[get_property $endpoint slack_max] > $slack && [eco_cell_hold $name] >= min($hold, 0.0)} {
          incr made
          if {$to eq "SL"} {
            incr slvt_cells
          }
          break
        }
        eco_undo $name $from $to
      }
    }
  }
  incr setup_swaps $made
  eco_report "setup pass $pass, $made swaps"
  if {$made == 0} {
    break
  }
}

# Repair hold with slower cells
set hold_swaps 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set made 0
  foreach failing [eco_failing min] {
    lassign $failing endpoint_name names
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $names {
      foreach {from to} {SL L L R} {
        set slack [get_property $endpoint slack_min]
        if {![eco_swap $name $from $to]} {
          continue
        }
        if {[get_property $endpoint slack_min] > $slack && [eco_cell_setup $name] >= $guard_ps} {
          incr made
          if {$from eq "SL"} {
            incr slvt_cells -1
          }
          break
        }
        eco_undo $name $from $to
      }
    }
  }
  incr hold_swaps $made
  eco_report "hold pass $pass, $made swaps"
  if {$made == 0} {
    break
  }
}

# Save the swaps for a fresh session
# Extraction drops the router's patches from the database, so this session
# never writes it. flow/scripts/route_eco_check.tcl applies the swaps to the
# router's own database, writes it before it extracts, times it afresh and
# keeps it only if it is better. Timing in this session after many swaps is
# not trusted either: in trials its worst setup slack read -2,468 ps where a
# fresh session of the same cells read +11.5 ps.
eco_report "after $setup_swaps setup and $hold_swaps hold swaps, as timed in this session"
set swaps [open $::env(RESULTS_DIR)/5_4_route_eco.swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::eco_original [$inst getName]] && [dict get $::eco_original [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
