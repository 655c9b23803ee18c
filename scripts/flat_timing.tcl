# Flat timing of threadfin_pcs with every pcs_lane_pair copy, one mode and corner a session

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc path {name default} {
  return [file normalize [file join $::root [setting $name $default]]]
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set pair_netlist [path PAIR_NETLIST build/flow/pcs_lane_pair/6_final.v]
set top_netlist [path TOP_NETLIST build/flow/threadfin_pcs/6_final.v]
set pair_spef [path PAIR_SPEF build/signoff/pcs_lane_pair/parasitics/$corner.spef]
set top_spef [path TOP_SPEF build/signoff/threadfin_pcs/parasitics/$corner.spef]
set out [path FLAT_OUT build/flat]
set instances [setting FLAT_INSTANCES {u_pair0 u_pair1 u_pair2 u_pair3}]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set pair_budget [path FLAT_BUDGET flow/pcs_lane_pair/pcs_lane_pair.budget.toml]
set run ${mode}_$corner

file mkdir $out
set summary [open [file join $out flat_$run.txt] w]

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {reason} {
  note "FLAT FAIL $::mode $::corner: $reason"
  close $::summary
  exit 1
}

proc region_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::instances ? $head : "spine"}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# Clocks and case analysis are marked on leaf pins only, so a partition pin is judged by the
# driver of its net.
proc clock_or_constant {port} {
  set pins [$port connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver]} {
      set found [expr {[sta::is_clock $other] || [sta::pin_sim_logic_value $other] in {0 1}}]
    }
  }
  $pins finish
  return $found
}

# Budget files use a small part of TOML: [[timing.port]] tables whose values are strings,
# numbers and one-line arrays. Every other line is an error, never skipped.
proc read_budget {file} {
  set kinds {name text modes modes input_ns range output_ns range driver text load_ff number}
  set number {[-+]?[0-9]+(?:\.[0-9]+)?}
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  set entries {}
  set entry {}
  set count 0
  foreach line $lines {
    incr count
    regsub {^((?:[^"#]|"[^"]*")*)#.*$} $line {\1} text
    set text [string trim $text]
    if {$text eq ""} continue
    if {$text eq {[[timing.port]]}} {
      if {[dict size $entry]} {
        lappend entries $entry
      }
      set entry [dict create line $count]
      continue
    }
    if {![dict size $entry] || ![regexp {^(\w+)\s*=\s*(.*)$} $text -> key value] || ![dict exists $kinds $key]} {
      error "line $count is not understood: $text"
    }
    if {[dict exists $entry $key]} {
      error "line $count sets $key again"
    }
    set parsed $value
    switch [dict get $kinds $key] {
      text {
        set ok [regexp {^"([^"\\]*)"$} $value -> parsed]
      }
      number {
        set ok [regexp "^$number\$" $value]
      }
      range {
        set ok [expr {[regexp "^\\\[\\s*($number)\\s*,\\s*($number)\\s*\\\]\$" $value -> low high] && $low <= $high}]
        if {$ok} {
          set parsed [list $low $high]
        }
      }
      modes {
        set ok [regexp {^\[\s*"[^"]*"(\s*,\s*"[^"]*")*\s*\]$} $value]
        set parsed [lmap {- mode} [regexp -all -inline {"([^"]*)"} $value] {set mode}]
        foreach mode $parsed {
          set ok [expr {$ok && $mode in {func shift}}]
        }
      }
    }
    if {!$ok} {
      error "line $count is not understood: $text"
    }
    dict set entry $key $parsed
  }
  if {[dict size $entry]} {
    lappend entries $entry
  }

  # An entry without modes holds in both, as in sign-off.
  set result {}
  foreach entry $entries {
    if {![dict exists $entry name]} {
      error "the entry of line [dict get $entry line] has no name"
    }
    if {![dict exists $entry modes]} {
      dict set entry modes {func shift}
    }
    lappend result $entry
  }
  if {![llength $result]} {
    error "no \[\[timing.port\]\] entry"
  }
  return $result
}

# A Tcl error anywhere below is a failed run, never a skipped one.
if {[catch {

# inputs
if {$corner ni {SS FF}} {
  fail "corner must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "mode must be func or shift, not $mode"
}
foreach file [list $pair_netlist $top_netlist $pair_spef $top_spef $pair_budget] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
if {[catch {read_budget $pair_budget} budget_entries]} {
  fail "$pair_budget: $budget_entries"
}
foreach {file design} [list $pair_spef pcs_lane_pair $top_spef threadfin_pcs] {
  set stream [open $file]
  set header [read $stream 400]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> found] || $found ne $design} {
    fail "$file is not a SPEF of $design"
  }
}

# Liberty
# The clock gates' arcs are read from run-time copies without their when condition, because
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, and
# shift mode would then leave every gated register untimed.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set lib_copies [file join $out work $run]
file mkdir $lib_copies
suppress_msg 1212
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                  OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120] {
    lappend liberty_files [file join $lib_dir asap7sc7p5t_$name.lib.gz]
    read_liberty [lindex $liberty_files end]
  }

  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open [file join $lib_dir $name]]
  set text [read $stream]
  close $stream
  set stream [open [file join $lib_copies $name] w]
  puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $stream
  read_liberty [file join $lib_copies $name]
}
set sram_cell fakeregfile_128x64
read_liberty [file join $lib_dir $sram_cell.lib]

# netlists
read_verilog $pair_netlist
read_verilog $top_netlist
link_design -no_black_boxes threadfin_pcs
if {![sta::network_is_linked]} {
  fail "threadfin_pcs does not link, as its log says"
}

set copies [lsort [lmap cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne "pcs_lane_pair"} continue
  get_full_name $cell
}]]
if {$copies ne [lsort $instances]} {
  fail "the partition instances are {$copies}, expected {$instances}"
}

# parasitics
# Read with -path, OpenSTA drops every coupling capacitor with a partition port at one end, a few
# fF on some port nets, and says nothing. The partition's SPEF is therefore read from a run-time
# copy in which each such capacitor is grounded at its end on the net, as OpenSTA grounds the rest.
set pair_copy [file join $lib_copies [file tail $pair_spef]]
set stream [open $pair_spef]
set copy [open $pair_copy w]
set section {}
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set section [lindex [split $line] 0]
    if {$section eq "*D_NET"} {
      set ports {}
    } elseif {$section eq "*P"} {
      dict set ports [lindex [split $line] 1] 1
      set section *CONN
    } elseif {$section eq "*I"} {
      set section *CONN
    }
  } elseif {$section eq "*CAP" && [llength [set words [regexp -all -inline {\S+} $line]]] == 4} {
    lassign $words id from to value
    if {[string first : $from] < 0 || [string first : $to] < 0} {
      set end [expr {[dict exists $ports $from] || ([string first : $to] < 0 && ![dict exists $ports $to]) ? $from : $to}]
      set line "$id $end $value"
    }
  }
  puts $copy $line
}
close $stream
close $copy

# The top's SPEF must be read before the partitions'. In the other order OpenSTA keeps no wire
# on the nets that cross a partition edge, and it says nothing about it.
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $pair_copy
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source [file join $root flow threadfin_pcs threadfin_pcs.sdc]

# The SRAMs sit inside the partitions, where the partition's SDC gives their typical-only view
# 10% of derate. The top's SDC has no such line, so we add it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# The SDC's port loads are timed only once the SPEF is read again, as in sign-off.
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $pair_copy
}

# annotation
set regions [concat $instances spine]
foreach region $regions {
  dict set drivers $region 0
  dict set loaded $region 0
  dict set idle $region 0
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_hierarchical == 0" *] -filter "direction == output"] {
  dict incr drivers [region_of [get_full_name $pin]]
}

# Unannotated drivers with no load (clock tree dummies, ties and dangling bits) are only counted.
# The report indents drivers by one space and a partly annotated driver's loads by more.
with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $listing "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "report_parasitic_annotation names $name, which is not a pin"
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  dict incr [expr {$loads ? "loaded" : "idle"}] [region_of $name]
}

set scene [sta::cmd_scene]
set unannotated 0
set unstitched 0
foreach region $regions {
  set total [dict get $drivers $region]
  set without [expr {[dict get $loaded $region] + [dict get $idle $region]}]
  incr unannotated [dict get $loaded $region]
  set line "annotated $region: [expr {$total - $without}] of $total drivers,\
    [dict get $loaded $region] loaded and [dict get $idle $region] idle without parasitics"

  # nets across the partition edge
  if {$region ne "spine"} {
    set crossing 0
    set bare {}
    foreach pin [get_pins $region/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {{} NULL}} continue
      set ends 0
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf]} {
          incr ends
        }
      }
      $pins finish
      if {$ends < 2} continue
      incr crossing
      if {[$net wire_capacitance $scene max] <= 0} {
        lappend bare [get_full_name $pin]
      }
    }
    incr unstitched [llength $bare]
    append line ", [expr {$crossing - [llength $bare]}] of $crossing edge nets with wire"
    if {[llength $bare]} {
      append line " (none on [lrange $bare 0 2])"
    }
  }
  note $line
}
if {$unannotated > $max_unannotated} {
  fail "$unannotated loaded nets have no parasitics, more than $max_unannotated"
}
if {$unstitched > $max_unannotated} {
  fail "$unstitched nets across a partition edge have no wire, more than $max_unannotated"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no path was timed"
}

# clocks
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no clock edge, e.g. [lindex $unclocked 0]"
}

# worst path between each pair of regions
proc pin_region {pin} {
  return [expr {[$pin is_top_level_port] ? "ports" : [region_of [get_full_name $pin]]}]
}
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set key "[pin_region [get_property $end startpoint]] to [pin_region [$end pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $key $side] || $slack < [dict get $worst $key $side]} {
      dict set worst $key $side $slack
    }
  }
}
foreach key [lsort [dict keys $worst]] {
  set setup_here [expr {[dict exists $worst $key max] ? [format %.1f [dict get $worst $key max]] : "none"}]
  set hold_here [expr {[dict exists $worst $key min] ? [format %.1f [dict get $worst $key min]] : "none"}]
  note "paths from $key: setup WNS $setup_here ps, hold WNS $hold_here ps"
}

# paths
set paths [file join $out flat_$run.paths]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
note [format "FLAT %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $verdict $mode $corner $setup $tns $hold]

# boundary skew, in the same session
set skew_verdict PASS
if {[setting FLAT_SKEW 0] && [catch {source [file join $root scripts boundary_skew.tcl]} message]} {
  set skew_verdict FAIL
  note "SKEW FAIL $corner: Tcl error: [lindex [split $message \n] 0]"
}

# partition port budgets, in every mode
set budget_verdict FAIL
if {[catch {source [file join $root scripts budget_check.tcl]} message]} {
  puts stderr $::errorInfo
  note "BUDGET FAIL $mode $corner: Tcl error: [lindex [split $message \n] 0]"
}

} message]} {
  puts stderr $::errorInfo
  fail "Tcl error: [lindex [split $message \n] 0]"
}

close $summary
if {$verdict ne "PASS" || $skew_verdict ne "PASS" || $budget_verdict ne "PASS"} {
  exit 1
}
