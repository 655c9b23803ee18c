# pin file of the partition, with the top-level track of every pin in every copy

set repo [file normalize [file join [file dirname [info script]] ..]]
namespace eval pair [list source [file join $repo flow pcs_lane_pair settings.tcl]]
namespace eval top [list source [file join $repo flow threadfin_pcs settings.tcl]]
set platform [file join $::env(FLOW_HOME) platforms asap7]

set failed 0
set verdicts {}

proc verdict {name ok detail} {
  global failed verdicts
  if {!$ok} {
    incr failed
  }
  lappend verdicts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# one level's database, or a DEF with the kit's LEFs and any in PAIR_LEF
proc open_level {path} {
  global platform
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    odb::read_lef $db [file join $platform lef asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
      odb::read_lef $db [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    odb::read_lef $db [file join $platform lef fakeregfile_128x64.lef]
    if {[info exists ::env(PAIR_LEF)]} {
      odb::read_lef $db $::env(PAIR_LEF)
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

foreach {level path} [list pair $::env(PAIR_DB) top $::env(TOP_DB)] {
  if {[catch {set block($level) [open_level $path]} message]} {
    puts "FAIL read: $path can't be read: $message"
    exit 1
  }
  set expected [set ${level}::design]
  if {[$block($level) getName] ne $expected} {
    puts "FAIL read: $path holds [$block($level) getName], not $expected"
    exit 1
  }
}
set dbu [$block(pair) getDbUnitsPerMicron]
if {[$block(top) getDbUnitsPerMicron] != $dbu} {
  puts "FAIL read: the two levels have different database units"
  exit 1
}
set die [$block(pair) getDieArea]
set width [$die dx]
set height [$die dy]
set top_tech [[$block(top) getDb] getTech]

# copies of the partition in the top, from west to east
set copies {}
foreach inst [$block(top) getInsts] {
  if {[[$inst getMaster] getName] eq $pair::design} {
    lappend copies $inst
  }
}
set copies [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $copies]
verdict copies [expr {[llength $copies] > 0}] "[llength $copies] copies of $pair::design in $top::design"
foreach inst $copies {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    verdict "[$inst getName]" 0 "orientation [$inst getOrient] is not handled"
  }
  if {[$box getDX] != $width || [$box getDY] != $height} {
    verdict "[$inst getName]" 0 "abstract of [um [$box getDX]] x [um [$box getDY]] um against a layout of [um $width] x [um $height] um"
  }
}

# top-level tracks across an edge: y positions for the west and east edges, x for south and north
proc tracks {layer_name axis} {
  global block top_tech tracks_cache
  if {![info exists tracks_cache($layer_name,$axis)]} {
    set layer [$top_tech findLayer $layer_name]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block(top) findTrackGrid $layer]}]
    set tracks_cache($layer_name,$axis) [expr {$grid eq "NULL" ? {} : [lsort -integer -unique [$grid getGrid$axis]]}]
  }
  return $tracks_cache($layer_name,$axis)
}

# a partition point in top coordinates
proc place_point {inst x y} {
  global die
  set box [$inst getBBox]
  set x [expr {$x - [$die xMin]}]
  set y [expr {$y - [$die yMin]}]
  switch [$inst getOrient] {
    MY {set x [expr {[$die dx] - $x}]}
    MX {set y [expr {[$die dy] - $y}]}
    R180 {set x [expr {[$die dx] - $x}]; set y [expr {[$die dy] - $y}]}
  }
  return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

# pins of the routed layout
set pins {}
set off_track 0
set moved {}
set unplaced {}
foreach bterm [$block(pair) getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      lappend unplaced $name
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$side in {west east}} {
      set offset [expr {$y - [$die yMin]}]
      set extent [$box getDY]
    } else {
      set offset [expr {$x - [$die xMin]}]
      set extent [$box getDX]
    }

    # landing in every copy
    set axis [expr {$side in {west east} ? "Y" : "X"}]
    set landings {}
    foreach inst $copies {
      lassign [place_point $inst $x $y] top_x top_y
      set value [expr {$axis eq "Y" ? $top_y : $top_x}]
      set index [lsearch -exact -integer -sorted [tracks $layer $axis] $value]
      if {$index < 0} {
        incr off_track
        lappend landings "off [um $value]"
      } else {
        lappend landings "#$index [um $value]"
      }
      if {[llength $boxes] == 1} {
        set iterm [$inst findITerm $name]
        set seen [expr {$iterm eq "NULL" ? "" : [$iterm getBBox]}]
        if {$seen eq ""} {
          lappend moved "[$inst getName]/$name missing"
        } elseif {([$seen xMin] + [$seen xMax]) / 2 != $top_x || ([$seen yMin] + [$seen yMax]) / 2 != $top_y} {
          lappend moved "[$inst getName]/$name at [um [expr {([$seen xMin] + [$seen xMax]) / 2}]]\
            [um [expr {([$seen yMin] + [$seen yMax]) / 2}]], not [um $top_x] [um $top_y]"
        }
      }
    }
    lappend pins [list $side $offset $name [$bterm getIoType] $layer $extent $landings]
  }
}

# table, sorted by edge and then along it
set order {west 0 south 1 east 2 north 3}
set pins [lsort -command {apply {{a b} {
  upvar order order
  set sides [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  expr {$sides ? $sides : [lindex $a 1] - [lindex $b 1]}
}}} $pins]
set lines {}
lappend lines "$pair::design pins from [file normalize $::env(PAIR_DB)]"
lappend lines "copies and tracks from [file normalize $::env(TOP_DB)]"
lappend lines "Outline [um $width] x [um $height] um. Sides, offsets and widths are those of R0, where the spine side is west."
lappend lines "Offsets run from the south or west corner to the pin's centre, and widths along the edge."
lappend lines "A landing gives the top's track on the pin's layer, counted from the south or west, and its position in um."
lappend lines "Supply pins are not listed."
lappend lines ""
set heading [format "%-22s %-6s %-5s %-5s %9s %6s" pin dir side layer offset width]
foreach inst $copies {
  append heading [format "  %-17s" "[$inst getName] [$inst getOrient]"]
}
lappend lines [string trimright $heading]
foreach pin $pins {
  lassign $pin side offset name direction layer extent landings
  set line [format "%-22s %-6s %-5s %-5s %9s %6s" $name [string tolower $direction] $side $layer [um $offset] [um $extent]]
  foreach landing $landings {
    append line [format "  %-17s" $landing]
  }
  lappend lines [string trimright $line]
}

# summary
lappend lines ""
set groups [dict create]
foreach pin $pins {
  dict incr groups "[lindex $pin 4] at the [lindex $pin 0] edge"
}
dict for {group count} $groups {
  lappend lines "$count pins on $group"
}
verdict tracks [expr {$off_track == 0 && [llength $pins] > 0}] \
  "[llength $pins] pins in [llength $copies] copies, $off_track of [expr {[llength $pins] * [llength $copies]}] landings off the top's tracks"
verdict edges [expr {[llength $unplaced] == 0}] [expr {[llength $unplaced] ? \
  "[llength $unplaced] pins on no edge: [join [lrange $unplaced 0 4] {, }]" : "every pin on an edge"}]
verdict abstract [expr {[llength $moved] == 0}] [expr {[llength $moved] ? \
  "[llength $moved] pins of the top's abstract differ from the layout: [join [lrange $moved 0 2] {; }]" : "the top's abstract matches the layout"}]
lappend lines "" {*}$verdicts "$failed failed"

puts [join $lines \n]
if {[info exists ::env(PIN_FILE)]} {
  file mkdir [file dirname $::env(PIN_FILE)]
  set channel [open $::env(PIN_FILE) w]
  puts $channel [join $lines \n]
  close $channel
}
# The top's own pins, for the die, which places it as a macro: every port with its edge, layer,
# offset from the south or west corner and width along the edge.
if {[info exists ::env(TOP_PIN_FILE)]} {
  set top_die [$block(top) getDieArea]
  set top_pins {}
  foreach bterm [$block(top) getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edges [list west [expr {$x - [$top_die xMin]}] east [expr {[$top_die xMax] - $x}] \
          south [expr {$y - [$top_die yMin]}] north [expr {[$top_die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
        set offset [expr {$side in {west east} ? $y - [$top_die yMin] : $x - [$top_die xMin]}]
        set extent [expr {$side in {west east} ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
        lappend top_pins [list $side $offset [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] $extent]
      }
    }
  }
  set top_pins [lsort -command {apply {{a b} {
    upvar order order
    set sides [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    expr {$sides ? $sides : [lindex $a 1] - [lindex $b 1]}
  }}} $top_pins]
  set lines {}
  lappend lines "$top::design pins from [file normalize $::env(TOP_DB)]"
  lappend lines "Outline [um [$top_die dx]] x [um [$top_die dy]] um, as placed in R0."
  lappend lines "Offsets run from the south or west corner to the pin's centre, and widths along the edge."
  lappend lines "A supply port has one row for every shape of its pins."
  lappend lines ""
  lappend lines [format "%-22s %-6s %-6s %-5s %-5s %9s %6s" pin dir use side layer offset width]
  foreach pin $top_pins {
    lassign $pin side offset name direction use layer extent
    lappend lines [format "%-22s %-6s %-6s %-5s %-5s %9s %6s" $name [string tolower $direction] [string tolower $use] \
      $side $layer [um $offset] [um $extent]]
  }
  lappend lines "" "[llength $top_pins] pin shapes on [llength [$block(top) getBTerms]] ports"
  set channel [open $::env(TOP_PIN_FILE) w]
  puts $channel [join $lines \n]
  close $channel
  if {![llength $top_pins]} {
    puts "FAIL top: $top::design has no pins"
    exit 1
  }
}

if {$failed} {
  exit 1
}
