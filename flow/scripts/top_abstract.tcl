# Top abstract

set lef $::env(ABSTRACT_LEF)
set layer_name $::env(ABSTRACT_LAYER)
puts "top_abstract: reading $::env(ABSTRACT_DB)"
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  error "top_abstract: the technology has no layer $layer_name"
}

# Count the ports
set ports [llength [$block getBTerms]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
puts "top_abstract: [$block getName] has $ports ports, $signal_ports of them signals"

# Supply pins on the bump layer
# The sensor's pair has no ports, because its grid is drawn without pins,
# and the writer would then make its pins of every strap and via of the pair
# from M7 up. Each net of the pair gets a port here of its straps on the
# bump layer alone, where its bumps land. The session writes nothing back
# to the database.
set added {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "top_abstract: $name has no port, given one of its $straps straps on $layer_name"
  lappend added $name
}

# Check the supply ports
set supplies {}
set types {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        error "top_abstract: [$bterm getName] has a pin shape on [[$box getTechLayer] getName], expected $layer_name alone"
      }
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "top_abstract: [$bterm getName] has no pin shape on $layer_name"
  }
  lappend supplies "[$bterm getName] $shapes shapes"
  lappend types [$bterm getSigType]
}
foreach type {POWER GROUND} {
  if {$type ni $types} {
    error "top_abstract: no $type port"
  }
}

# Write the abstract
# Every routing layer of the top carries its wiring or its power grid across
# the whole die, so each occupied layer is one obstruction over the block.
puts "top_abstract: writing $lef"
write_abstract_lef -bloat_occupied_layers $lef

# Read its pins and obstructions
set file [open $lef]
set lines [split [read $file] \n]
close $file
set pins {}
set pin ""
set obstructions {}
set section ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin ""
  } elseif {$pin ne "" && [regexp {^    USE (\S+) ;$} $line -> use]} {
    dict set pins $pin $use
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$line eq "  OBS"} {
    set section obstructions
  } elseif {$line eq "  END"} {
    set section ""
  } elseif {$section eq "obstructions" && [regexp {^    LAYER (\S+) ;$} $line -> name]} {
    lappend obstructions $name
  }
}

# Compare the pins with the ports
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "top_abstract: port $name has no pin in $lef"
  }
  if {[dict get $pins $name] ne [$bterm getSigType]} {
    error "top_abstract: pin $name is [dict get $pins $name], the port [$bterm getSigType]"
  }
  dict unset pins $name
}
if {[dict size $pins] > 0} {
  error "top_abstract: $lef has pins that are no ports: [dict keys $pins]"
}
if {[llength $obstructions] == 0} {
  error "top_abstract: $lef has no obstruction"
}
set count [llength [$block getBTerms]]
puts "top_abstract: $count pins, for the $ports ports of the database and the [llength $added] supply ports added ([join $added {, }])"
puts "top_abstract: $signal_ports signal pins, supply pins on $layer_name: [join $supplies {, }]"
puts "top_abstract: obstructions over the block on [llength $obstructions] layers: [join $obstructions { }]"
puts "top_abstract: wrote $lef, [file size $lef] bytes"
