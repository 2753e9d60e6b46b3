# Clock buffers over the M5 straps

# The clock buffers switch every cycle and draw the most current of any
# cell. Where the tree builder left one at a row's end beside an SRAM
# column, its current crossed up to 4 um of M1 and M2 rail from the nearest
# strap, and two BUFx24 sharing a rail there gave the bank's worst static
# drop, 1.87% against 0.8% (bank-signoff-3). Each clock buffer therefore
# moves to the nearest M5 strap pair over its own row, at most a strap
# pitch away, and detailed placement legalizes it there.
proc bank_strap_xs {block} {
  set xs {}
  foreach name {VDD} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box getDY] < 10000} {
          continue
        }
        lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $xs
}

proc bank_clock_buffers_to_straps {block max_move} {
  set straps [bank_strap_xs $block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the row stretch under the buffer
    set row_x0 ""
    foreach row_box $rows {
      if {$centre_y >= [$row_box yMin] && $centre_y < [$row_box yMax]
          && $centre_x >= [$row_box xMin] && $centre_x <= [$row_box xMax]} {
        set row_x0 [$row_box xMin]
        set row_x1 [$row_box xMax]
        break
      }
    }
    if {$row_x0 eq ""} {
      continue
    }
    set width [$box getDX]
    set best ""
    foreach strap $straps {
      lassign $strap sx sy0 sy1
      if {$centre_y < $sy0 || $centre_y > $sy1 || $sx - $width / 2 < $row_x0 || $sx + $width / 2 > $row_x1} {
        continue
      }
      set distance [expr {abs($sx - $centre_x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sx
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $max_move || $best_distance == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $best - $centre_x}] $y
    incr moved
    set total [expr {$total + $best_distance / 1000.0}]
  }
  puts [format "bank_clock_straps: %d clock buffers moved onto M5 straps, %.1f um in all" $moved $total]
}
