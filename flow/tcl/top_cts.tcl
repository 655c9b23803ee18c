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

# clock arrival at each partition's port registers behind its clock pin
source [file join $repo flow tcl clock_offset.tcl]
set edges [read_edge_arrivals $pair_views $corners]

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

# Each partition's registers against its own station's registers. The placement estimate puts
# the spine's registers later than extraction will, so the tree aims each partition a few ps
# early, and the ECO stage centres every edge again on the extracted parasitics.
set station_bias {5.0 5.0}
proc station_offset {index} {
  global edges station_bias
  estimate_parasitics -placement
  return [lmap offset [partition_centre $index $edges] bias $station_bias {expr {$offset + $bias}}]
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

# Every partition pin gets a buffer beside it, so that the pin sees the transition and load of
# the partition's budget (a BUFx4 driver and 10 fF). An outer partition's buffers stand in the
# channel, and the crossing over the inner partition between them and the spine is left to
# repair, as it was when only outputs were buffered. A second planned buffer at the spine's end
# of each crossing, kept from repair, left a third of them routed round the inner partition
# through the strips with up to 480 ps of slew. Placement's repair left buffers on some
# of these nets, several of them in the channels, so a net is judged at the far end of its
# buffers: the registers, gates or ports beyond them. A net to the spine loses its old buffers
# first, and a net to a top-level port (PHY, scan) keeps its port buffer.
proc far_end {iterm} {
  set buffers {}
  set inverters {}
  set ends {}
  set ports {}
  set forward [$iterm isOutputSignal]
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq [$iterm getInst] || [$other isOutputSignal] == $forward} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {([string match BUF* $master] || [string match INV* $master]) && ![string match clkbuf* [$inst getName]]} {
        lappend [expr {[string match BUF* $master] ? "buffers" : "inverters"}] [$inst getName]
        lappend queue [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
      } else {
        lappend ends [lindex [$other getAvgXY] 1]
      }
    }
  }
  return [list $buffers $inverters $ends $ports]
}

# a pin's name for get_pins
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer_ahead {pin x y cell} {
  global dbu
  set pins [get_pins $pin]
  if {![llength $pins]} {
    error "cts: no pin $pin"
  }
  insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name chanbuf -net_name chanbuf_net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set step [expr {round(1.5 * $dbu)}]
set crossings 0
set removed 0
set moved 0
foreach {name direction spine_edge outer} [list u_pair0 1 $west_edge 1 u_pair1 1 $west_edge 0 \
    u_pair2 -1 $east_edge 0 u_pair3 -1 $east_edge 1] {
  set inst [$block findInst $name]
  set spine_x [expr {$spine_edge + $direction * $step}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Every cell at the far end is the top's, wherever it was placed. The reset register stands
    # by its pin in the north strip east of the spine, and a test for ends inside the spine left
    # the reset pins of u_pair2 and u_pair3 without their buffers.
    lassign [far_end $iterm] buffers inverters ends ports
    set to_spine [llength $ends]
    if {!$to_spine && ![llength $ports]} {
      continue
    }

    # A station drives its pin through the inverter behind its flop's QN, which placement may have
    # put beside the partition. It goes back into the spine, so that the crossing starts there.
    foreach name $inverters {
      set inverter [$block findInst $name]
      lassign [$inverter getLocation] x y
      if {$to_spine && $direction * $x < $direction * $spine_edge} {
        $inverter setLocation $spine_x $y
        incr moved
      }
    }
    # remove_buffers with no name, or one that is gone, strips every buffer in the design. Port
    # buffers stay.
    set buffers [lmap name [lsort -unique $buffers] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
    if {$to_spine && [llength $buffers]} {
      remove_buffers {*}$buffers
      incr removed [llength $buffers]
      set net [$iterm getNet]
    }

    # A PHY pin's buffer stands below it in the south strip. BUFx6f in RVT gives a faster edge
    # than the BUFx4 of the budget's driver fed with a real input transition, which a BUFx4 of any
    # flavour does not.
    lassign [$iterm getAvgXY] found x y
    set south [expr {$y <= [[$inst getBBox] yMin] + $step}]
    set pin_x [expr {$south ? $x : $x + $direction * $step}]
    set pin_y [expr {$south ? [[$inst getBBox] yMin] - $step : $y}]
    set pin_cell BUFx6f_ASAP7_75t_R
    set pin [pin_name $iterm]
    if {[$iterm isOutputSignal]} {
      # The buffer nearest the loads goes in first, ahead of all of them.
      set loads {}
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          lappend loads [pin_name $other]
        }
      }
      if {![llength $loads]} {
        continue
      }
      # one name at a time, since get_pins reads a list of escaped names as one pattern
      set pins [concat {*}[lmap load $loads {get_pins -quiet $load}]]
      if {[llength $pins] != [llength $loads]} {
        error "cts: [llength $pins] of the loads $loads found"
      }
      insert_buffer -load_pins $pins -buffer_cell $pin_cell \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name chanbuf -net_name chanbuf_net
    } else {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      buffer_ahead $pin $pin_x $pin_y $pin_cell
    }
    incr crossings
  }
}
puts "cts: $crossings partition pins buffered, $removed earlier buffers removed, $moved inverters moved into the spine"

# The net from each planned buffer into its partition pin is left alone by repair, so that the
# pin keeps the driver of its budget. The buffers themselves stay free, since repair fails on a
# dont-touch load of a net that it buffers.
set kept 0
foreach inst [$block getInsts] {
  if {![string match *chanbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set planned 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set planned 0
    }
  }
  if {$planned} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept nets into partition pins kept from repair"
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
