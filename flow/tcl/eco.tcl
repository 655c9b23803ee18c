# ECO on the routed database: partition clock centring, and the last slew, capacitance, setup
# and hold misses, on extracted parasitics

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)

# The top times its clock pins at TT as well, as sign-off does. The partition's tree stayed under
# 25 ps there (22 ps in run r17), and its stage keeps the two corners that it repairs.
if {$::env(FLOW_LEVEL) eq "threadfin_pcs"} {
  set corners {SS FF TT}
} else {
  set corners {SS FF}
}
source [file join $repo flow $::env(FLOW_LEVEL) settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 5_2_route.odb]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc [file join $repo flow $design $design.sdc]
source [file join $repo flow tcl parasitics.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $build reports]
file mkdir $reports
set record [open [file join $reports 5_3_eco.txt] w]

proc record {line} {
  puts $line
  puts $::record $line
  flush $::record
}

# Extraction as in the final stage. Sign-off holds scan_en by case analysis in each mode, and
# the flow leaves it free, so both modes' paths are seen here at once.
proc extract {name} {
  global build corners platform
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  set spef [file join $build 5_3_eco_$name.spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Misses as sign-off sees them: scan_en held at 0 (func) and at 1 (shift), where only hold
# counts, since shift runs at 10 ns. The flow's own stages leave scan_en free, which mixes the
# two modes' paths and shows hold misses that neither mode has.
proc misses {when} {
  global corners
  set found {}
  foreach mode {func shift} value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner {SS FF} {
      set scene [sta::find_scene $corner]
      set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
      set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
      if {$mode eq "func"} {
        record [format "eco %s %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $when $mode $corner $setup $hold]
      } else {
        record [format "eco %s %s %s: worst hold slack %.1f ps" $when $mode $corner $hold]
      }
      if {($mode eq "func" && $setup < 0) || $hold < 0} {
        lappend found $mode
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set report [file join $::reports 5_3_eco_${when}_electrical.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  set electrical [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  record "eco $when: $electrical slew, capacitance and fanout violations"
  if {$electrical} {
    lappend found electrical
  }
  return [lsort -unique $found]
}

# later of the rise and fall slew at one corner. Asked without a corner, OpenSTA gives the
# slowest corner's.
proc corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $corner: $text"
  }
  return [list $rise $fall]
}

# register clock pins over a slew at TT
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[tcl::mathfunc::max {*}[corner_slew $pin TT]] > $limit} {
      lappend found $pin
    }
  }
  return $found
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

extract before
set found [misses before]
set before [instance_masters]

# The top's tree aimed each partition at its stations on placement estimates. Here each edge is
# centred again on the extracted parasitics. A delay buffer (BUFx2, about 20 ps at SS) is taken
# out of the partition's branch or added when that gains more than 5 ps, and the threshold
# voltage of the branch's buffers is chosen, which moves the clock by a few ps and needs no new
# wires. Everything is measured before global route's incremental mode starts, since a cell
# that changes in that mode loses its nets' wires.
proc flavours {inst} {
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem vt
  return [lmap vt {L R SL} {expr {"$stem$vt"}}]
}

# worst offset of a partition once the planned delay buffers are in
proc worst_offset {index shift} {
  global edges
  return [tcl::mathfunc::max {*}[lmap centre [partition_centre $index $edges] delay $shift {expr {abs($centre + $delay)}}]]
}

# delay buffers ahead of a branch buffer, nearest first
proc delay_chain {root} {
  set chain {}
  set driver [[$root findITerm A] getNet]
  while {1} {
    set source {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_delay* [[$iterm getInst] getName]]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return $chain
    }
    lappend chain $source
    set driver [[$source findITerm A] getNet]
  }
}

# worst register pair of a partition's edge at either corner
proc worst_pair {index} {
  global edges
  return [tcl::mathfunc::max {*}[lmap value [join [partition_offset $index $edges]] {expr {abs($value)}}]]
}

set delay_buffers {}
if {$top_level} {
  source [file join $repo flow tcl clock_offset.tcl]
  set edges [read_edge_arrivals $pair_views $corners]
  foreach index {0 1 2 3} {
    set root [$block findInst clkbuf_u_pair$index]
    set chain [delay_chain $root]

    # the delay of one buffer, from the branch's own chain or the one ahead of the spine's registers
    set delay [lindex $chain 0]
    foreach inst [$block getInsts] {
      if {$delay eq "" && [string match clkbuf_delay* [$inst getName]]} {
        set delay $inst
      }
    }
    set input [get_pins [$delay getName]/A]
    set output [get_pins [$delay getName]/Y]
    set step [lmap corner {SS FF} {expr {[clock_arrival $output $corner] - [clock_arrival $input $corner]}}]
    set best 0
    set best_worst [worst_offset $index {0 0}]
    for {set count -[llength $chain]} {$count <= 3} {incr count} {
      set worst [worst_offset $index [lmap delay $step {expr {$count * $delay}}]]
      if {$worst < $best_worst - 5.0} {
        set best $count
        set best_worst $worst
      }
    }
    record [format "eco: u_pair%d centred at %+.1f ps (SS) and %+.1f ps (FF) on %d delay buffers of %.1f and %.1f ps; %+d buffers" \
      $index {*}[partition_centre $index $edges] [llength $chain] {*}$step $best]
    dict set delay_buffers $index [list $best $chain]

    # Each buffer that stays takes the flavour that leaves the smallest worst offset, in two
    # rounds. Flavours share a footprint and pins, so the wires stay as they are.
    set shift [lmap delay $step {expr {$best * $delay}}]
    set kept [concat [lrange $chain [expr {max(0, -$best)}] end] [list $root]]
    foreach round {1 2} {
      foreach buffer $kept {
        set keep [[$buffer getMaster] getName]
        set keep_worst [worst_offset $index $shift]
        foreach flavour [flavours $buffer] {
          replace_cell [$buffer getName] $flavour
          set worst [worst_offset $index $shift]
          if {$worst < $keep_worst - 0.1} {
            set keep $flavour
            set keep_worst $worst
          }
        }
        replace_cell [$buffer getName] $keep
      }
    }
    record [format "eco: u_pair%d to be centred at %+.1f ps (SS) and %+.1f ps (FF) with the flavours of %s" \
      $index {*}[lmap centre [partition_centre $index $edges] delay $shift {expr {$centre + $delay}}] \
      [join [lmap buffer $kept {string map {_ASAP7_75t_ _} [[$buffer getMaster] getName]}] ", "]]
  }
}

# Each partition input is held to its budget's slew: that of the budget's driver, with an ideal
# edge, at the pin's load. A pin buffer fed with a slow edge can give its pin more than that,
# whatever its size, so a second buffer goes right ahead of it where the margin at SS or FF is
# under 2 ps. The new route below moves the slow edges too, and took 1.3 ps off u_pair0/rst_n
# at FF in run r17, while a pin buffer with a sharp edge keeps about 2.5 ps.
set slow_inputs {}
if {$top_level} {
  source [file join $repo flow tcl liberty_tables.tcl]
  set stream [open [file join $repo flow pcs_lane_pair pcs_lane_pair.budget.toml]]
  if {![regexp -line {^driver = "(\w+)"$} [read $stream] -> budget_driver]} {
    error "no driver in the partition's budget"
  }
  close $stream

  foreach inst [$block getInsts] {
    if {![string match chanbuf* [$inst getName]]} {
      continue
    }
    set margins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach corner {SS FF} {
        set liberty_files [lmap vt {LVT RVT SLVT} {file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz}]
        set load [sta::capacitance_sta_ui [[$pin liberty_port] capacitance [sta::find_scene $corner] max]]
        set reference [dict get [driver_at $budget_driver $load] slew]
        foreach slew [corner_slew $pin $corner] rf {rise fall} {
          lappend margins [expr {[dict get $reference $rf] - $slew}]
        }
      }
    }
    if {[llength $margins] && [tcl::mathfunc::min {*}$margins] < 2.0} {
      lappend slow_inputs $inst
      record [format "eco: %s ahead of %s, slew margin %+.1f ps" [$inst getName] [get_full_name $pin] [tcl::mathfunc::min {*}$margins]]
    }
  }
  record "eco: [llength $slow_inputs] pin buffers with less than 2 ps of slew margin at their partition pin"
}

# Sign-off holds every register's clock pin to 60 ps of slew at TT. In run r17 a register that a
# branch buffer drove directly across the north strip had 60.4 ps before this stage and 62.6 ps
# after its new route. A register over 55 ps here gets a BUFx2 of its own beside it, which puts
# its clock about 10 ps later.
set slow_clocks {}
if {$top_level} {
  set slow_clocks [slow_clock_pins 55.0]
  foreach pin $slow_clocks {
    record [format "eco: %s at %.1f ps at TT" [get_full_name $pin] [tcl::mathfunc::max {*}[corner_slew $pin TT]]]
  }
  record "eco: [llength $slow_clocks] register clock pins over 55 ps at TT"
}

set moves [tcl::mathop::+ [llength $slow_inputs] [llength $slow_clocks] {*}[lmap {index plan} $delay_buffers {expr {abs([lindex $plan 0])}}]]
if {![llength $found] && !$moves} {
  record "eco: no wire changes"
} else {
  # Every cell stays where it is except new and resized ones, so that only their nets are
  # routed again.
  set rerouted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  dict for {index plan} $delay_buffers {
    lassign $plan best chain
    set root [$block findInst clkbuf_u_pair$index]
    for {set n 0} {$n < -$best} {incr n} {
      set buffer [lindex $chain $n]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      record "eco: removed [[$buffer getMaster] getName] [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set rerouted [$input getName] 1
    }
    lassign [$root getLocation] x y
    for {set n 0} {$n < $best} {incr n} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$root getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_delay -net_name clknet_delay
    }
  }

  foreach inst $slow_inputs {
    lassign [$inst getLocation] x y
    dict set rerouted [[[$inst findITerm A] getNet] getName] 1
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name chanbuf_ahead -net_name chanbuf_ahead_net
  }

  foreach pin $slow_clocks {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_slew -net_name clknet_slew
  }

  # Margins are small here, since the parasitics are the extracted ones.
  if {[llength $found]} {
    repair_design -slew_margin 5 -cap_margin 5

    # repair_design judges a routed net by its own estimate and can pass one that extraction
    # shows over the slew limit, so each driver still over it gets the next larger drive of its kind.
    set report [file join $reports 5_3_eco_slew.rpt]
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
        continue
      }
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive suffix vt]} {
        continue
      }
      set larger {}
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          if {[regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$candidate getName] -> other_kind other_drive other_suffix other_vt]
              && $other_kind eq $kind && $other_vt eq $vt && $other_drive > $drive
              && ($larger eq "" || $other_drive < [lindex $larger 0])} {
            set larger [list $other_drive [$candidate getName]]
          }
        }
      }
      if {$larger ne ""} {
        replace_cell [$inst getName] [lindex $larger 1]
      }
    }
    foreach mode {func shift} value {0 1} {
      if {$mode ni $found} {
        continue
      }
      set_case_analysis $value [get_ports scan_en]
      if {$mode eq "func"} {
        repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
      }
      repair_timing -hold -hold_margin 5 -setup_margin 0
      unset_case_analysis [get_ports scan_en]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose

  # Every net on a new or resized cell loses its wires, and global route plans them again.
  set after [instance_masters]
  foreach name [dict keys $after] {
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set rerouted [$net getName] 1
        }
      }
    }
  }
  record "eco: [dict size $rerouted] nets changed"
  global_route -end_incremental -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]

  # The detailed router takes a routed database as a whole: with only the changed nets' wires
  # destroyed, it broke the connectivity of an untouched net at a top-level port
  # (cfg_req_data[14]) and stopped. Every signal wire is destroyed instead, and every net is
  # routed again from its guides.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] -verbose 1
}

# what changed, cell by cell
set after [instance_masters]
set counts {added 0 resized 0 flavour 0 removed 0}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    dict incr counts added
    record "eco: added $master $name"
  } elseif {[dict get $before $name] ne $master} {
    set old [dict get $before $name]
    regsub {_(L|R|SL)$} $old {} old_stem
    regsub {_(L|R|SL)$} $master {} new_stem
    dict incr counts [expr {$old_stem eq $new_stem ? "flavour" : "resized"}]
    record "eco: $name from $old to $master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
  }
}
record [format "eco: %d cells added, %d resized, %d of another threshold voltage, %d removed" \
  {*}[dict values $counts]]

# Every net with two pins or more must still have its wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    record "eco: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco: $unrouted nets without wires"
}

# Extraction drops the detailed router's patches from the wires (min-area and end-of-line
# fixes), so the database is written before it. When nothing was routed again, this session's
# wires have been extracted already, and the threshold voltages go instead into a fresh copy of
# the routed database, read without extraction.
set eco_db [file join $build 5_3_eco.odb]
if {![llength $found] && !$moves} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed [file join $build 5_2_route.odb]
  set routed_block [[$routed getChip] getBlock]
  dict for {name master} $after {
    if {[dict get $before $name] ne $master} {
      [$routed_block findInst $name] swapMaster [$routed findMaster $master]
    }
  }
  odb::write_db $routed $eco_db
} else {
  write_db $eco_db
}

extract after

# A new route moves the clock wires too, which put u_pair3's worst pair 9 ps further out in run
# r15. Each branch's flavours are therefore chosen again on the routed parasitics, now for the
# worst pair, and go into a fresh copy of the written database, since extraction has changed the
# wires in this session.
if {$top_level && ([llength $found] || $moves)} {
  set swaps {}
  foreach index {0 1 2 3} {
    set root [$block findInst clkbuf_u_pair$index]
    foreach round {1 2} {
      foreach buffer [concat [delay_chain $root] [list $root]] {
        set keep [[$buffer getMaster] getName]
        set keep_worst [worst_pair $index]
        foreach flavour [flavours $buffer] {
          replace_cell [$buffer getName] $flavour
          set worst [worst_pair $index]
          if {$worst < $keep_worst - 0.1} {
            set keep $flavour
            set keep_worst $worst
          }
        }
        replace_cell [$buffer getName] $keep
        dict set swaps [$buffer getName] $keep
      }
    }
  }
  set written [odb::dbDatabase_create]
  odb::read_db $written $eco_db
  set written_block [[$written getChip] getBlock]
  dict for {name master} $swaps {
    set inst [$written_block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      record "eco: $name from [[$inst getMaster] getName] to $master after the route"
      $inst swapMaster [$written findMaster $master]
    }
  }
  odb::write_db $written $eco_db
}

if {[llength [misses after]]} {
  record "eco: misses remain after the ECO"
}
if {$top_level} {
  set worst [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins] {tcl::mathfunc::max {*}[corner_slew $pin TT]}]]
  record [format "eco after: worst register clock pin slew %.1f ps at TT" $worst]
  foreach index {0 1 2 3} {
    record [format "eco: u_pair%d centred at %+.1f ps (SS) and %+.1f ps (FF) after the ECO, pairs from %+.1f to %+.1f ps (SS) and %+.1f to %+.1f ps (FF)" \
      $index {*}[partition_centre $index $edges] {*}[join [partition_offset $index $edges]]]
  }
}
close $record
