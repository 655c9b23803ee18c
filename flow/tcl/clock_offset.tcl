# partition clocks against their stations, shared by the tree and the ECO

source [file join [file dirname [info script]] edge_registers.tcl]

# Clock arrival at the partition's port registers behind its clock pin, per corner and port,
# from the files that its timing views were written with.
proc read_edge_arrivals {views corners} {
  set edges {}
  foreach corner $corners {
    set file [open [file join $views pcs_lane_pair_$corner.edge]]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(registers|earliest|mean|latest)\s+([-\d.]+)$} $line -> key value]} {
        dict set edges $corner $key $value
      } elseif {[regexp {^port\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)$} $line -> port earliest latest]} {
        dict set edges $corner port $port [list $earliest $latest]
      } elseif {$line ne "" && ![string match "#*" $line]} {
        error "unexpected line in pcs_lane_pair_$corner.edge: $line"
      }
    }
    close $file
    if {![dict exists $edges $corner port] || [dict size [dict get $edges $corner]] != 5} {
      error "pcs_lane_pair_$corner.edge is incomplete"
    }
  }
  return $edges
}

# Skew over every register pair across a partition's edge, the partition side later when
# positive, at SS (late arrivals) and FF (early arrivals), without derates. The offset is the
# middle of the range, so that the worst pair on either side is the same. Ports that reach the
# spine through a gate pair with no register here.
proc partition_offset {index edges} {
  set block [ord::get_db_block]
  set inst [$block findInst u_pair$index]
  set clock [get_pins u_pair$index/clk]
  set ranges {}
  foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
    set low {}
    set high {}
    set pin_arrival [get_property $clock $property]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $edges $corner port $port]} {
        continue
      }
      lassign [dict get $edges $corner port $port] earliest latest
      foreach register [registers_through $net [list [$inst getName]]] {
        set station [get_property [get_pins $register/CLK] $property]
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
