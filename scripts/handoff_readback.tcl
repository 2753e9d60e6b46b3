# Hand-off read-back

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)
set step $::env(READBACK_STEP)
if {$step ni {abstracts level}} {
  error "handoff_readback: unknown step $step"
}
set failures 0

# Report one view
proc report {result view text} {
  puts "readback: $result $view: $text"
  if {$result ne "PASS"} {
    incr ::failures
  }
}

# Run commands and return their warnings and errors
# The messages still reach the log. A Tcl error counts as an error.
proc problems {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} error]
  set text [utl::teeStringEnd]
  set found [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Warning|Error}]
  if {$failed && [llength $found] == 0} {
    lappend found "Error: $error"
  }
  return $found
}

# Shorten a list of messages for a report line
proc first {messages} {
  set text [string trim [lindex $messages 0]]
  if {[llength $messages] > 1} {
    append text " (and [expr {[llength $messages] - 1}] more)"
  }
  return $text
}

# Check one abstract
# It must hold exactly its own block, with signal pins, a supply pin of each
# kind and obstructions. With a bump map, every bump must also land on a pin
# shape of its own net, on the bump's layer.
proc check_lef {design path {bumps ""}} {
  set view [file tail $path]
  set before [[ord::get_db] getLibs]
  set messages [problems {read_lef $path}]
  if {[llength $messages] > 0} {
    report FAIL $view [first $messages]
    return
  }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    if {$lib ni $before} {
      set masters [concat $masters [$lib getMasters]]
    }
  }
  set names [lmap master $masters {$master getName}]
  if {$names ne [list $design]} {
    report FAIL $view "holds the macros {$names}, expected $design alone"
    return
  }
  set master [lindex $masters 0]
  if {[$master getType] ne "BLOCK"} {
    report FAIL $view "class [$master getType], expected BLOCK"
    return
  }

  # Count pins and supply shapes
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      incr signals
      continue
    }
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set layer [$layer getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    if {$shapes == 0} {
      report FAIL $view "supply pin [$mterm getName] has no shape"
      return
    }
    dict lappend supplies $type "[$mterm getName] $shapes shapes on [join $layers ,]"
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
      report FAIL $view "no $type pin"
      return
    }
  }
  set obstructions [llength [$master getObstructions]]
  if {$signals == 0 || $obstructions == 0} {
    report FAIL $view "$signals signal pins and $obstructions obstructions"
    return
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  set text [format "%s %.2f x %.2f um, %d signal pins, %s, %s, %d obstructions" $design $width $height \
    $signals [join [dict get $supplies POWER] ", "] [join [dict get $supplies GROUND] ", "] $obstructions]

  # Land the bumps on the supply pins
  if {$bumps ne ""} {
    set file [open $bumps]
    set lines [split [read $file] \n]
    close $file
    set points 0
    set nets {}
    set missed {}
    set entry {\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#" || [regexp {^\[\w+\]$} $line]} {
        continue
      }
      if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net list]
          || [string trim [regsub -all "$entry,? *" $list ""]] ne ""} {
        report FAIL $view "unparsed line in [file tail $bumps]: [string range $line 0 60]"
        return
      }
      lappend nets $net
      set mterm [$master findMTerm $net]
      foreach {- layer x y} [regexp -all -inline $entry $list] {
        incr points
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set landed 0
        if {$mterm ne "NULL"} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              set box_layer [$box getTechLayer]
              if {$box_layer ne "NULL" && [$box_layer getName] eq $layer
                  && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set landed 1
              }
            }
          }
        }
        if {!$landed} {
          lappend missed "$net at [expr {$x / double($units)}] [expr {$y / double($units)}] on $layer"
        }
      }
    }
    if {$points == 0} {
      report FAIL $view "no bump found in [file tail $bumps]"
      return
    }
    if {[llength $missed] > 0} {
      report FAIL $view "[llength $missed] of $points bumps of [file tail $bumps] off their pins, such as [lindex $missed 0]"
      return
    }
    append text ", $points bumps of [join $nets {, }] on their pins"
  }
  report PASS $view $text
}

# Check one timing model
# The library is named for its block and corner and holds the block alone,
# with its timing arcs.
proc check_liberty {design corner path} {
  set view [file tail $path]
  set before {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend before [[$libraries next] name]
  }
  $libraries finish
  set messages [problems {read_liberty $path}]
  if {[llength $messages] > 0} {
    report FAIL $view [first $messages]
    return
  }
  set added {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    set library [$libraries next]
    if {[$library name] ni $before} {
      lappend added $library
    }
  }
  $libraries finish
  if {[llength $added] != 1 || ![string equal -nocase [[lindex $added 0] name] ${design}_$corner]} {
    report FAIL $view "libraries {[lmap library $added {$library name}]}, expected ${design}_$corner"
    return
  }
  set library [lindex $added 0]
  set cells [$library find_liberty_cells_matching * 0 0]
  set names [lmap cell $cells {get_name $cell}]
  if {$names ne [list $design]} {
    report FAIL $view "holds the cells {$names}, expected $design alone"
    return
  }
  set cell [lindex $cells 0]
  set ports [llength [$cell find_liberty_ports_matching * 0 0]]
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    report FAIL $view "$design has no timing arcs"
    return
  }
  report PASS $view "library [$library name], cell $design with $ports ports and $arcs timing arc sets"
}

# Abstracts and timing models
# Every abstract is read over the kit's technology LEF, and every timing
# model on its own. The top has an abstract but no timing model.
if {$step eq "abstracts"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set bump_maps $::env(READBACK_BUMPS)
  foreach design $::env(READBACK_ABSTRACTS) {
    set path $handoff/$design/$design.lef
    set bumps ""
    if {[dict exists $bump_maps $design]} {
      set bumps [dict get $bump_maps $design]
    }
    if {[catch {check_lef $design $path $bumps} error]} {
      report FAIL [file tail $path] "check stopped: $error"
    }
  }
  foreach design $::env(READBACK_MODELS) {
    foreach corner {ss tt ff} {
      set path $handoff/$design/${design}_$corner.lib
      if {[catch {check_liberty $design $corner $path} error]} {
        report FAIL [file tail $path] "check stopped: $error"
      }
    }
  }
}

# Netlist, parasitics and constraints of one level
if {$step eq "level"} {
  set design $::env(READBACK_DESIGN)
  set netlist $handoff/$design/$design.v
  set spef $handoff/$design/$design.spef
  set sdc $::env(READBACK_SDC)
  set views $::env(READBACK_VIEWS)

  # Read the kit at the slow corner
  # Its Liberty files warn of their own arcs (STA-1212), so the kit's
  # messages are not judged. SLVT cells come from the post-route ECO.
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_$release
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram7_256x32.lef

  # Read the hand-off's own blocks
  set messages {}
  foreach block $::env(READBACK_BLOCKS) {
    lappend messages {*}[problems {
      read_lef $handoff/$block/$block.lef
      read_liberty $handoff/$block/${block}_ss.lib
    }]
  }

  # Link the netlist
  lappend messages {*}[problems {
    read_verilog $netlist
    link_design $design
  }]
  set linked [expr {[llength $messages] == 0}]
  if {!$linked} {
    set reason "not linked: [first $messages]"
  } else {
    set instances [get_cells *]
    set unmapped {}
    foreach instance $instances {
      if {[$instance liberty_cell] eq "NULL"} {
        lappend unmapped [get_name $instance]
      }
    }
    if {[llength $unmapped] > 0} {
      set linked 0
      set reason "[llength $unmapped] instances without a timing view, such as [lindex $unmapped 0]"
    }
  }
  set counts {}
  if {$linked} {
    foreach {master expected} $::env(READBACK_MACROS) {
      set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
      if {$count != $expected} {
        set linked 0
        set reason "$count instances of $master, expected $expected"
      }
      lappend counts "$count $master"
    }
  }
  if {"netlist" in $views} {
    if {$linked} {
      report PASS [file tail $netlist] "linked as $design, [llength $instances] instances, [join $counts {, }]"
    } else {
      report FAIL [file tail $netlist] $reason
    }
  }

  # Read the parasitics
  # An unannotated driver passes only when its net has no load, so there is
  # no wire for the extraction to give: an output left open (the clock tree's
  # dummy loads) or a net that nothing reads. Each such net is named.
  if {$linked} {
    set messages [problems {read_spef $spef}]
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [string trim [utl::teeStringEnd]] \n]
    set block [ord::get_db_block]
    set open 0
    set unread {}
    set unexplained {}
    set listed 0
    set unannotated -1
    set partial -1
    set section ""
    foreach line $lines {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        set unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set partial $count
      } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        incr listed
        set net NULL
        set iterm [$block findITerm $name]
        set bterm [$block findBTerm $name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        } elseif {$bterm ne "NULL"} {
          set net [$bterm getNet]
        } else {
          lappend unexplained "$name (not found)"
          continue
        }
        if {$net eq "NULL"} {
          incr open
          continue
        }
        set loads 0
        foreach load [$net getITerms] {
          if {[$load getIoType] in {INPUT INOUT}} {
            incr loads
          }
        }
        foreach load [$net getBTerms] {
          if {[$load getIoType] in {OUTPUT INOUT}} {
            incr loads
          }
        }
        if {$loads == 0} {
          lappend unread $name
        } else {
          lappend unexplained $name
        }
      } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend unexplained "$name (partial)"
      } else {
        lappend messages "unparsed line: $line"
      }
    }
    if {$unannotated < 0 || $partial < 0 || $listed != $unannotated} {
      lappend messages "the annotation report did not give its counts and names"
    }
  } else {
    set messages [list "not read, the netlist did not link"]
  }
  if {"spef" in $views} {
    if {[llength $messages] > 0} {
      report FAIL [file tail $spef] [first $messages]
    } elseif {[llength $unexplained] > 0} {
      report FAIL [file tail $spef] "[llength $unexplained] loaded drivers unannotated: [lrange $unexplained 0 4]"
    } else {
      set text "every loaded net annotated, one extraction for ss, tt and ff; no load on $open open outputs"
      if {[llength $unread] > 0} {
        append text " and on the nets of [join $unread {, }]"
      }
      report PASS [file tail $spef] $text
    }
  }

  # Read the constraints
  # The netlist is routed with its clock tree, which the constraints' mean
  # arrival takes as built.
  if {$linked} {
    set ::clock_tree_built 1
    set messages [problems {read_sdc $sdc}]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {[llength $clocks] == 0} {
      lappend messages "no clock defined"
    }
  } else {
    set messages [list "not read, the netlist did not link"]
  }
  if {"sdc" in $views} {
    if {[llength $messages] > 0} {
      report FAIL [file tail $sdc] [first $messages]
    } else {
      report PASS [file tail $sdc] "read on the linked $design, clocks [join $clocks {, }]"
    }
  }
}

if {$failures > 0} {
  exit 1
}
