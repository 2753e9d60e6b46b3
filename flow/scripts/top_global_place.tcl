# Top global placement follow-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the registers named and all logic between them and the registers or
# ports that feed their D pins
proc register_cone {block names} {
  set seen [dict create]
  set queue {}
  foreach name $names {
    dict set seen $name 1
    lappend queue [[$block findInst $name] findITerm D]
  }
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set name [$inst getName]
      if {![$driver isOutputSignal] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [dict keys $seen]
}

# Spine bands
# Each pipeline stage goes where the data flow puts it: the E0 key registers
# at the key ports in the south end; the range checkers' compares and
# settings in a band just north of them; the E1 registers that broadcast the key, the range hits and the
# row writes to the four banks, and the best-of-four compare with its E9
# registers, sit at the centre, where the four banks' pin edges meet; the
# result registers sit at the north ports. Wire length alone left the
# checkers packed into the south end at 45% density, where the detailed
# router kept 877 markers (top-route-2), and the broadcast registers up to
# 300 um from the far banks' key pins (flat-2).
set rows [$block getRows]
set row_box [[lindex $rows 0] getBBox]
set spine_left [$row_box xMin]
set spine_right [$row_box xMax]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]
set centre [expr {($core_bottom + $core_top) / 2}]
set um [expr {int($dbu)}]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# The cells of each band
set key_inputs {}
set broadcast {}
set checkers {}
set select_stage {}
set results {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isBlock] || [$inst isFixed]} {
    continue
  }
  if {[string match {u_ingress.e0_*} $name]} {
    lappend key_inputs $name
  } elseif {[regexp {^u_ingress\.(search_key|search_valid|write_(data|target|row|valid)|u_write_gate)} $name]
      || [string match {u_range.hit*} $name]} {
    lappend broadcast $name
  } elseif {[string match {u_range.*} $name]} {
    lappend checkers $name
  } elseif {[string match {u_select.result_*} $name]} {
    lappend results $name
  } elseif {[string match {u_select.e9_*} $name]} {
    lappend select_stage $name
  }
}
# The compares between the E0 registers and the hits, and the best-of-four
# logic between the banks' result pins and the E9 registers; the cone stops
# at registers and blocks, which keep their own band.
set hit_ends {}
foreach name $broadcast {
  if {[string match {u_range.hit*} $name]} {
    lappend hit_ends $name
  }
}
foreach name [register_cone $block $hit_ends] {
  if {![is_register [$block findInst $name]] && $name ni $checkers} {
    lappend checkers $name
  }
}
foreach name [register_cone $block $select_stage] {
  set inst [$block findInst $name]
  if {![$inst isBlock] && ![is_register $inst] && $name ni $select_stage} {
    lappend select_stage $name
  }
}

# Spread a band's cells evenly in y, keeping their x and their order in y;
# detailed placement legalizes them there and around the sensor's halo.
proc spread {block names y0 y1 spine_left spine_right label} {
  set placed {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set count [llength $placed]
  set index 0
  foreach entry $placed {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
    set x [expr {max($spine_left, min($x, $spine_right - $width))}]
    set y [expr {$y0 + int(($index + 0.5) * ($y1 - $y0) / $count)}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "top_global_place: %-10s %4d cells from y %.1f to %.1f um" $label $count \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}

# The checkers above the E0 registers, the broadcast band across the middle
# channel and the sensor, the best of four just north of it, and the result
# registers at the north ports.
spread $block $key_inputs [expr {$core_bottom + 0 * $um}] [expr {$core_bottom + 6 * $um}] \
  $spine_left $spine_right key_inputs
# The checkers keep the compact order that global placement gives them, at
# a fifth of the spine's area rather than the 45% at which the router kept
# 877 markers. Spread over the whole 160 um up to the broadcast band, their
# compares zigzagged and the placed timing missed by 288 ps.
set checker_area 0.0
foreach name $checkers {
  set master [[$block findInst $name] getMaster]
  set checker_area [expr {$checker_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set checker_height [expr {$checker_area / 0.20 / [ord::dbu_to_microns [expr {$spine_right - $spine_left}]]}]
puts [format "top_global_place: checkers take %.1f um2, %.1f um of the spine at 20%%" $checker_area $checker_height]
spread $block $checkers [expr {$core_bottom + 8 * $um}] \
  [expr {$core_bottom + 8 * $um + round($checker_height * $dbu)}] $spine_left $spine_right checkers
spread $block $broadcast [expr {$centre - 14 * $um}] [expr {$centre + 6 * $um}] \
  $spine_left $spine_right broadcast
spread $block $select_stage [expr {$centre + 8 * $um}] [expr {$centre + 24 * $um}] \
  $spine_left $spine_right select
spread $block $results [expr {$core_top - 14 * $um}] [expr {$core_top - 2 * $um}] \
  $spine_left $spine_right results

# Put each bank station register beside the bank pin that it drives
# Wire length alone leaves them anywhere between the broadcast band and the
# pin, which gives the station's short cycle part of the long wire.
set station_count 0
foreach inst [$block getInsts] {
  if {![string match {u_station_*} [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set pin_box ""
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  # Follow the inverter that each QN-only scan flop drives
  while {[llength $pending] && $pin_box eq ""} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set owner [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[$owner isBlock]} {
        set pin_box [$load getBBox]
      } elseif {[regexp {^(INV|BUF)} [[$owner getMaster] getName]]} {
        foreach output [$owner getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$pin_box eq ""} {
    error "top_global_place: [$inst getName] drives no bank pin"
  }
  set width [[$inst getMaster] getWidth]
  if {[$pin_box xMax] <= $spine_left} {
    set x $spine_left
  } else {
    set x [expr {$spine_right - $width}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setLocation $x [expr {max($core_bottom, min($y, $core_top - [[$inst getMaster] getHeight]))}]
  incr station_count
}
puts "top_global_place: $station_count station registers beside their bank pins"

# Shift enable tree
# Repair buffered scan_en as one chain along the spine, about 30 buffers
# deep, and its path to the result registers took 3.5 ns at the slow corner
# (global route, with the bank stations' 1,564 more loads), against the 3 ns
# that the shift mode leaves it. The tree is built here instead, in levels of
# buffers placed at the centre of the loads that each drives, the loads
# taken in order along the spine.
set enable_port [$block findBTerm scan_en]
set enable_root [$enable_port getNet]
set enable_loads {}
set enable_buffers {}
set pending [list $enable_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set owner [$iterm getInst]
    if {![$owner isBlock] && [string match BUF* [[$owner getMaster] getName]]} {
      lappend enable_buffers $owner
      lappend pending [[$owner findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
# Keep the port's own input buffer and take out the rest
set enable_driver ""
foreach buffer $enable_buffers {
  if {[[[$buffer findITerm A] getNet] getName] eq [$enable_root getName] && $enable_driver eq ""} {
    set enable_driver $buffer
  } else {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
if {$enable_driver ne ""} {
  set enable_source [[$enable_driver findITerm Y] getNet]
} else {
  set enable_source $enable_root
}
foreach iterm $enable_loads {
  $iterm disconnect
}

# Build the levels from the loads up
set db [ord::get_db]
set level 0
set nodes {}
foreach iterm $enable_loads {
  lassign [$iterm getAvgXY] found x y
  lappend nodes [list $iterm $x $y]
}
set level_sizes {24 10 6}
set level_masters {BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
while {[llength $nodes] > 1 && $level < [llength $level_sizes]} {
  set size [lindex $level_sizes $level]
  set master [$db findMaster [lindex $level_masters $level]]
  set nodes [lsort -integer -index 2 $nodes]
  set next {}
  for {set first 0} {$first < [llength $nodes]} {incr first $size} {
    set group [lrange $nodes $first [expr {$first + $size - 1}]]
    set name scan_enable_tree_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach node $group {
      lassign $node iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set x [expr {max($spine_left, min($x, $spine_right - [$master getWidth]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts "top_global_place: scan_en level $level, [llength $nodes] loads on [llength $next] [$master getName]"
  set nodes $next
  incr level
}
foreach node $nodes {
  [lindex $node 0] connect $enable_source
}
puts "top_global_place: scan_en tree of $level levels, [llength $enable_loads] loads, [llength $nodes] roots"

# Stitch the scan chains
source flow/scripts/scan_stitch.tcl
