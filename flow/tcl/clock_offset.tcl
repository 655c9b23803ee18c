# partition clocks against their stations, shared by the tree and the ECO

source [file join [file dirname [info script]] edge_registers.tcl]

# Clock arrival at the partition's port registers behind its clock pin, per corner and port, for
# each transition at the pin, from the files that its timing views were written with.
proc read_edge_arrivals {views corners} {
  set edges {}
  foreach corner $corners {
    set file [open [file join $views pcs_lane_pair_$corner.edge]]
    foreach line [split [read $file] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[regexp {^(registers|transitions|earliest|mean|latest)$} [lindex $words 0]]} {
        dict set edges $corner [lindex $words 0] [lrange $words 1 end]
      } elseif {[lindex $words 0] eq "port" && [llength $words] >= 4} {
        dict set edges $corner port [lindex $words 1] [lrange $words 2 end]
      } elseif {$line ne "" && ![string match "#*" $line]} {
        error "unexpected line in pcs_lane_pair_$corner.edge: $line"
      }
    }
    close $file
    if {![dict exists $edges $corner port] || [dict size [dict get $edges $corner]] != 6} {
      error "pcs_lane_pair_$corner.edge is incomplete"
    }
    set count [llength [dict get $edges $corner transitions]]
    dict for {port values} [dict get $edges $corner port] {
      if {[llength $values] != 2 * $count || ![string is list $values]} {
        error "pcs_lane_pair_$corner.edge: port $port has [llength $values] values for $count transitions"
      }
    }
  }
  return $edges
}

# earliest and latest register of a port at the given transition, between the written ones
proc edge_at {edges corner port transition} {
  set transitions [dict get $edges $corner transitions]
  set values [dict get $edges $corner port $port]
  set low [lindex $transitions 0]
  set high [lindex $transitions end]
  set fraction [expr {($transition - $low) / double($high - $low)}]
  set last [expr {[llength $values] - 2}]
  return [list [expr {[lindex $values 0] + $fraction * ([lindex $values $last] - [lindex $values 0])}] \
    [expr {[lindex $values 1] + $fraction * ([lindex $values $last+1] - [lindex $values 1])}]]
}

# Clock arrival at a pin as flat timing and the views count it: the mean of the early and the
# late edge at one corner, derates included. Asked without a corner, OpenSTA gives the late edge
# of the slow corner and the early edge of the fast one, and the late edge alone put the spine's
# registers 5 ps later than flat timing did in run r15.
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Skew over every register pair across a partition's edge, the partition side later when
# positive, at SS and FF. The offset is the middle of the range, so that the worst pair on either
# side is the same. Ports that reach the spine through a gate pair with no register here.
proc partition_offset {index edges} {
  set block [ord::get_db_block]
  set inst [$block findInst u_pair$index]
  set clock [get_pins u_pair$index/clk]
  set ranges {}
  foreach corner {SS FF} slew {slew_max_rise slew_min_rise} {
    set low {}
    set high {}
    set pin_arrival [clock_arrival $clock $corner]
    set transition [get_property $clock $slew]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $edges $corner port $port]} {
        continue
      }
      lassign [edge_at $edges $corner $port $transition] earliest latest
      foreach register [registers_through $net [expr {![$iterm isInputSignal]}]] {
        set station [clock_arrival [get_pins $register/CLK] $corner]
        set early [expr {$pin_arrival + $earliest - $station}]
        set late [expr {$pin_arrival + $latest - $station}]
        if {$low eq "" || $early < $low} {
          set low $early
        }
        if {$high eq "" || $late > $high} {
          set high $late
        }
      }
    }
    if {$low eq ""} {
      error "no register pair found across the edge of u_pair$index"
    }
    lappend ranges [list $low $high]
  }
  return $ranges
}

# the middle of each corner's range
proc partition_centre {index edges} {
  return [lmap range [partition_offset $index $edges] {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
}
