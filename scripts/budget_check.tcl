# Partition port budgets against the top's side of every crossing, sourced by flat_timing.tcl after timing

set budget_listing [open [file join $out budget_$run.txt] w]

proc budget_note {line} {
  note $line
  puts $::budget_listing $line
}

proc valid {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

source [file join $root flow tcl liberty_tables.tcl]

# RC networks of the nets at the partition pins, by SPEF: a partition's nets at its ports, or the
# top's nets at the pins of the instances named. OpenSTA gives only the whole net once both are
# read. Pins are named as the timer names them (instance/pin), ports by their name and inner
# nodes by their SPEF name. Capacitance is in fF and resistance in ohm.
proc spef_networks {file instances} {
  set stream [open $file]
  set names {}
  set nets {}
  set at {}
  set c_scale {}
  set r_scale {}
  set section {}
  while {[gets $stream line] >= 0} {
    set words [lmap word [regexp -all -inline {\S+} $line] {string map {\\ ""} $word}]
    switch -glob -- $line {
      {\*C_UNIT *} {
        set c_scale [dict get {{1 PF} 1000.0 {1 FF} 1.0} [lrange $words 1 2]]
      }
      {\*R_UNIT *} {
        set r_scale [dict get {{1 OHM} 1.0 {1 KOHM} 1000.0} [lrange $words 1 2]]
      }
      {\*NAME_MAP} {
        set section names
      }
      {\*D_NET *} {
        set section conn
        set net [lindex $words 1]
        set total [expr {[lindex $words 2] * $c_scale}]
        set pins {}
        set cap_lines {}
        set resistors {}
        set keep 0
      }
      {\*CONN} - {\*CAP} - {\*RES} {
        set section [string tolower [string range $line 1 end]]
      }
      {\*END} {
        if {$section ne "names" && $keep} {
          dict set nets $net [spef_net $net $total $pins $cap_lines $resistors]
        }
        set section {}
      }
      default {
        if {$section eq "names" && [string index $line 0] eq "*"} {
          dict set names [lindex $words 0] [lindex $words 1]
        } elseif {$section eq "conn" && [lindex $words 0] in {*P *I}} {
          set node [spef_node $names [lindex $words 1]]
          dict set pins $node [lindex $words 2]
          if {[lindex $words 0] eq "*P" && ![llength $instances]} {
            dict set at $node $net
            set keep 1
          } elseif {[lindex $words 0] eq "*I" && [lindex [split $node /] 0] in $instances && [llength [split $node /]] == 2} {
            dict set at $node $net
            set keep 1
          }
        } elseif {$section eq "cap" && $keep} {
          lappend cap_lines [lmap word [lrange $words 1 end-1] {spef_node $names $word}] [expr {[lindex $words end] * $c_scale}]
        } elseif {$section eq "res" && $keep} {
          lappend resistors [spef_node $names [lindex $words 1]] [spef_node $names [lindex $words 2]] [expr {[lindex $words 3] * $r_scale}]
        }
      }
    }
  }
  close $stream
  if {![dict size $at]} {
    error "no net at a partition pin in [file tail $file]"
  }
  return [dict create nets $nets at $at]
}

# A pin's suffix is a name, an inner node's a number.
proc spef_node {names word} {
  set split [string last : $word]
  if {$split < 0} {
    return $word
  }
  set head [string range $word 0 $split-1]
  set tail [string range $word $split+1 end]
  if {[string is digit -strict $tail]} {
    return $word
  }
  if {[dict exists $names $head]} {
    set head [dict get $names $head]
  }
  return $head/$tail
}

# A coupling capacitor is grounded at its end on this net, as OpenSTA reads it by default.
proc spef_net {net total pins cap_lines resistors} {
  set own $pins
  foreach {from to -} $resistors {
    dict set own $from 1
    dict set own $to 1
  }
  set caps {}
  foreach {nodes value} $cap_lines {
    set ends [lmap node $nodes {expr {[dict exists $own $node] ? $node : [continue]}}]
    if {![llength $ends]} {
      error "a capacitor of net $net touches none of its nodes"
    }
    foreach node $ends {
      dict set caps $node [expr {[dict exists $caps $node] ? [dict get $caps $node] + $value : $value}]
    }
  }
  return [dict create total $total pins $pins caps $caps resistors $resistors]
}

set pair_networks [spef_networks $pair_spef {}]
set top_networks [spef_networks $top_spef $instances]
set inside_wire [dict map {port net} [dict get $pair_networks at] {dict get $pair_networks nets $net total}]
set top_wire [dict map {pin net} [dict get $top_networks at] {dict get $top_networks nets $net total}]

# Net derates of the session, as write_sdc gives them. Any net derate on an object or on one
# edge stops the check, because the wire below is derated only by the global figures.
proc net_derates {} {
  set file [file join $::lib_copies derates.sdc]
  write_sdc $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set found {}
  foreach line $lines {
    if {![string match "set_timing_derate *" $line]} continue
    if {[regexp {^set_timing_derate(?: -net_delay)?(?: -data)? -(early|late) ([0-9.]+)$} $line -> side value]} {
      dict set found $side $value
    } elseif {![regexp {^set_timing_derate -cell_(?:delay|check) } $line] && ![regexp { -clock } $line]} {
      error "net derate not understood: $line"
    }
  }
  foreach side {early late} {
    if {![dict exists $found $side]} {
      dict set found $side 1.0
    }
  }
  return $found
}
set derate [net_derates]

# Clock uncertainty is in every required time below and in the partition's own checks, so it is
# taken out again. OpenSTA has no command that returns it, so it is read from the worst paths.
proc uncertainty {side} {
  with_output_to_variable report [list report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3]
  set values [lsort -unique -real [lmap {- value} [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report] {
    expr {abs($value)}
  }]]
  if {[llength $values] != 1} {
    error "the worst $side paths give [llength $values] clock uncertainties, not one"
  }
  return [lindex $values 0]
}
set setup_uncertainty [uncertainty max]
set hold_uncertainty [uncertainty min]
set period [get_property [get_clocks clk] period]

# Reference of every budget
# The budgets count from the mean clock arrival at the partition's registers, so we take it as
# mean_clock_arrival does in the partition's own run, here with the top's tree in front: the
# midpoint of the early and late arrival of the rising edge at each register's clock pin,
# averaged over the partition's registers without its SRAMs and clock gates. The partition's SDC
# hangs its port delays on the register nearest that mean, and OpenSTA counts -max from that
# register's late arrival and -min from its early one. Here that register's spread also holds
# the derates of the top's tree, so it is about twice as wide, and counting from its late and
# early arrival would hand the top the difference. Counting both from the mean instead makes this
# check the stricter by half the register's spread in the partition's own run, about 5% of the
# partition's own clock latency.
set reference {}
foreach pin [all_registers -clock_pins] {
  set instance [region_of [get_full_name $pin]]
  set cell [$pin instance]
  if {$instance eq "spine" || [[$cell liberty_cell] name] eq $sram_cell} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set gate [expr {$gate || [sta::is_clock $output]}]
  }
  if {$gate} continue
  dict lappend reference $instance [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# The top's net at a partition pin, joined at every partition pin on it to the partition's own
# net there, so that a walk can go on from the pin to the loads inside.
proc stitched_network {pin_name} {
  if {![dict exists $::top_networks at $pin_name]} {
    error "the top's SPEF has no net at the pin"
  }
  set net [dict get $::top_networks nets [dict get $::top_networks at $pin_name]]
  set pins {}
  set caps [dict get $net caps]
  set resistors [dict get $net resistors]
  dict for {node direction} [dict get $net pins] {
    set parts [split $node /]
    if {[llength $parts] != 2 || [lindex $parts 0] ni $::instances} {
      dict set pins $node $direction
      continue
    }
    lassign $parts instance port
    if {![dict exists $::pair_networks at $port]} {
      error "the partition's SPEF has no net at $port"
    }
    set inside [dict get $::pair_networks nets [dict get $::pair_networks at $port]]
    set names [dict create $port $node]
    dict for {inner direction} [dict get $inside pins] {
      if {$inner eq $port} continue
      if {[string first / $inner] < 0} {
        error "port $port shares its net with port $inner inside the partition"
      }
      dict set names $inner $instance/$inner
      dict set pins $instance/$inner $direction
    }
    dict for {inner value} [dict get $inside caps] {
      set name [expr {[dict exists $names $inner] ? [dict get $names $inner] : "$instance|$inner"}]
      dict set caps $name [expr {[dict exists $caps $name] ? [dict get $caps $name] + $value : $value}]
    }
    foreach {from to value} [dict get $inside resistors] {
      lappend resistors {*}[lmap inner [list $from $to] {
        expr {[dict exists $names $inner] ? [dict get $names $inner] : "$instance|$inner"}
      }] $value
    }
  }
  return [list $pins $caps $resistors]
}

# Elmore delay in ps from the driver to every node, for the early (min) and late (max) pin loads.
# A loop or a node that the driver does not reach makes the network unfollowable.
proc elmore_delays {driver caps resistors pin_caps} {
  set links {}
  foreach {from to value} $resistors {
    dict lappend links $from [list $to $value]
    dict lappend links $to [list $from $value]
  }
  if {![dict exists $links $driver]} {
    error "the driver $driver has no resistor in the SPEF"
  }
  set order [list $driver]
  set parent [dict create $driver {}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    set back 1
    foreach link [dict get $links $node] {
      lassign $link next value
      if {$back && $next eq [lindex [dict get $parent $node] 0]} {
        set back 0
        continue
      }
      if {[dict exists $parent $next]} {
        error "the RC network has a loop at $next"
      }
      dict set parent $next [list $node $value]
      lappend order $next
    }
  }

  set delays {}
  foreach side {min max} {
    set below {}
    foreach node [lreverse $order] {
      set cap [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0)
        + ([dict exists $pin_caps $node] ? [dict get $pin_caps $node $side] : 0.0)}]
      dict set below $node [expr {[dict exists $below $node] ? [dict get $below $node] + $cap : $cap}]
      lassign [dict get $parent $node] up
      if {$up ne ""} {
        dict set below $up [expr {([dict exists $below $up] ? [dict get $below $up] : 0.0) + [dict get $below $node]}]
      }
    }
    foreach node $order {
      lassign [dict get $parent $node] up value
      set time [expr {$up eq "" ? 0.0 : [dict get $delays $up $side] + 1e-3 * $value * [dict get $below $node]}]
      dict set delays $node $side $time
    }
  }
  return $delays
}

# Leaf pins of a partition pin's net by name, its drivers and the top-level ports on it.
proc net_pins {port} {
  set found [dict create leaves {} drivers {} ports {}]
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_top_level_port]} {
      dict lappend found ports $other
    } elseif {[$other is_leaf]} {
      dict set found leaves [get_full_name $other] $other
      if {[$other is_driver]} {
        dict lappend found drivers $other
      }
    }
  }
  $pins finish
  return $found
}

# Elmore delays from the driver along the stitched network of a partition pin. The walk must give
# the timer's own Elmore delay at every load on the net, so that a network followed otherwise than
# the timer follows it is never judged. The two differ by the rise and fall pin capacitance only.
proc walk_net {name driver leaves} {
  set driver_name [get_full_name $driver]
  lassign [stitched_network $name] nodes caps resistors
  set pin_caps {}
  dict for {node direction} $nodes {
    if {[llength [split $node /]] == 2 && [lindex [split $node /] 0] in $::instances} continue
    if {![dict exists $leaves $node]} {
      error "$node of the SPEF is not on the net"
    }
    set leaf [dict get $leaves $node]
    if {$leaf ne $driver} {
      set library_port [$leaf liberty_port]
      foreach side {min max} {
        dict set pin_caps $node $side [sta::capacitance_sta_ui [$library_port capacitance $::scene $side]]
      }
    }
  }
  foreach leaf [dict keys $leaves] {
    if {![dict exists $nodes $leaf]} {
      error "$leaf has no node in the SPEF"
    }
  }
  set delays [elmore_delays $driver_name $caps $resistors $pin_caps]
  foreach node [dict keys $nodes] {
    if {![dict exists $delays $node]} {
      error "$node is not reached from $driver_name in the SPEF"
    }
  }

  dict for {leaf pin} $leaves {
    if {![$pin is_load]} continue
    foreach rf {rise fall} {
      foreach side {min max} {
        set timer [expr {1e12 * [sta::find_elmore $driver $pin $rf $side]}]
        set walked [dict get $delays $leaf $side]
        if {abs($walked - $timer) > 0.01 + 0.02 * $timer} {
          error [format "Elmore delay to %s is %.3f ps by the SPEF and %.3f ps in the timer" $leaf $walked $timer]
        }
      }
    }
  }
  return $delays
}

# Share of the wire from the driver to a load that lies before the pin, by Elmore delay.
proc share {delays pin load side} {
  set whole [dict get $delays $load $side]
  return [expr {$whole > 0 ? [dict get $delays $pin $side] / $whole : 0.0}]
}

# The top's side of an input at the pin, which lies on the wire between the top's driver and the
# partition's first loads. The timer gives arrival and slew at both ends, and the Elmore delay of
# the RC network, which runs on into every partition on the net, places the pin between them.
# Elmore is an upper bound of the 50% delay, and the timer's delay grows less than in proportion
# to it, so each figure is taken on its strict side:
#   late  = driver + net derate x Elmore to the pin, at most the first load's
#   early = driver + (first load - driver) x Elmore to the pin / Elmore to that load
#   slew  = driver + (first load - driver) x Elmore to the pin / Elmore to that load
# The slew grows faster than in proportion, so the last is an upper bound.
proc input_at_pin {port instance} {
  set name [get_full_name $port]
  set net [net_pins $port]
  foreach other [dict get $net ports] {
    if {[$other is_driver]} {
      error "no driver cell in the top, top-level port [get_full_name $other] drives the pin"
    }
    error "the net also reaches top-level port [get_full_name $other]"
  }
  if {[llength [dict get $net drivers]] != 1} {
    error "[llength [dict get $net drivers]] drivers on the net"
  }
  set driver [lindex [dict get $net drivers] 0]
  set driver_name [get_full_name $driver]
  if {[region_of $driver_name] ne "spine"} {
    error "no driver cell in the top, $driver_name drives the pin"
  }
  set loads [dict filter [dict get $net leaves] script {leaf pin} {
    expr {[region_of $leaf] eq $instance && [$pin is_load]}
  }]
  if {![dict size $loads]} {
    error "no load inside"
  }
  set delays [walk_net $name $driver [dict get $net leaves]]

  set found [dict create driver $driver_name elmore [dict get $delays $name max]]
  foreach rf {rise fall} {
    set late [expr {[get_property $driver arrival_max_$rf] + [dict get $::derate late] * [dict get $delays $name max]}]
    set early [get_property $driver arrival_min_$rf]
    set slew [get_property $driver slew_max_$rf]
    set early_bounds {}
    set slew_bounds {}
    dict for {leaf pin} $loads {
      set late [expr {min($late, [get_property $pin arrival_max_$rf])}]
      lappend early_bounds [expr {$early + [share $delays $name $leaf min] * ([get_property $pin arrival_min_$rf] - $early)}]
      lappend slew_bounds [expr {$slew + [share $delays $name $leaf max] * ([get_property $pin slew_max_$rf] - $slew)}]
    }
    dict set found late $rf $late
    dict set found early $rf [tcl::mathfunc::max {*}$early_bounds]
    dict set found slew $rf [tcl::mathfunc::min {*}$slew_bounds]
  }
  return $found
}

# The top's side of an output at the pin: required times at the top's loads, moved back along the
# wire to the pin. The wire from the partition's driver to the pin is taken on the strict side as
# above, its lower bound for setup and its upper bound for hold.
#   setup required = driver late + load setup slack + (load late - driver late) x share
#   hold required  = driver early - load hold slack + net derate x Elmore to the pin, at most the load's early wire
proc output_at_pin {port instance} {
  set name [get_full_name $port]
  set net [net_pins $port]
  foreach other [dict get $net ports] {
    error "the net reaches top-level port [get_full_name $other]"
  }
  set drivers [dict get $net drivers]
  if {[llength $drivers] != 1} {
    error "[llength $drivers] drivers on the net"
  }
  set driver [lindex $drivers 0]
  set loads [dict filter [dict get $net leaves] script {leaf pin} {
    expr {[region_of $leaf] ne $instance && [$pin is_load]}
  }]
  set found [dict create setup {} hold {} elmore 0.0]
  if {![dict size $loads]} {
    return $found
  }
  set delays [walk_net $name $driver [dict get $net leaves]]

  dict set found elmore [dict get $delays $name max]
  set to_pin [expr {[dict get $::derate early] * [dict get $delays $name min]}]
  dict for {leaf load} $loads {
    foreach rf {rise fall} {
      set setup_slack [get_property $load slack_max_$rf]
      set hold_slack [get_property $load slack_min_$rf]
      set late [get_property $driver arrival_max_$rf]
      set early [get_property $driver arrival_min_$rf]
      if {[valid $setup_slack] && [valid $late]} {
        dict lappend found setup [expr {$late + $setup_slack
          + [share $delays $name $leaf max] * ([get_property $load arrival_max_$rf] - $late)}]
      }
      if {[valid $hold_slack] && [valid $early]} {
        dict lappend found hold [expr {$early - $hold_slack + min($to_pin, [get_property $load arrival_min_$rf] - $early)}]
      }
    }
  }
  return $found
}

# For each port and key the first entry that names the port binds, as in sign-off.
proc port_budget {name direction} {
  set found {}
  foreach key [dict get {input {input_ns driver} output {output_ns load_ff}} $direction] {
    foreach entry $::budget_entries {
      if {[dict exists $entry $key] && $::mode in [dict get $entry modes] && [string match [dict get $entry name] $name]} {
        dict set found $key [dict get $entry $key]
        break
      }
    }
  }
  return $found
}

proc pin_cap {pin} {
  return [sta::capacitance_sta_ui [[$pin liberty_port] capacitance $::scene max]]
}

# Margins of one port, positive inside the budget. A partition pin has no timing node, so an input
# is carried to the pin from the top's driver, as input_at_pin says, and an output is read at its
# driver inside the partition. The partition wire from that driver to the pin is thereby counted
# against the top for setup and in its favour for hold.
proc port_margins {port instance mean budget} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set inside {}
  set outside {}
  set outside_partition_pins {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set region [region_of [get_full_name $other]]
    if {[$other is_top_level_port] || ([$other is_leaf] && $region ne $instance)} {
      lappend outside $other
    } elseif {[$other is_leaf]} {
      lappend inside $other
    } elseif {$region ne "spine" && $region ne $instance && [llength [split [get_full_name $other] /]] == 2} {
      lappend outside_partition_pins $other
    }
  }
  $pins finish
  set net [get_nets -of_objects $port]
  set inside_loads [lmap pin $inside {expr {[$pin is_load] ? $pin : [continue]}}]
  set inside_caps [tcl::mathop::+ 0.0 {*}[lmap pin $inside_loads {pin_cap $pin}]]
  set found [dict create margins {} values {} note {}]
  set kinds {}

  if {$direction eq "input"} {
    lassign [dict get $budget input_ns] low high
    if {![llength $inside_loads]} {
      dict set found note "no load inside"
      return $found
    }
    set load [expr {[dict get $::inside_wire [lindex [split $name /] end]] + $inside_caps}]
    set driver [driver_at [dict get $budget driver] $load]
    if {[catch {input_at_pin $port $instance} pin]} {
      dict set found failure "not measured at the pin"
      dict set found reason $pin
      return $found
    }
    foreach rf {rise fall} {
      set late [dict get $pin late $rf]
      set early [dict get $pin early $rf]
      if {![valid $late] || ![valid $early]} {
        dict set found failure "no arrival"
        dict set found reason "at [dict get $pin driver]"
        return $found
      }
      set delay [dict get $driver delay $rf]
      lappend kinds \
        late [expr {$late - $mean}] [expr {1000 * $high + $delay}] \
        early [expr {$early - $mean}] [expr {1000 * $low + $delay}] \
        slew [dict get $pin slew $rf] [dict get $driver slew $rf]
    }
    dict set found wire [format "pin %.3f ps after %s" [dict get $pin elmore] [dict get $pin driver]]
    dict set found own [format "%.2f fF" $load]
  } else {
    lassign [dict get $budget output_ns] low high
    set drivers [lmap pin $inside {expr {[$pin is_driver] ? $pin : [continue]}}]
    if {[llength $drivers] != 1} {
      error "$name has [llength $drivers] drivers inside"
    }
    set outside_loads [lmap pin $outside {expr {[$pin is_load] || [$pin is_top_level_port] ? $pin : [continue]}}]
    if {[catch {output_at_pin $port $instance} pin]} {
      dict set found failure "not measured at the pin"
      dict set found reason $pin
      return $found
    }
    if {[llength [dict get $pin setup]]} {
      set external [expr {$mean + $::period - $::setup_uncertainty - [tcl::mathfunc::min {*}[dict get $pin setup]]}]
      lappend kinds setup $external [expr {1000 * $high}]
    }
    if {[llength [dict get $pin hold]]} {
      set external [expr {$mean + $::hold_uncertainty - [tcl::mathfunc::max {*}[dict get $pin hold]]}]
      lappend kinds hold $external [expr {1000 * $low}]
    }
    dict set found wire [format "pin %.3f ps after %s" [dict get $pin elmore] [get_full_name [lindex $drivers 0]]]
    if {![llength $outside_loads]} {
      dict set found note "no load in the top"
    } elseif {![llength $kinds]} {
      dict set found note "not timed in the top"
    }
    set wire [expr {[dict exists $::top_wire $name] ? [dict get $::top_wire $name] : 0.0}]
    foreach other $outside_partition_pins {
      set wire [expr {$wire + [dict get $::inside_wire [lindex [split [get_full_name $other] /] end]]}]
    }
    set pin_load [expr {[sta::capacitance_sta_ui [$net pin_capacitance $::scene max]] - $inside_caps}]
    lappend kinds load [expr {$wire + $pin_load}] [dict get $budget load_ff]
  }

  # the worse of rise and fall for each kind
  foreach {kind value limit} $kinds {
    set margin [expr {$kind in {early hold} ? $value - $limit : $limit - $value}]
    if {![dict exists $found margins $kind] || $margin < [dict get $found margins $kind]} {
      dict set found margins $kind $margin
      dict set found values $kind [list $value $limit]
    }
  }
  return $found
}

# every port of every partition copy
set labels {late "late arrival" early "early arrival" slew slew setup "setup delay" hold "hold delay" load load}
set units {late ps early ps slew ps setup ps hold ps load fF}
puts $budget_listing [format "%s %s: clock period %.0f ps, uncertainty %.1f ps setup and %.1f ps hold" \
  $mode $corner $period $setup_uncertainty $hold_uncertainty]
set budget_verdict PASS
set all_ports 0
set all_outside 0
foreach instance $instances {
  if {![dict exists $reference $instance]} {
    error "no registers in $instance"
  }
  set mean [mean [dict get $reference $instance]]
  puts $budget_listing [format "%s: mean clock arrival %.1f ps over %d registers" $instance $mean [llength [dict get $reference $instance]]]
  set checked 0
  set outside 0
  set unjudged 0
  set missed {}
  set worst {}
  set lines {}
  foreach port [get_pins $instance/*] {
    if {[clock_or_constant $port]} continue
    set name [get_full_name $port]
    set port_name [lindex [split $name /] end]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      error "$name is $direction"
    }
    set budget [port_budget $port_name $direction]
    incr checked
    if {[dict size $budget] != 2} {
      incr outside
      dict incr missed "no budget"
      lappend lines "  $name: no [join [lmap key [dict get {input {input_ns driver} output {output_ns load_ff}} $direction] {
        expr {[dict exists $budget $key] ? [continue] : $key}}] " or "] for $mode"
      continue
    }

    set result [port_margins $port $instance $mean $budget]
    set misses {}
    set fields {}
    dict for {kind margin} [dict get $result margins] {
      if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $margin $port_name]
      }
      lassign [dict get $result values $kind] value limit
      set text [format "%s %.1f %s (budget %.1f)" [dict get $labels $kind] $value [dict get $units $kind] $limit]
      lappend fields $text
      if {$margin < 0} {
        lappend misses $text
        dict incr missed [dict get $labels $kind]
      }
    }
    if {[dict exists $result failure]} {
      lappend misses "[dict get $result failure] ([dict get $result reason])"
      lappend fields [lindex $misses end]
      dict incr missed [dict get $result failure]
    } elseif {[dict get $result note] ne ""} {
      incr unjudged
      lappend fields [dict get $result note]
    }
    if {[dict exists $result own]} {
      lappend fields "own load [dict get $result own]"
    }
    if {[dict exists $result wire]} {
      lappend fields "[dict get $result wire] (Elmore)"
    }
    puts $budget_listing [format "  %-28s %-6s %s" $name $direction [join $fields ", "]]
    if {[llength $misses]} {
      incr outside
      lappend lines "  $name: [join $misses ", "]"
    }
  }

  set result [expr {$outside ? "FAIL" : "PASS"}]
  if {$outside} {
    set budget_verdict FAIL
  }
  set counts [join [lmap {kind count} $missed {string cat "$count " $kind}] ", "]
  set margins [join [lmap kind [dict keys $labels] {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] margin port_name
    format "%s %+.1f %s (%s)" [dict get $labels $kind] $margin [dict get $units $kind] $port_name
  }] ", "]
  budget_note [format "BUDGET %s %s %s %s: %d ports, %d outside the budget%s, %d without a timed path; worst margin %s; mean clock arrival %.1f ps" \
    $result $instance $mode $corner $checked $outside [expr {$outside ? " ($counts)" : ""}] $unjudged $margins $mean]
  foreach line $lines {
    budget_note $line
  }
  incr all_ports $checked
  incr all_outside $outside
}
budget_note "BUDGET $budget_verdict $mode $corner: $all_outside of $all_ports partition ports outside the budget of [file tail $pair_budget]"
close $budget_listing
