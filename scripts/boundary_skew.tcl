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

# Registers joined to a pin through buffers and inverters on one side of the edge, towards its
# loads or back to its driver.
proc registers_at {start forward side} {
  set found {}
  set seen {}
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf] || ($forward ? ![$other is_load] : ![$other is_driver])} continue
      set name [get_full_name $other]
      if {[region_of $name] ne $side || [dict exists $::register_clock $name]} continue
      set cell [$other instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $::arrival $cell_name]} {
        lappend found $cell_name
        continue
      }
      set master [$cell liberty_cell]
      if {$master eq "NULL" || !([$master is_buffer] || [$master is_inverter]) || [dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"]
    }
    $pins finish
  }
  return [lsort -unique $found]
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

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# insertion delay of each region
set by_region {}
dict for {register time} $arrival {
  dict lappend by_region [region_of $register] $time
}
set spine_mean [mean [dict get $by_region spine]]
skew_note [format "insertion delay %s spine: %.1f ps over %d registers" $corner $spine_mean [llength [dict get $by_region spine]]]

# crossings of each partition copy
set skew_verdict PASS
foreach instance $instances {
  set inner {}
  set outer {}
  set crossings 0
  set worst 0.0
  set worst_pair {}
  foreach port [get_pins $instance/*] {
    if {[clock_or_constant $port]} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set inside [registers_at $port $input $instance]
    set outside [registers_at $port [expr {!$input}] spine]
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
    puts $skew_file [format "  %-28s %2d inside %2d in the spine %s" [get_full_name $port] [llength $inside] [llength $outside] \
      [expr {[llength $port_worst] ? [format "%+.1f ps" $port_worst] : ""}]]
  }
  set inner [lsort -unique $inner]
  set outer [lsort -unique $outer]
  set inner_mean [mean [lmap register $inner {dict get $arrival $register}]]
  set outer_mean [mean [lmap register $outer {dict get $arrival $register}]]
  skew_note [format "insertion delay %s %s: %.1f ps over %d registers, %.1f ps at its clock pin, edge registers %.1f ps (%d inside) and %.1f ps (%d in the spine)" \
    $corner $instance [mean [dict get $by_region $instance]] [llength [dict get $by_region $instance]] \
    [clock_pin_arrival $instance] $inner_mean [llength $inner] $outer_mean [llength $outer]]

  if {!$crossings} {
    set result FAIL
    set detail "no register pair found across the edge"
  } else {
    set result [expr {abs($worst) <= $skew_limit ? "PASS" : "FAIL"}]
    set detail [format "worst skew %+.1f ps (limit %s ps, partition side later when positive) between %s and %s, over %d register pairs" \
      $worst $skew_limit {*}$worst_pair $crossings]
  }
  if {$result ne "PASS"} {
    set skew_verdict FAIL
  }
  skew_note "SKEW $result $instance $corner: $detail"
}
close $skew_file
