# Cascade steering and scan stitch

# The rule cascade is a chain of two-pin hops, so wirelength alone lets the
# placer put any stage anywhere between two channels, and every rule at the
# height of the middle level's read pins. Each channel's partial flops, the
# AND cone in front of them and its cascade stage are moved here into that
# channel, and each rule to a height of its own. Detailed placement then
# legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the table columns
set column_x0 {}
set column_x1 {}
set level_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_table\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    continue
  }
  set column [expr {$index / 3}]
  set box [$inst getBBox]
  dict set column_x0 $column [$box xMin]
  dict set column_x1 $column [$box xMax]
  if {$column == 0} {
    dict set level_y [expr {$index % 3}] [$box yMin]
    set table_master [$inst getMaster]
  }
}
if {[dict size $column_x0] != 7 || [dict size $level_y] != 3} {
  error "bank_global_place: found [dict size $column_x0] table columns"
}

# Channel bounds
# A channel spans the rows left between its two columns by the row halos.
# Channel 3 is a strip as wide along the east face of the last column, in the
# logic region.
proc channel_rows {west east} {
  set low ""
  set high ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMin] < $east && ($low eq "" || [$box xMin] > $low)} {
      set low [$box xMin]
    }
    if {[$box xMax] <= $east && [$box xMax] > $west && ($high eq "" || [$box xMax] < $high)} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}
set bounds {}
foreach channel {0 1 2} {
  dict set bounds $channel [channel_rows [dict get $column_x1 [expr {2 * $channel}]] \
    [dict get $column_x0 [expr {2 * $channel + 1}]]]
}
lassign [dict get $bounds 0] low high
set strip_low [lindex [channel_rows [dict get $column_x1 6] \
  [expr {[dict get $column_x1 6] + $high - $low}]] 0]
dict set bounds 3 [list $strip_low [expr {$strip_low + $high - $low}]]

# Channel 3 holds the seventh column's partial AND and the match and enable
# registers, about 3,300 cells. Kept to one channel width, it left 6,207
# router markers after four detailed-route iterations. It takes twice that
# width of the logic region, which leaves the port registers the strip along
# the spine edge, and beside the action table only the width up to the
# table's halo.
set wide_high [expr {$strip_low + 2 * ($high - $low)}]
set action_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_action.* [$inst getName]]} {
    set action_box [$inst getBBox]
  }
}
if {$action_box eq ""} {
  error "bank_global_place: no action table"
}
set ::bank_action_box $action_box
set ::bank_halo [expr {2 * $dbu}]
set ::bank_wide_high $wide_high
proc channel3_high {y height} {
  set box $::bank_action_box
  if {$y + $height > [$box yMin] - $::bank_halo && $y < [$box yMax] + $::bank_halo} {
    return [expr {min($::bank_wide_high, [$box xMin] - $::bank_halo)}]
  }
  return $::bank_wide_high
}

# Rule heights
# The heights run from the lowest to the highest read pins of a rule, so no
# rule's AND cone grows taller, and skip the write data pin bands, where the
# write bus crosses the columns on M6.
proc pin_box {master name} {
  set box [[$master findMTerm $name] getBBox]
  return [list [$box yMin] [$box yMax]]
}
set read_low [lindex [pin_box $table_master {rd_out[0]}] 0]
set read_high [lindex [pin_box $table_master {rd_out[255]}] 1]
set write_low [lindex [pin_box $table_master {wd_in[0]}] 0]
set write_high [lindex [pin_box $table_master {wd_in[255]}] 1]
set ::bank_segments {}
set start [expr {[dict get $level_y 0] + $read_low}]
foreach level {0 1 2} {
  set stop [expr {[dict get $level_y $level] + $write_low}]
  set limit [expr {[dict get $level_y 2] + $read_high}]
  if {$stop >= $limit} {
    lappend ::bank_segments $start $limit
    break
  }
  lappend ::bank_segments $start $stop
  set start [expr {[dict get $level_y $level] + $write_high}]
}
set ::bank_span 0
foreach {low high} $::bank_segments {
  set ::bank_span [expr {$::bank_span + $high - $low}]
}

proc rule_height {rule} {
  set distance [expr {($rule + 0.5) / 256.0 * $::bank_span}]
  foreach {low high} $::bank_segments {
    if {$distance <= $high - $low} {
      return [expr {round($low + $distance)}]
    }
    set distance [expr {$distance - ($high - $low)}]
  }
  return [lindex $::bank_segments end]
}

proc is_register {inst} {
  return [regexp {DFF|SDF|DHL|DLL} [[$inst getMaster] getName]]
}

# Assign the cascade stages to channels
# Stage k is kept in its own hierarchy (u_cascade_k) and joins channel k.
# Its rule is the bit of the net it drives.
set ::bank_channel {}
set ::bank_rule {}
foreach inst [$block getInsts] {
  if {![regexp {^u_cascade_(\d)[./]} [$inst getName] -> channel]} {
    continue
  }
  dict set ::bank_channel [$inst getName] $channel
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"
        && [regexp {(\d+)\\?\]$} [[$pin getNet] getName] -> rule]} {
      dict set ::bank_rule [$inst getName] $rule
    }
  }
}

# Collect the logic cone in front of a pin
# The walk stops at registers, macros, ports and cells already assigned.
proc fan_in_cone {iterm} {
  set cone {}
  set pending [list $iterm]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending input]
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [dict exists $::bank_channel $name]} {
        continue
      }
      dict set seen $name 1
      if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      lappend cone $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend pending $pin
        }
      }
    }
  }
  return $cone
}

proc assign_cone {root pins} {
  foreach pin $pins {
    if {![$pin isInputSignal]} {
      continue
    }
    foreach cell [fan_in_cone $pin] {
      dict set ::bank_channel [$cell getName] [dict get $::bank_channel $root]
      if {[dict exists $::bank_rule $root]} {
        dict set ::bank_rule [$cell getName] [dict get $::bank_rule $root]
      }
    }
  }
}

# Assign the inverters in front of each stage
foreach name [dict keys $::bank_channel] {
  assign_cone $name [[$block findInst $name] getITerms]
}

# Assign the partial and match flops with their cones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^partial_q\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set ::bank_channel $name [expr {$bit / 256}]
    dict set ::bank_rule $name [expr {$bit % 256}]
  } elseif {[regexp {^(match|enable)_q\\?\[(\d+)\\?\]} $name -> kind rule]} {
    dict set ::bank_channel $name 3
    dict set ::bank_rule $name $rule
  } else {
    continue
  }
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    assign_cone $name [list $data]
  }
}

# Collect the priority encoder
# It hangs off the match flops and can sit anywhere in global placement, so
# it is shifted with the match flops into the logic region.
proc fan_out_cone {iterm} {
  set cone {}
  set pending [list $iterm]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [dict exists $::bank_channel $name]} {
        continue
      }
      dict set seen $name 1
      if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      lappend cone $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend pending $pin
        }
      }
    }
  }
  return $cone
}

set encoder {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_prio* $name]} {
    dict set encoder $name 1
    if {[is_register $inst]} {
      foreach cell [fan_in_cone [$inst findITerm D]] {
        dict set encoder [$cell getName] 1
      }
    }
  } elseif {[string match match_q* $name]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        foreach cell [fan_out_cone $pin] {
          dict set encoder [$cell getName] 1
        }
      }
    }
  }
}
set encoder [dict keys $encoder]

# Move the cells into their channels and rule heights
set moved {0 0 1 0 2 0 3 0}
set count {0 0 1 0 2 0 3 0}
# A cell outside its channel goes to the channel's edge, except in channel
# 3, where cells outside are spread over the width by a golden-ratio
# sequence, so that they do not pile up along one edge.
set spread 0.0
dict for {name channel} $::bank_channel {
  set inst [$block findInst $name]
  lassign [dict get $bounds $channel] low high
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {[dict exists $::bank_rule $name]} {
    set y [rule_height [dict get $::bank_rule $name]]
  }
  dict incr count $channel
  if {$channel == 3} {
    set high [channel3_high $y [[$inst getMaster] getHeight]]
    if {$x < $low || $x + $width > $high} {
      set spread [expr {fmod($spread + 0.6180339887, 1.0)}]
      set x [expr {$low + int($spread * ($high - $low - $width))}]
      dict incr moved $channel
    }
  } elseif {$x < $low || $x + $width > $high} {
    set x [expr {$x < $low ? $low : $high - $width}]
    dict incr moved $channel
  }
  $inst setLocation $x $y
}
set logic_high [expr {[lindex [channel_rows [dict get $column_x1 6] [$core xMax]] 1]}]
set shift [expr {[lindex [dict get $bounds 3] 0] - [lindex [dict get $bounds 2] 0]}]
set shifted 0
foreach name $encoder {
  if {[dict exists $::bank_channel $name]} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x >= [lindex [dict get $bounds 3] 0]} {
    continue
  }
  set x [expr {max(min($x + $shift, $logic_high - $width), [lindex [dict get $bounds 3] 0])}]
  $inst setLocation $x $y
  incr shifted
}
puts "bank_global_place: [llength $encoder] encoder cells, $shifted shifted into the logic region"
puts [format "bank_global_place: rule heights over %.2f um in %d segments" \
  [expr {$::bank_span / double($dbu)}] [expr {[llength $::bank_segments] / 2}]]
dict set bounds 3 [list $strip_low $wide_high]
dict for {channel total} $count {
  lassign [dict get $bounds $channel] low high
  puts [format "bank_global_place: channel %d x %.2f to %.2f um, %d cells, %d moved in" \
    $channel [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $total [dict get $moved $channel]]
}
if {[dict get $count 1] < 512 || [dict get $count 2] < 512} {
  error "bank_global_place: the cascade stages were not found"
}

source flow/scripts/scan_stitch.tcl
