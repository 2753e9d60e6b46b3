# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Channel width
# Cells: 256 partial scan flops (93 um2), a six-input AND per rule (64 um2)
# and the cascade AND (19 um2) make about 180 um2, or 2.1 um of rows along
# a 140 um column at 60% density, plus the two 2 um row halos.
# Routing: the three table levels are 47 um apart, so every level boundary
# is crossed upright by 256 partial wires, the 256-bit write bus and about
# 60 address, enable and clock wires, some 570 in all. M3 and M5 give 48.6
# tracks per um, about 34 after the global router's 25% reduction and the
# M5 straps, and 27 at 80% use: 570 / 27 = 21 um, so 400 sites (21.6 um).
set channel_width [expr {400 * $site_width}]

# Back-to-back columns stand 20 sites apart, inside the two row halos, so
# no rows and no taps are left between them.
set back_gap [expr {20 * $site_width}]

# Find the tables
set tables {}
set action_table ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {^u_table\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict set tables $index $inst
  } elseif {[string match u_action.* [$inst getName]]} {
    set action_table $inst
  }
}
if {[dict size $tables] != 20 || $action_table eq ""} {
  error "bank_macros: found [dict size $tables] stride tables and action table '$action_table'"
}
set table_master [[dict get $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Snap to the placement grid
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Stack three tables a column, centred
# The SRAM pins lie on M4 tracks only when the macro's origin is a multiple
# of the 48 nm M4 pitch, and off them the detailed router finds no path
# into them (DRT-0255). Each origin is put on a 2.16 um grid, which is a
# whole number of M4 tracks and of rows.
set macro_grid 2.16
set level_pitch [snap_up $table_height 0 $macro_grid]
set column_height [expr {2 * $level_pitch + $table_height}]
set column_y0 [snap_up [expr {($core_y0 + $core_y1 - $column_height) / 2}] 0 $macro_grid]
puts "bank_macros: column height $column_height um from y $column_y0"

# Place the columns
# West to east, with the side that holds the SRAM pins:
#   c0 MY east | c1 R0 west  c2 MY east | c3 R0 west  c4 MY east | c5 R0 west  c6 MY east
# Facing columns share a logic channel for their six tables' partial AND.
set column_x {}
set x $core_x0
foreach column {0 1 2 3 4 5 6} {
  lappend column_x $x
  set x [expr {$x + $table_width + ($column % 2 == 0 ? $channel_width : $back_gap)}]
  set x [snap_up $x $core_x0 $site_width]
}

# Place the stride tables
dict for {index inst} $tables {
  set column [expr {$index / 3}]
  set level [expr {$index % 3}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  set x [lindex $column_x $column]
  set y [expr {$column_y0 + $level * $level_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "bank_macros: %-16s column %d level %d %-2s at (%.3f, %.3f)" [$inst getName] $column $level $orientation $x $y]
}

# Place the action table
# It faces the spine edge at the north end, beside the result pins, and
# leaves one channel width for the result registers. It stands against the
# core's north edge, so that the logic region beside the seventh column is
# free to its full width below it for the match and enable registers.
set action_master [$action_table getMaster]
set action_width [expr {[$action_master getWidth] / double($dbu)}]
set action_height [expr {[$action_master getHeight] / double($dbu)}]
set action_x [snap_up [expr {$core_x1 - $channel_width - $action_width}] $core_x0 $site_width]
set action_y [expr {floor(($core_y1 - $action_height) / $macro_grid + 1e-6) * $macro_grid}]
place_macro -macro_name [$action_table getName] -location [list $action_x $action_y] -orientation MY -exact
puts [format "bank_macros: %-16s MY at (%.3f, %.3f)" [$action_table getName] $action_x $action_y]

set logic_x0 [expr {[lindex $column_x 6] + $table_width}]
puts [format "bank_macros: logic region %.3f um wide along the spine edge" [expr {$core_x1 - $logic_x0}]]
