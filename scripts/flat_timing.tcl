# Flat timing across both levels

# Usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=top.v FLAT_BANK_NETLIST=bank.v
#   FLAT_TOP_SPEF=top.spef FLAT_BANK_SPEF=bank.spef FLAT_SENSOR_LIB=sensor.lib
#   sta -no_init -exit scripts/flat_timing.tcl
# FLAT_PARASITICS=none and FLAT_CLOCKS=ideal give a development run on placed
# netlists, which always ends in FAIL. FLAT_EXTRA_SDC adds constraints after
# the mode's SDC, and FLAT_REPORTS names a folder for the path reports.
set failures 0
set session "?"

proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures session
  if {$failures} {
    puts "flat_timing $session: FAIL, $failures item(s)"
    exit 1
  }
  puts "flat_timing $session: PASS"
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  report inputs 0 "$name is not set"
  finish
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Launching clock and arrival since its edge, from the path's tag
proc launch {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

# Clock latency of one sink, {clock early late} in seconds
# Only the rising edge counts, because every register and SRAM of the design
# is clocked on it.
proc sink_latency {pin clocks} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      if {$clock ni $clocks} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } elseif {$side eq "min"} {
        dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
      } else {
        dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      lappend result [list $clock [dict get $sides min] [dict get $sides max]]
    }
  }
  return $result
}

# Read the settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set session "$mode $corner"
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
set reports [setting FLAT_REPORTS build/checks_sta/flat]
file mkdir $reports
set sdc_files [dict create func constraints/ember_pcl_func.sdc scan_shift constraints/ember_pcl_scan.sdc]
if {![dict exists $sdc_files $mode] || $corner ni {SS TT FF} || $parasitics ni {spef none}
    || $clocks ni {propagated ideal}} {
  report inputs 0 "mode $mode, corner $corner, parasitics $parasitics or clocks $clocks is unknown"
  finish
}
set inputs [list [setting FLAT_TOP_NETLIST] [setting FLAT_BANK_NETLIST] [setting FLAT_SENSOR_LIB] \
  [dict get $sdc_files $mode]]
if {$parasitics eq "spef"} {
  lappend inputs [setting FLAT_TOP_SPEF] [setting FLAT_BANK_SPEF]
}
set extra_sdc [setting FLAT_EXTRA_SDC none]
if {$extra_sdc ne "none"} {
  lappend inputs $extra_sdc
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
report inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $inputs] files"}]
if {[llength $missing]} {
  finish
}
puts "flat_timing $session: parasitics $parasitics, clocks $clocks"

# Read the libraries
# The SRAM views are typical only, so every corner reads the same file. Cells
# of a threshold voltage that the netlists use are read, LVT and RVT always.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist_text ""
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)] {
  set handle [open $file]
  append netlist_text [read $handle]
  close $handle
}
set flavours {L R}
foreach flavour {SL SRAM} {
  if {[regexp "_ASAP7_75t_${flavour}\\M" $netlist_text]} {
    lappend flavours $flavour
  }
}
unset netlist_text
foreach flavour $flavours {
  foreach part {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    set pattern [string map [list * ${flavour}VT_${corner}_nldm] asap7sc7p5t_$part]
    set files [glob -nocomplain $lib_dir/$pattern]
    if {[llength $files] != 1} {
      report liberty 0 "[llength $files] files match $pattern"
      finish
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(FLAT_SENSOR_LIB)
puts "flat_timing $session: read [llength $flavours] threshold voltages at $corner, SRAMs and the sensor"

# Link both levels
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes ember_pcl} linked] || ![string is true -strict $linked]} {
  report link 0 "ember_pcl does not link, see the messages above"
  finish
}
set banks {}
foreach name {u_bank_sw u_bank_nw u_bank_se u_bank_ne} {
  set inst [get_cells -quiet $name]
  if {[llength $inst] == 1 && [get_property $inst ref_name] eq "pcl_bank" && [get_property $inst is_hierarchical]} {
    lappend banks $name
  }
}
set sensor [get_cells -quiet u_sensor]
set sensor_linked [expr {[llength $sensor] == 1 && [get_property $sensor ref_name] eq "pcl_sensor"
  && ![get_property $sensor is_hierarchical]}]
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"]
report link [expr {[llength $banks] == 4 && $sensor_linked}] \
  "[llength $banks] bank netlists under [join $banks {, }], sensor [expr {$sensor_linked ? "on its Liberty view" : "missing"}], [llength $leaves] leaf cells"
if {[llength $banks] != 4 || !$sensor_linked} {
  finish
}

# Read the parasitics
# Read them once, before the SDC, so that the mean clock arrival sees the
# wires. The top's SPEF goes first, because a bank net joins the top net at
# its pin only when the bank's SPEF is read after the top's. A second read
# under -path adds to the first instead of replacing it.
if {$parasitics eq "spef"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
  puts "flat_timing $session: read the top's SPEF and one bank SPEF under each of [llength $banks] banks"
}

# Constrain the mode
# The top's SDC measures the mean clock arrival over the flat netlist. After
# the tree it needs the flag below to propagate the clocks first.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source [dict get $sdc_files $mode]

# Free the shift enable
# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate
# whose test enable is tied to it, and leaves every register behind the gate
# untimed. In shift mode the enable is freed instead, so both the D and the
# SI paths of every register are timed at the shift clock, a superset of the
# mode's paths. The enable itself gets the shift budget, as in the flow.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
  set shift_clock [at_mean_arrival clk_scan]
  set_input_delay {*}$shift_clock -max 2000 [get_ports scan_en]
  set_input_delay {*}$shift_clock -min 0 [get_ports scan_en]
}

# Derate the SRAMs
# The top's SDC has no SRAM of its own, so the bank's wider derate on the
# typical-only SRAM views is repeated here.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Write data hold at the SRAMs
# The bank's constraints take no hold check at its SRAMs' data pins in
# either mode, for the reasons written there, so the flat run repeats the
# exception for the four banks.
set_false_path -hold -to [get_pins {u_bank_*/u_table*u_ram/wd_in* u_bank_*/u_action*u_ram/wd_in*}]

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$extra_sdc ne "none"} {
  puts "flat_timing $session: adding $extra_sdc"
  source $extra_sdc
}

# Check the annotation
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  # Sort the drivers
  # An input port that drives nothing has no net in the SPEF, so it is
  # listed apart and does not fail.
  set section ""
  set unannotated {}
  set unloaded {}
  set partial {}
  set understood 1
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "none"} {
      set nets {}
      if {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
      } elseif {[llength [get_pins -quiet $name]] && [[get_pins $name] net] ne "NULL"} {
        set nets [[get_pins $name] net]
      }
      set loads 0
      foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        lappend unannotated $name
      } else {
        lappend unloaded $name
      }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
      lappend partial $name
    } elseif {![regexp {^(  \S+)?$} $line]} {
      set understood 0
    }
  }
  if {$section eq "" || !$understood} {
    report parasitics 0 "annotation report not understood: [string range [string trim $text] 0 200]"
  } else {
    report parasitics [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] \
      [format "%d drivers unannotated%s, %d partially annotated%s, %d without loads" \
        [llength $unannotated] [expr {[llength $unannotated] ? " (first [lindex $unannotated 0])" : ""}] \
        [llength $partial] [expr {[llength $partial] ? " (first [lindex $partial 0])" : ""}] [llength $unloaded]]
  }
} else {
  report parasitics 0 "none read, so this is a development run only"
}

# Setup and hold
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    report $check 0 "no constrained path"
    continue
  }
  report $check [expr {$worst >= 0.0}] "WNS [ps $worst] ps, TNS [ps $total] ps"
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > $reports/[string map {" " .} $session].$check.rpt
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  foreach end [lrange $ends 0 2] {
    puts [format "  %s %8s ps  %s -> %s" $check [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Unconstrained endpoints
# An output port that a generated clock is defined on carries that clock, so
# it has no data check.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set endpoints {}
set understood 1
foreach line [split [string trim $text] \n] {
  if {[regexp {There (is|are) \d+ unconstrained endpoints?} $line]} {
    continue
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$name ni $clock_ports} {
      lappend endpoints $name
    }
  } elseif {[string trim $line] ne ""} {
    set understood 0
  }
}
if {$understood} {
  report unconstrained [expr {[llength $endpoints] == 0}] \
    [expr {[llength $endpoints] ? "[llength $endpoints] endpoints, first [lindex $endpoints 0]" : "no endpoint apart from clock ports"}]
} else {
  report unconstrained 0 "check_setup report not understood: [string trim $text]"
}

# Sensor pins
# Inputs carry the sensor's own setup and hold checks, and outputs start the
# paths into its interface. Each pin's worst slack counts.
if {$mode eq "func"} {
  foreach {side check} {max setup min hold} {
    set worst ""
    set unconstrained {}
    foreach pin [get_pins u_sensor/*] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend unconstrained [get_full_name $pin]
      } elseif {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {[llength $unconstrained] || $worst eq ""} {
      report sensor_$check 0 "[llength $unconstrained] pins untimed, first [lindex $unconstrained 0]"
    } else {
      report sensor_$check [expr {[lindex $worst 0] >= 0.0}] \
        [format "worst %.1f ps at %s" {*}$worst]
    }
  }
}

if {$mode ne "func"} {
  finish
}

# Clock sinks
# Every flop and SRAM clock pin on clk_core or clk_axi counts, in the spine and
# inside every bank. The AXI divider is left out, because it hangs on an early
# tap of the trunk that is kept out of the tree's balancing.
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
  lappend sinks {*}[get_pins -of_objects $inst -filter "is_clock == 1"]
}
set latencies {}
set divider 0
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {[string match u_axi_divider.* $name]} {
    incr divider
    continue
  }
  foreach entry [sink_latency $pin {clk_core clk_axi}] {
    lassign $entry clock early late
    lappend latencies [list $name $clock $early $late]
  }
}

# Clock arrival at each bank
# As in the bank's own SDC, a sink's arrival is midway between its early and
# late latency, and a mean is taken over the clk_core sinks of one owner: a
# bank, or the spine without its AXI and sensor interfaces.
set owned {}
foreach entry $latencies {
  lassign $entry name clock early late
  if {$clock ne "clk_core"} {
    continue
  }
  set owner [lsearch -inline -exact $banks [lindex [split $name /] 0]]
  if {$owner eq ""} {
    set owner spine
    foreach prefix {u_bank_ u_sensor u_axi. u_sense_if u_axi_reset_port u_axi_divider} {
      if {[string first $prefix $name] == 0} {
        set owner ""
      }
    }
  }
  if {$owner ne ""} {
    dict lappend owned $owner [expr {($early + $late) / 2.0}]
  }
}
set register_means {}
dict for {owner values} $owned {
  dict set register_means $owner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Clock pin arrival
# The bank's clk_core pin is hierarchical and has no timing node, so its
# arrival is the mean late arrival at the leaf inputs that the bank's
# clk_core net drives.
set pin_means {}
foreach bank $banks {
  set values {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $bank/clk_core]] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
      continue
    }
    foreach entry [sink_latency $leaf clk_core] {
      lappend values [lindex $entry 2]
    }
  }
  if {[llength $values]} {
    dict set pin_means $bank [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Report the arrivals
if {$clocks ne "propagated"} {
  report clock_arrival 0 "clocks are ideal, so the banks' clock arrivals are not measured"
} else {
  set lacking {}
  foreach bank $banks {
    if {![dict exists $pin_means $bank]} {
      lappend lacking "$bank pin"
    }
    if {![dict exists $register_means $bank]} {
      lappend lacking "$bank registers"
    }
    if {[dict exists $pin_means $bank] && [dict exists $register_means $bank]} {
      set pin [dict get $pin_means $bank]
      set registers [dict get $register_means $bank]
      puts [format "flat_timing %s: clock arrival %s: pin %.1f ps, registers' mean %.1f ps, %.1f ps after the pin" \
        $session $bank $pin $registers [expr {$registers - $pin}]]
    } else {
      puts "flat_timing $session: clock arrival $bank: not measured"
    }
  }
  if {[dict exists $register_means spine]} {
    puts [format "flat_timing %s: clock arrival spine: registers' mean %.1f ps over %d registers" \
      $session [dict get $register_means spine] [llength [dict get $owned spine]]]
  } else {
    puts "flat_timing $session: clock arrival spine: not measured"
    lappend lacking "spine registers"
  }
  if {[llength $lacking]} {
    report clock_arrival 0 "no propagated clk_core arrival for [join $lacking {, }]"
  } else {
    set pins [lsort -real [dict values $pin_means]]
    set trees [lsort -real [lmap bank $banks {expr {[dict get $register_means $bank] - [dict get $pin_means $bank]}}]]
    report clock_arrival 1 [format "%d banks, pin %.1f to %.1f ps, bank tree %.1f to %.1f ps, spine %.1f ps" \
      [llength $banks] [lindex $pins 0] [lindex $pins end] [lindex $trees 0] [lindex $trees end] \
      [dict get $register_means spine]]
  }
}

if {$corner ne "SS"} {
  finish
}

# Insertion delay and skew
# A sink's insertion delay is its late arrival at SS. The skew is the spread
# of those delays over every sink of both clocks.
set insertion_limit 595.0
set skew_limit 100.0
if {$clocks ne "propagated"} {
  report clock_tree 0 "clocks are ideal, so insertion delay and skew are not measured"
} elseif {[llength $latencies] == 0} {
  report clock_tree 0 "no clk_core or clk_axi sink has a propagated clock"
} else {
  set sorted [lsort -real -index 3 $latencies]
  lassign [lindex $sorted 0] first_name first_clock first_early first_late
  lassign [lindex $sorted end] last_name last_clock last_early last_late
  set counts {}
  foreach entry $latencies {
    dict incr counts [lindex $entry 1]
  }
  puts "flat_timing $session: [llength $latencies] clock sinks ([join [lmap {clock count} $counts {string cat "$count on $clock"}] {, }]), divider left out ($divider)"
  set insertion [sta::time_sta_ui $last_late]
  report clock_insertion [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at %s (%s), limit %.0f ps" $insertion $last_name $last_clock $insertion_limit]
  set skew [expr {$insertion - [sta::time_sta_ui $first_late]}]
  report clock_skew [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, earliest %.1f ps at %s, limit %.0f ps" $skew [sta::time_sta_ui $first_late] $first_name $skew_limit]
}

# Mean arrival in each bank
# With ideal clocks the mean is the clock edge.
set means {}
foreach bank $banks {
  if {$clocks ne "propagated"} {
    dict set means $bank 0.0
  } elseif {[dict exists $register_means $bank]} {
    dict set means $bank [dict get $register_means $bank]
  } else {
    report port_budget 0 "$bank has no clk_core sink with a propagated clock"
    finish
  }
}

# Bank port budgets
# A hierarchical pin has no timing node, so each pin is measured at the
# bank's port buffer beside it. The bank's short wire between that buffer and
# the pin is then charged to the spine as well.
# An input's figure is its latest arrival at the port buffer less the bank's
# mean clock arrival. An output's figure is the bank's mean arrival plus one
# clk_core period, less the setup uncertainty and less the required time at
# the port buffer's output. That is the time from the pin into the capturing
# register, setup included. The bank's SDC allows 520 ps for an input and
# 560 ps for an output, and gives no budget to clk_core or to scan_en, which
# is constant in this mode.
set budgets {input 520.0 output 560.0}
set period [get_property [get_clocks clk_core] period]
set setup_uncertainty 25.0
sta::find_requireds
foreach bank $banks {
  set mean [dict get $means $bank]
  set worst_in {}
  set worst_out {}
  set untimed {}
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if {$port in {clk_core scan_en}} {
      continue
    }
    set direction [get_property $pin direction]
    set net [get_nets -quiet $bank/$port]
    set leaves {}
    if {[llength $net]} {
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq
            [expr {$direction eq "input" ? "input" : "output"}]} {
          lappend leaves $leaf
        }
      }
    }
    set figure ""
    foreach leaf $leaves {
      foreach rf {rise fall} {
        set paths [[lindex [$leaf vertices] 0] path_iterator $rf max]
        while {[$paths has_next]} {
          set path [$paths next]
          set launched [launch $path]
          if {[lindex $launched 0] ni {clk_core clk_axi}} {
            continue
          }
          if {$direction eq "input"} {
            set used [expr {[sta::time_sta_ui [lindex $launched 1]] - $mean}]
          } else {
            set required [expr {[$path required] - ([$path arrival] - [lindex $launched 1])}]
            if {abs($required) > 1e-3} {
              continue
            }
            set used [expr {$mean + $period - $setup_uncertainty - [sta::time_sta_ui $required]}]
          }
          if {$figure eq "" || $used > $figure} {
            set figure $used
          }
        }
        $paths finish
      }
    }
    if {$figure eq ""} {
      lappend untimed $port
    } elseif {$direction eq "input"} {
      if {$worst_in eq "" || $figure > [lindex $worst_in 0]} {
        set worst_in [list $figure $port]
      }
    } elseif {$worst_out eq "" || $figure > [lindex $worst_out 0]} {
      set worst_out [list $figure $port]
    }
  }
  report port_untimed/$bank [expr {[llength $untimed] == 0}] \
    [expr {[llength $untimed] ? "[llength $untimed] pins, first [lindex $untimed 0]" : "every data pin timed"}]
  foreach {label worst} [list input $worst_in output $worst_out] {
    if {$worst eq ""} {
      report port_$label/$bank 0 "no timed $label pin"
    } else {
      set budget [dict get $budgets $label]
      report port_$label/$bank [expr {[lindex $worst 0] <= $budget}] \
        [format "%.1f ps at %s, mean arrival %.1f ps, budget %.0f ps" [lindex $worst 0] [lindex $worst 1] $mean $budget]
    }
  }
}

finish
