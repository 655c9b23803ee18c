# top-level clock tree: register tree, partition trunk and the offset between them

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corners {SS FF}
source [file join $repo flow threadfin_pcs settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 3_3_place.odb]
set ::flow_scan_free 1
read_sdc [file join $repo flow $design $design.sdc]
source [file join $repo flow tcl parasitics.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partitions' clock pins leave the net, so the tree builder makes the spine's register tree
# alone. Left on it, they got a macro tree of their own and the registers came 87 ps later than
# the partitions' registers.
set pairs {}
foreach {name orient} $partitions {
  set inst [$block findInst $name]
  lappend pairs $inst
  [$inst findITerm clk] disconnect
}

# Clusters of at most 10 sinks and 20 um, which took the latest register at SS from 61 to
# 33 ps past the mean.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_size 10 -sink_clustering_max_diameter 20
set_propagated_clock [all_clocks]

# trunk buffer at the clock pin, and one ahead of the register tree
set port_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots [$iterm getInst]
}
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set axis [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}
set trunk [clock_buffer clkbuf_trunk_0 $trunk_master $axis [expr {[$port_box yMax] + 1000}] $port_net]
lassign [[lindex $register_roots 0] getLocation] x y
set registers [clock_buffer clkbuf_registers $trunk_master $x $y $trunk]
foreach root $register_roots {
  [$root findITerm A] disconnect
  [$root findITerm A] connect $registers
}

# Trunk up the spine axis to the band's middle, where the partitions' clock pins are, then one
# branch to each side. Each side buffer drives a buffer beside the inner partition's pin and one in
# the channel beside the outer partition's pin, whose wire crosses the inner partition in the band.
set band [[[[lindex $pairs 0] findITerm clk] getBBox] yMin]
set middle [clock_buffer clkbuf_trunk_1 $trunk_master $axis $band $trunk]
lassign $pairs outer_west inner_west inner_east outer_east
set west_edge [[$inner_west getBBox] xMax]
set east_edge [[$inner_east getBBox] xMin]
set step [expr {round(2.0 * $dbu)}]
set west [clock_buffer clkbuf_branch_west $trunk_master [expr {$west_edge + 3 * $step}] $band $middle]
set east [clock_buffer clkbuf_branch_east $trunk_master [expr {$east_edge - 3 * $step}] $band $middle]
set west_channel [expr {([[$outer_west getBBox] xMax] + [[$inner_west getBBox] xMin]) / 2}]
set east_channel [expr {([[$inner_east getBBox] xMax] + [[$outer_east getBBox] xMin]) / 2}]
foreach {inst x input} [list $inner_west [expr {$west_edge + $step}] $west $outer_west $west_channel $west \
    $inner_east [expr {$east_edge - $step}] $east $outer_east $east_channel $east] {
  set net [clock_buffer clkbuf_[$inst getName] $trunk_master $x $band $input]
  [$inst findITerm clk] connect $net
}

# partition insertion delay at each corner, midway between its shortest and longest clock path
foreach corner $corners {
  set file [open [file join $pair_views pcs_lane_pair_$corner.lib]]
  set text [read $file]
  close $file
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> late
  dict set insertion $corner [expr {($early + $late) / 2.0}]
}

# Arrivals are compared without derates, because the mean arrival lies midway between early and
# late.
unset_timing_derate

# Delay buffers go ahead of a buffer's input, one at a time, for as long as each brings the worse
# corner of the measure closer to zero. A cell chain tracks the partitions' own tree over the
# corners, where a wire would not.
proc delay_ahead {inst measure} {
  global block dbu
  set added 0
  set offset [{*}$measure]
  while {$added < 40} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_delay -net_name clknet_delay
    set next [{*}$measure]
    if {max(abs([lindex $next 0]), abs([lindex $next 1])) < max(abs([lindex $offset 0]), abs([lindex $offset 1]))} {
      set offset $next
      incr added
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    break
  }
  return $added
}

# Each partition's registers against its own station's registers, the partition side later when
# positive, at SS and at FF. The stations are the spine's registers on the partition's ports.
# Routing and extraction put every partition's edge registers 11 to 19 ps (SS) and 7 to 15 ps (FF)
# later against its station than this placement estimate did, so the estimate is offset by that
# much, which centers each edge's skew on zero.
set station_bias {14.0 11.0}
proc station_offset {index} {
  global insertion station_bias
  estimate_parasitics -placement
  set late 0.0
  set early 0.0
  set registers [get_pins -hierarchical u_station$index/*/CLK]
  foreach pin $registers {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set pin [get_pins u_pair$index/clk]
  lassign $station_bias slow fast
  return [list [expr {[get_property $pin arrival_max_rise] + [dict get $insertion SS] - $late / [llength $registers] + $slow}] \
    [expr {[get_property $pin arrival_min_rise] + [dict get $insertion FF] - $early / [llength $registers] + $fast}]]
}

# the latest partition against its station, which the spine's registers are delayed to meet
proc latest_partition {} {
  set worst {}
  foreach index {0 1 2 3} {
    set offset [station_offset $index]
    if {![llength $worst] || max(0, [lindex $offset 0], [lindex $offset 1]) > max(0, [lindex $worst 0], [lindex $worst 1])} {
      set worst $offset
    }
  }
  return [lmap value $worst {expr {max(0.0, $value)}}]
}

# The spine's registers go late enough that no partition is later than its station, and then each
# partition's branch is delayed to meet its own station. The stations sit in different parts of
# the spine's tree, and the outer partitions' wires across the band are longer, so one offset for all
# the partitions left the outer boundaries near 30 ps of skew in flat timing.
set added [delay_ahead [$block findInst clkbuf_registers] latest_partition]
puts [format "cts: %d delay buffers ahead of the spine's registers" $added]
foreach index {0 1 2 3} {
  set added [delay_ahead [$block findInst clkbuf_u_pair$index] [list station_offset $index]]
  puts [format "cts: %d delay buffers ahead of u_pair%d, its registers %.1f ps (SS) and %.1f ps (FF) from its station's" \
    $added $index {*}[station_offset $index]]
}
foreach inst $pairs {
  set pin [get_pins [$inst getName]/clk]
  puts [format "cts: %s/clk at %.1f ps (SS), %.1f ps (FF)" [$inst getName] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# The tree's buffers and gates stay where they are from here on. Later legalizing moved them, and
# global route's incremental pass then rerouted the west branch to the outer partition on M2
# around the inner one, through the south strip, which made its clock 125 ps late at FF.
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "cts: $fixed clock buffers and gates fixed in place"

# Every output of an outer partition gets a buffer in the channel beside its pin. The partition's
# drivers are sized for the 10 fF load of its budget, and left alone they drove the crossing to a
# buffer near the crossbar, up to 145 um away, with 505 ps of slew.
set step [expr {round(1.5 * $dbu)}]
set added 0
foreach {name direction} {u_pair0 1 u_pair3 -1} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x + $direction * $step}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name chanbuf -net_name chanbuf_net
    incr added
  }
}
puts "cts: $added outputs of the outer partitions buffered in the channels"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports [file join $build reports]
file mkdir $reports
foreach corner $corners {
  report_clock_latency -scenes $corner >> [file join $reports 4_1_cts_latency.rpt]
  report_clock_latency -scenes $corner
}

write_db [file join $build 4_1_cts.odb]
