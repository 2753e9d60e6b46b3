# Block timing and abstract views

# Run once for each corner, each in a session of its own: with several
# corners loaded, every view gets the slow corner's clock-to-output and hides
# hold at the level above. Environment: VIEW_DESIGN, VIEW_DB, VIEW_SDC,
# VIEW_CORNER (ss, tt or ff), VIEW_DIR, DONT_USE_CELLS, and optionally
# VIEW_SPEF (parasitics of a routed block), VIEW_TREE=1 (a block with its
# clock tree but not yet routed) and VIEW_EXTRA_LIBS (Liberty files of the
# block's own macros, with CORNER in place of the corner's name).
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir
puts "block_views: $corner view of $design from $::env(VIEW_DB)"

# Read the corner's libraries
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set libraries {}
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_$release
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram7_256x32.lib
if {[info exists ::env(VIEW_EXTRA_LIBS)]} {
  foreach library $::env(VIEW_EXTRA_LIBS) {
    lappend libraries [string map [list CORNER $corner] $library]
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Read the constraints
# A routed block comes with its parasitics and a built clock tree. The ports'
# driving cell is left out, because the timing model counts it into every arc
# that the level above then adds its own driver and wire to. Earlier views
# took it off with set_drive 0 after the constraints, which OpenSTA ignores
# while a driving cell is set: the routed bank's view then put its
# registers' mean clock arrival 330.9 ps after its clock pin at SS, where the
# same netlist and parasitics give 286.1 ps without the driving cell, and
# flat timing 268 to 274 ps after the bank's first clock buffer input
# (flat-9). So set_driving_cell does nothing while the constraints are read.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE))}]
if {$tree} {
  set ::clock_tree_built 1
}
set ::block_views_driving_cells 0
rename set_driving_cell ::block_views_set_driving_cell
proc set_driving_cell {args} {
  incr ::block_views_driving_cells
}
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename ::block_views_set_driving_cell set_driving_cell
puts "block_views: left out $::block_views_driving_cells set_driving_cell command(s) of $::env(VIEW_SDC)"
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$tree} {
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Buffer the ports of an early block
# Before its global placement the block has no port buffers, and its inputs
# would show the level above the wire to every register that they feed. This
# session adds them as the flow will, and writes nothing back.
if {!$tree && [llength [get_cells -quiet input*]] == 0} {
  puts "block_views: the block has no port buffers yet, adding them"
  set_dont_use $::env(DONT_USE_CELLS)
  buffer_ports
  estimate_parasitics -placement
}

# Mean clock arrival
# The registers' mean arrival after the clock pin, which the level above
# balances its own registers to. A timing view gives only the earliest and
# latest clock tree paths, whose midpoint stood 50 ps after the bank's mean.
if {$tree} {
  set file [open $view_dir/${design}_$corner.mean w]
  puts $file [format "%.1f" [mean_clock_arrival clk_core]]
  close $file
}

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Input transition limit
# The block is timed with a BUFx4 driving each input pin, so its budgets
# hold only for a sharp edge at the pin. The timing model gives the pins a
# few fF and no limit, so the level above saw no fault in a write data net
# that reached the far bank's pins with 1.14 ns of slew at SS (flat-3).
# With VIEW_INPUT_SLEW (ps) every data input pin gets that max_transition,
# which the level above's repair and its sign-off then hold to. The clock
# pin keeps none; the clock tree's own slew limit covers it.
if {[info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set limit $::env(VIEW_INPUT_SLEW)
  if {![string is double -strict $limit] || $limit <= 0} {
    error "block_views: VIEW_INPUT_SLEW '$limit' is not a transition time"
  }
  set file [open $view_dir/${design}_$corner.lib]
  set text [read $file]
  close $file
  set pattern {(\n( *)pin\("[^"]+"\) \{\n *direction : input;)(\n *capacitance)}
  set limited [regsub -all $pattern $text "\\1\n\\2  max_transition : [format %.1f $limit];\\3" text]
  set inputs [regexp -all {\n *direction : input;} $text]
  if {$limited == 0} {
    error "block_views: found no data input pin in the model to limit"
  }
  set file [open $view_dir/${design}_$corner.lib w]
  puts -nonewline $file $text
  close $file
  puts "block_views: max_transition $limit ps on $limited data input pins ($inputs input groups in all)"
}

# Drop the clock tree of a placed block
# Its clock gates still drive every sink unbuffered, so the model's clock
# tree paths came to 1.8 to 3.4 ns at SS, and the timer took them off every
# required time at the inputs. The level above is timed with ideal clocks at
# that stage, so the block's clock is ideal too.
if {!$tree} {
  set file [open $view_dir/${design}_$corner.lib]
  set text [read $file]
  close $file
  set number {"[-0-9.eE+]+"}
  set pattern {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : m(?:in|ax)_clock_tree_path;}
  append pattern {\n *cell_rise\(scalar\) \{\n *values\(} $number {\);\n *\}}
  append pattern {\n *cell_fall\(scalar\) \{\n *values\(} $number {\);\n *\}\n *\}}
  set removed [regsub -all $pattern $text "" text]
  if {$removed != 2} {
    error "block_views: found $removed clock tree paths in the model, expected 2"
  }
  set file [open $view_dir/${design}_$corner.lib w]
  puts -nonewline $file $text
  close $file
  puts "block_views: removed the placed block's clock tree paths"
}

# Split the supply pins
# The drop analysis at the level above feeds a block's current into the
# centre of each of its supply pin shapes. The bank's M6 straps run its
# whole width, so the current of the whole bank met at its middle column and
# ran there along each strap: the top read 12.6% of drop at the banks
# (top-signoff-1). In the abstract each strap is written as segments of at
# most VIEW_PIN_SEGMENT um (10.8, one for each of the top's M7 strap pairs),
# so the current is spread over the bank as it draws it. The metal is the
# same; only the abstract's pin shapes are cut. The session writes nothing
# back to the database.
if {$corner eq "ss" && [info exists ::env(VIEW_PIN_SEGMENT)] && $::env(VIEW_PIN_SEGMENT) ne ""} {
  set block [ord::get_db_block]
  set step [expr {round($::env(VIEW_PIN_SEGMENT) * [$block getDbUnitsPerMicron])}]
  set split 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        if {$length <= $step} {
          continue
        }
        odb::dbBox_destroy $box
        set count [expr {int(ceil(double($length) / $step))}]
        for {set i 0} {$i < $count} {incr i} {
          set from [expr {$i * $length / $count}]
          set to [expr {($i + 1) * $length / $count}]
          if {$horizontal} {
            odb::dbBox_create $bpin $layer [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1
          } else {
            odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]
          }
        }
        incr split
      }
    }
  }
  if {$split == 0} {
    error "block_views: VIEW_PIN_SEGMENT is set, but no supply pin shape is longer than it"
  }
  puts "block_views: $split supply pin shapes written as segments of at most $::env(VIEW_PIN_SEGMENT) um"
}

# Write the abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "block_views: wrote $view_dir/${design}_$corner.lib"
