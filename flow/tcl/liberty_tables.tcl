# Liberty tables of a driving cell, read from the files in liberty_files
# Only tables of input_net_transition by total_output_net_capacitance in ps and fF are read.
# Anything else stops the check instead of being scaled by guesswork.
proc liberty_group {text start} {
  set depth 0
  foreach brace [regexp -all -inline -indices -start $start {[{}]} $text] {
    set at [lindex $brace 0]
    incr depth [expr {[string index $text $at] eq "\{" ? 1 : -1}]
    if {!$depth} {
      return [string range $text $start $at]
    }
  }
  error "unbalanced group at character $start"
}

proc driver_tables {cell} {
  set table_pattern {KIND\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(([^)]*)\)}
  set template_pattern {lu_table_template\s*\(\s*NAME\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*variable_2\s*:\s*total_output_net_capacitance\s*;}
  foreach file $::liberty_files {
    set stream [open $file rb]
    zlib push gunzip $stream
    set text [read $stream]
    close $stream
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue

    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
      error "[file tail $file] is not in ps and fF"
    }
    set group [liberty_group $text $start]
    set tables {}
    foreach kind {cell_rise cell_fall rise_transition fall_transition} {
      set found [regexp -all -inline [string map [list KIND $kind] $table_pattern] $group]
      if {[llength $found] != 5} {
        error "$cell has [expr {[llength $found] / 5}] $kind tables in [file tail $file], not one"
      }
      lassign $found - template slews loads values
      if {![regexp [string map [list NAME $template] $template_pattern] $text]} {
        error "template $template of $cell is not slew by load"
      }
      set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] {split [string map {" " ""} $row] ,}]
      dict set tables $kind [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
    }
    return $tables
  }
  error "$cell is in none of the Liberty files read"
}

# Bilinear, and linear beyond the axes, as OpenSTA looks tables up.
proc table_segment {axis value} {
  set segment 0
  while {$segment < [llength $axis] - 2 && $value > [lindex $axis $segment+1]} {
    incr segment
  }
  return $segment
}

proc table_value {table slew load} {
  lassign $table slews loads rows
  set i [table_segment $slews $slew]
  set j [table_segment $loads $load]
  set x [expr {($slew - [lindex $slews $i]) / double([lindex $slews $i+1] - [lindex $slews $i])}]
  set y [expr {($load - [lindex $loads $j]) / double([lindex $loads $j+1] - [lindex $loads $j])}]
  return [expr {(1 - $x) * (1 - $y) * [lindex $rows $i $j] + $x * (1 - $y) * [lindex $rows $i+1 $j]
    + (1 - $x) * $y * [lindex $rows $i $j+1] + $x * $y * [lindex $rows $i+1 $j+1]}]
}

# What the partition's run saw at an input port. Its SDC gives set_driving_cell no
# -input_transition_rise or -fall, so OpenSTA drives the cell's input with a 0 ps transition. The
# port then gets the cell's transition at its load, and its arrival the cell's delay at that load
# less its delay at no load. The load is taken whole, where OpenSTA drives the port net's reduced
# RC, so both figures are slightly high. The top's own buffers see a real input transition and can
# come out a few ps slower than this reference, which is a real difference and stays in.
proc driver_at {cell load} {
  set key [list $::liberty_files $cell]
  if {![dict exists $::driver_cache $key]} {
    dict set ::driver_cache $key [driver_tables $cell]
  }
  set tables [dict get $::driver_cache $key]
  set found {}
  foreach rf {rise fall} {
    dict set found delay $rf [expr {[table_value [dict get $tables cell_$rf] 0 $load] - [table_value [dict get $tables cell_$rf] 0 0]}]
    dict set found slew $rf [table_value [dict get $tables ${rf}_transition] 0 $load]
  }
  return $found
}
set driver_cache {}
