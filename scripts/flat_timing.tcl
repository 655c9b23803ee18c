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

# A Tcl error anywhere below is a failed run, never a skipped one.
if {[catch {

# inputs
if {$corner ni {SS FF}} {
  fail "corner must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "mode must be func or shift, not $mode"
}
foreach file [list $pair_netlist $top_netlist $pair_spef $top_spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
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
foreach vt {LVT RVT SLVT} {
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]

  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open [file join $lib_dir $name]]
  set text [read $stream]
  close $stream
  set stream [open [file join $lib_copies $name] w]
  puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $stream
  read_liberty [file join $lib_copies $name]
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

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
# The top's SPEF must be read before the partitions'. In the other order OpenSTA keeps no wire
# on the nets that cross a partition edge, and it says nothing about it.
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $pair_spef
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source [file join $root flow threadfin_pcs threadfin_pcs.sdc]

# The SRAMs sit inside the partitions, where the partition's SDC gives their typical-only view
# 10% of derate. The top's SDC has no such line, so we add it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The SDC's port loads are timed only once the SPEF is read again, as in sign-off.
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $pair_spef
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

} message]} {
  puts stderr $::errorInfo
  fail "Tcl error: [lindex [split $message \n] 0]"
}

close $summary
if {$verdict ne "PASS" || $skew_verdict ne "PASS"} {
  exit 1
}
