# Clock arrival on both sides of every partition edge, sourced by flat_timing.tcl after timing

set skew_limit [setting SKEW_LIMIT_PS 30]
set skew_file [open [file join $out skew_$corner.txt] w]

proc skew_note {line} {
  note $line
  puts $::skew_file $line
}

# Arrival is the mean of the early and late edge at the clock pin, so the 5% derates cancel out.
set arrival {}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set register [get_full_name [$pin instance]]
  dict set register_clock [get_full_name $pin] $register
  dict set arrival $register [expr {($late + $early) / 2.0}]
}

# Registers joined to a pin on one side of the edge, towards its loads or back to its driver,
# with the top-level ports reached and the cells where the search stopped. The path may pass
# buffers, inverters and at most one reset gate.
proc edge_ends {start forward side {gates 1}} {
  set registers {}
  set ports {}
  set stops {}
  set seen {}
  set queue [list [list $start $gates]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item pin gates_left
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_top_level_port]} {
        if {$side eq "spine"} {
          lappend ports [get_full_name $other]
        }
        continue
      }
      if {![$other is_leaf] || ($forward ? ![$other is_load] : ![$other is_driver])} continue
      set name [get_full_name $other]
      if {[region_of $name] ne $side || [dict exists $::register_clock $name]} continue
      set cell [$other instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $::arrival $cell_name]} {
        lappend registers $cell_name
        continue
      }
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      set master [$cell liberty_cell]
      if {$master ne "NULL" && ([$master is_buffer] || [$master is_inverter])} {
        foreach next [get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"] {
          lappend queue [list $next $gates_left]
        }
      } elseif {$gates_left && [llength [set next [through_reset_gate $cell $other $forward]]]} {
        lappend queue [list $next [expr {$gates_left - 1}]]
      } else {
        lappend stops $cell_name
      }
    }
    $pins finish
  }
  return [list [lsort -unique $registers] [lsort -unique $ports] [lsort -unique $stops]]
}

# A station registers sts_* and reg_rvalid with a synchronous reset, which synthesis maps to a
# two-input gate in front of the flop, so these crossings reach their register through it. We
# pass a gate of two inputs and one output only where its other input comes, through buffers and
# inverters alone, from the registers that drive the partitions' rst_n. Any other logic on a
# crossing still ends the search, because every crossing should be register to register.
proc reset_net {pin} {
  lassign [edge_ends $pin 0 spine 0] registers ports stops
  return [expr {[llength $registers] && ![llength $ports] && ![llength $stops]
    && [llength [lmap register $registers {expr {$register in $::reset_registers ? [continue] : $register}}]] == 0}]
}

proc through_reset_gate {cell arrived forward} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 2 || [llength $outputs] != 1} {
    return {}
  }
  if {$forward} {
    set other [lmap pin $inputs {expr {[get_full_name $pin] eq [get_full_name $arrived] ? [continue] : $pin}}]
    return [expr {[llength $other] == 1 && [reset_net [lindex $other 0]] ? [lindex $outputs 0] : {}}]
  }
  set data [lmap pin $inputs {expr {[reset_net $pin] ? [continue] : $pin}}]
  return [expr {[llength $data] == 1 ? [lindex $data 0] : {}}]
}

set reset_registers {}
foreach instance $instances {
  lappend reset_registers {*}[lindex [edge_ends [get_pins $instance/rst_n] 0 spine 0] 0]
}
set reset_registers [lsort -unique $reset_registers]
if {![llength $reset_registers]} {
  error "no register drives the partitions' rst_n"
}

# arrival at the first cell inside a partition's clock pin
proc clock_pin_arrival {instance} {
  set pins [[get_pins $instance/clk] connected_pin_iterator]
  set times {}
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [region_of [get_full_name $other]] eq $instance} {
      lappend times [expr {([get_property $other arrival_max_rise] + [get_property $other arrival_min_rise]) / 2.0}]
    }
  }
  $pins finish
  return [mean $times]
}

# insertion delay of each region
set by_region {}
dict for {register time} $arrival {
  dict lappend by_region [region_of $register] $time
}
set spine_mean [mean [dict get $by_region spine]]
skew_note [format "insertion delay %s spine: %.1f ps over %d registers" $corner $spine_mean [llength [dict get $by_region spine]]]

# crossings of each partition copy
# A port without a register pair is allowed only where the top side ends at a top-level port or
# has no load at all.
set skew_verdict PASS
puts $skew_file "reset registers: [join $reset_registers {, }]"
foreach instance $instances {
  set inner {}
  set outer {}
  set crossings 0
  set worst 0.0
  set worst_pair {}
  set ports 0
  set at_top_ports 0
  set unloaded 0
  set unpaired {}
  foreach port [get_pins $instance/*] {
    if {[clock_or_constant $port]} continue
    incr ports
    set input [expr {[get_property $port direction] eq "input"}]
    set inside [lindex [edge_ends $port $input $instance] 0]
    lassign [edge_ends $port [expr {!$input}] spine] outside top_ports stops
    lappend inner {*}$inside
    lappend outer {*}$outside
    set port_worst {}
    foreach a $outside {
      foreach b $inside {
        incr crossings
        set skew [expr {[dict get $arrival $b] - [dict get $arrival $a]}]
        if {![llength $port_worst] || abs($skew) > abs($port_worst)} {
          set port_worst $skew
        }
        if {abs($skew) > abs($worst) || ![llength $worst_pair]} {
          set worst $skew
          set worst_pair [list $a $b]
        }
      }
    }
    set remark ""
    if {![llength $port_worst]} {
      if {[llength $inside] && ![llength $outside] && [llength $top_ports] && ![llength $stops]} {
        incr at_top_ports
        set remark "top-level port [lindex $top_ports 0]"
      } elseif {[llength $inside] && ![llength $outside] && ![llength $top_ports] && ![llength $stops]} {
        incr unloaded
        set remark "no load in the top"
      } else {
        lappend unpaired [get_full_name $port]
        set remark "unpaired[expr {[llength $stops] ? ", stops at [lindex $stops 0]" : ""}]"
      }
    }
    puts $skew_file [format "  %-28s %2d inside %2d in the spine %s" [get_full_name $port] [llength $inside] [llength $outside] \
      [expr {[llength $port_worst] ? [format "%+.1f ps" $port_worst] : $remark}]]
  }
  set inner [lsort -unique $inner]
  set outer [lsort -unique $outer]
  set inner_mean [mean [lmap register $inner {dict get $arrival $register}]]
  set outer_mean [mean [lmap register $outer {dict get $arrival $register}]]
  skew_note [format "insertion delay %s %s: %.1f ps over %d registers, %.1f ps at its clock pin, edge registers %.1f ps (%d inside) and %.1f ps (%d in the spine)" \
    $corner $instance [mean [dict get $by_region $instance]] [llength [dict get $by_region $instance]] \
    [clock_pin_arrival $instance] $inner_mean [llength $inner] $outer_mean [llength $outer]]

  set without [expr {$at_top_ports + $unloaded + [llength $unpaired]}]
  set ports_detail [format "%d of %d ports without a pair (%d at top-level ports, %d without a load in the top, %d unpaired)" \
    $without $ports $at_top_ports $unloaded [llength $unpaired]]
  if {!$crossings} {
    set result FAIL
    set detail "no register pair found across the edge; $ports_detail"
  } else {
    set result [expr {abs($worst) <= $skew_limit && ![llength $unpaired] ? "PASS" : "FAIL"}]
    set detail [format "worst skew %+.1f ps (limit %s ps, partition side later when positive) between %s and %s, over %d register pairs; %s" \
      $worst $skew_limit {*}$worst_pair $crossings $ports_detail]
  }
  if {$result ne "PASS"} {
    set skew_verdict FAIL
  }
  skew_note "SKEW $result $instance $corner: $detail"
  foreach name $unpaired {
    skew_note "  $name: no register pair"
  }
}
close $skew_file
