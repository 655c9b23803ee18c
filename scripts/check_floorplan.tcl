# floorplan and scan targets of a placed level

set repo [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set source $::env(CHECK_DB)

# The flow's own choices. They are read first, because a namespace would otherwise write to a
# global of the same name.
namespace eval pair [list source [file join $repo flow pcs_lane_pair settings.tcl]]
namespace eval flow [list source [file join $repo flow $level settings.tcl]]

# targets of the specification
set utilization 0.52
set aspect [dict get {pcs_lane_pair 1.6 threadfin_pcs 3.5} $level]
set width_step 0.432
set band_share 0.40
set mirror_offset 0.024
set expected_max_layer [dict get {pcs_lane_pair M6 threadfin_pcs M7} $level]
set max_channel 12.0
set scan_chains 4

# names the resizer gives the buffers it adds
set flow_cell_pattern {^(place|wire|load_slew|rebuffer|split|clone|gain|max_cap|max_length|fanout|hold|input|output)\d+$}

set platform [file join $::env(FLOW_HOME) platforms asap7]
if {[file extension $source] eq ".def"} {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $platform lef fakeregfile_128x64.lef]
  if {[info exists ::env(CHECK_LEF)]} {
    read_lef $::env(CHECK_LEF)
  }
  read_def $source
} else {
  read_db $source
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# grid of a layer in the level's own tracks, which the top shares: {offset pitch}
proc track_grid {layer_name} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  return [list [lindex $pattern 0] [lindex $pattern 2]]
}

proc on_track {value grid} {
  lassign $grid offset pitch
  return [expr {(($value - $offset) % $pitch + $pitch) % $pitch == 0}]
}

# The next scan flop, or the port, that a net reaches, through repair buffers and inverters.
proc scan_hop {net port {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return port
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          set found [scan_hop $out $port [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# scan chains from scan_in[first + i] through SI and QN to scan_out[first + i]
proc trace_chains {first count} {
  global block
  set chains 0
  set seen 0
  set problems {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend problems "chain $chain has no ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set hop [scan_hop $net $out]
    while {$hop ne "" && $hop ne "port" && $length <= 1000000} {
      incr length
      set net [[$hop findITerm QN] getNet]
      set hop [expr {$net eq "NULL" ? "" : [scan_hop $net $out]}]
    }
    if {$length > 0 && $hop eq "port"} {
      incr chains
      incr seen $length
    } else {
      lappend problems "chain $chain stops after $length flops"
    }
  }
  return [list $chains $seen $problems]
}

set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $pair::sram_master} {
    lappend srams $inst
  } elseif {$master eq "pcs_lane_pair"} {
    lappend partitions $inst
  }
}

# routing layers
set top_layer [[$tech findLayer $flow::max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high [$net getName]
      }
    }
  }
}
verdict layers [expr {$flow::max_layer eq $expected_max_layer && [llength $high] == 0}] \
  "signal routing up to $flow::max_layer (expected $expected_max_layer), [llength $high] signal shapes above it"

if {$level eq "pcs_lane_pair"} {
  # outline
  set cell_area 0.0
  set macro_area 0.0
  set added 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]] || [regexp $flow_cell_pattern [$inst getName]]} {
      set added [expr {$added + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [expr {double($die_width) * $die_height / $dbu / $dbu}]
  set frozen [expr {($cell_area + $macro_area) / $core}]
  verdict utilization [expr {abs($frozen - $utilization) <= 0.03}] \
    [format "%.1f%% of the outline from the netlist's cells and macros (target %.0f%%), %.1f%% with taps and flow buffers" \
    [expr {100 * $frozen}] [expr {100 * $utilization}] [expr {100 * ($frozen + $added / $core)}]]
  set ratio [expr {double($die_height) / $die_width}]
  verdict aspect [expr {abs($ratio - $aspect) <= 0.08}] [format "h/w %.3f (target %.2f)" $ratio $aspect]
  set step [expr {round($width_step * $dbu)}]
  verdict width [expr {$die_width % $step == 0}] "[um $die_width] um against a step of $width_step um"

  # SRAM column
  set problems {}
  set column_left $die_width
  if {[llength $srams] != 2} {
    lappend problems "[llength $srams] SRAMs"
  }
  foreach inst $srams {
    set box [$inst getBBox]
    set column_left [expr {min($column_left, [$box xMin])}]
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {[$box xMax] != [$die xMax]} {
      lappend problems "[$inst getName] ends [um [expr {[$die xMax] - [$box xMax]}]] um short of the outer edge"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] xMin] != [$box xMin]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] does not face the spine side"
        break
      }
    }
  }
  verdict sram [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $srams] SRAMs R0, flush on the outer edge, pins facing the spine side"}]

  # keep-outs: a hard blockage over each SRAM and its halo, and no row inside the halo
  set problems {}
  set halo_x [expr {round($pair::sram_halo_x * $dbu)}]
  set halo_y [expr {round($pair::sram_halo_y * $dbu)}]
  foreach inst $srams {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {max(0, [$box yMin] - $halo_y)}]
    set x2 [$box xMax]
    set y2 [expr {min([$die yMax], [$box yMax] + $halo_y)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "[$inst getName] has no hard blockage over its halo"
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
        lappend problems "row [$row getName] runs into the halo of [$inst getName]"
        break
      }
    }
  }
  verdict keepouts [expr {[llength $problems] == 0 && [llength $srams]}] [expr {[llength $problems] ? [join $problems "; "] : "halos of $pair::sram_halo_x x $pair::sram_halo_y um blocked and free of rows"}]

  # crossing band: a signal obstruction on M6 over the middle, and a third of the M6 tracks free of straps
  set band_low [expr {round($die_height * (1.0 - $band_share) / 2.0)}]
  set band_high [expr {$die_height - $band_low}]
  set slack [expr {round(0.1 * $dbu)}]
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= 0 && [$box xMax] >= $die_width
        && [$box yMin] <= $band_low + $slack && [$box yMax] >= $band_high - $slack} {
      set obstructed 1
      set band_low [$box yMin]
      set band_high [$box yMax]
    }
  }
  set occupied {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
          lappend occupied [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lassign [track_grid M6] m6_offset m6_pitch

  # A top wire on an M6 track keeps 0.072 um from a strap (the LEF's spacing for wires wider than
  # 0.033 um) and is 0.032 um wide, so a track centre nearer than 0.088 um to a strap is lost.
  set strap_clearance [expr {round(0.088 * $dbu)}]
  set all 0
  set free 0
  for {set y $m6_offset} {$y < $die_height} {incr y $m6_pitch} {
    incr all
    if {$y <= $band_low || $y >= $band_high} {
      continue
    }
    set clear 1
    foreach span $occupied {
      if {$y > [lindex $span 0] - $strap_clearance && $y < [lindex $span 1] + $strap_clearance} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  verdict band [expr {$obstructed && $free * 3 >= $all}] \
    [format "band %s to %s um %s, %d of %d M6 tracks free for the top" \
    [um $band_low] [um $band_high] [expr {$obstructed ? "obstructed" : "not obstructed"}] $free $all]

  # pins: PHY on the south edge on M5, the rest on the spine (west) edge on M4 within the band
  set m5 [track_grid M5]
  set m4 [track_grid M4]
  set mirror [expr {round($mirror_offset * $dbu)}]
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend problems "$name has [llength $bpins] pins"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    if {[string match phy_* $name]} {
      if {$layer ne "M5" || [$box yMin] != 0} {
        lappend problems "$name on $layer at y [um [$box yMin]], not on M5 at the south edge"
      } elseif {![on_track $x $m5] || ![on_track [expr {$die_width - $x + $mirror}] $m5]} {
        lappend problems "$name at x [um $x] is off the top's M5 tracks unmirrored or mirrored"
      }
      regexp {\[(\d+)\]} $name -> bit
      set lane [expr {[string match phy_valid* $name] ? $bit : $bit / 64}]
      if {($lane == 0) != ($x < $die_width / 2)} {
        lappend problems "$name of local lane $lane is under the wrong half"
      }
    } else {
      if {$layer ne "M4" || [$box xMin] != 0} {
        lappend problems "$name on $layer at x [um [$box xMin]], not on M4 at the spine-side edge"
      } elseif {![on_track $y $m4]} {
        lappend problems "$name at y [um $y] is off the M4 tracks"
      } elseif {$y < $band_low || $y > $band_high} {
        lappend problems "$name at y [um $y] is outside the band"
      }
    }
  }
  verdict pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 2] {; }]" : "$count pins on their edges, layers and tracks, MY copies at [um $mirror] um off the grid"}]

  # scan
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  lassign [trace_chains 0 $scan_chains] chains seen problems
  verdict scan [expr {$chains == $scan_chains && $seen == $flops && $flops > 0}] \
    "$chains of $scan_chains chains complete, $seen of $flops scan flops on them[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}

if {$level eq "threadfin_pcs"} {
  set ratio [expr {double($die_width) / $die_height}]
  verdict aspect [expr {abs($ratio - $aspect) <= 0.3}] [format "w/h %.2f (target %.1f)" $ratio $aspect]

  # partitions in a row on the south edge, mirrored west of the spine
  set problems {}
  set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
  set names {}
  set orients {}
  foreach inst $partitions {
    lappend names [$inst getName]
    lappend orients [$inst getOrient]
  }
  if {$names ne {u_pair0 u_pair1 u_pair2 u_pair3} || $orients ne {MY MY R0 R0}} {
    lappend problems "found $names as $orients"
  }
  set m5 [track_grid M5]
  set m4 [track_grid M4]
  set bottom ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$bottom eq ""} {
      set bottom [$box yMin]
    } elseif {[$box yMin] != $bottom} {
      lappend problems "[$inst getName] is not in line"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {("M5" in $layers && ![on_track $x $m5]) || ("M4" in $layers && ![on_track $y $m4])} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the top's tracks"
        break
      }
    }
  }
  set channels {}
  foreach {west east} {0 1 2 3} {
    set gap [expr {[[[lindex $partitions $east] getBBox] xMin] - [[[lindex $partitions $west] getBBox] xMax]}]
    lappend channels [um $gap]
    if {$gap > round($max_channel * $dbu) || $gap < 0} {
      lappend problems "channel of [um $gap] um between [lindex $names $west] and [lindex $names $east]"
    }
  }
  verdict partitions [expr {[llength $problems] == 0 && [llength $partitions] == 4}] \
    [expr {[llength $problems] ? [join $problems "; "] : "u_pair0..3 as MY MY R0 R0 on one line, pins on the top's tracks, channels $channels um"}]

  # top pins
  set problems {}
  set spine_low [[[lindex $partitions 1] getBBox] xMax]
  set spine_high [[[lindex $partitions 2] getBBox] xMin]
  set axis [expr {($spine_low + $spine_high) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[regexp {^phy_(data|valid)\[(\d+)\]$} $name -> bus bit]} {
      set lane [expr {$bus eq "data" ? $bit / 64 : $bit}]
      set inst [lindex $partitions [expr {$lane / 2}]]
      set local [expr {$bus eq "data" ? "phy_data\[[expr {$bit % 128}]\]" : "phy_valid\[[expr {$bit % 2}]\]"}]
      set target [[$inst findITerm $local] getBBox]
      if {!$south || $x != ([$target xMin] + [$target xMax]) / 2} {
        lappend problems "$name is not on the south edge under [$inst getName]/$local"
      }
    } elseif {$name eq "clk"} {
      if {!$south || abs($x - $axis) > round(2.0 * $dbu)} {
        lappend problems "clk is not on the south edge at the spine axis"
      }
    } elseif {[string match scan_* $name]} {
      if {!$north || ($x > $die_width / 3 && $x < 2 * $die_width / 3)} {
        lappend problems "$name is not on the north edge in an outer third"
      }
    } elseif {!$north || $x < $die_width / 3 || $x > 2 * $die_width / 3} {
      lappend problems "$name is not on the north edge in the middle third"
    }
  }
  verdict pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 2] {; }]" : "top pins on their edges"}]

  # scan: the top's own chains, and every partition chain on its own top ports
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  lassign [trace_chains 0 $scan_chains] chains seen problems
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst "u_pair$index"]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set port [expr {$scan_chains * ($index + 1) + $chain}]
      foreach {pin top} [list "scan_in\[$chain\]" "scan_in\[$port\]" "scan_out\[$chain\]" "scan_out\[$port\]"] {
        set net [[$inst findITerm $pin] getNet]
        set reached 0
        while {$net ne "NULL" && !$reached} {
          if {[$block findBTerm $top] ne "NULL" && [[$block findBTerm $top] getNet] eq $net} {
            set reached 1
            break
          }
          # through the port buffers
          set hop "NULL"
          foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getInst] ne $inst && ![$master isBlock] && [string match BUF* [$master getName]]} {
              set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
              set hop [[[$iterm getInst] findITerm $other] getNet]
              break
            }
          }
          set net $hop
        }
        if {!$reached} {
          lappend problems "u_pair$index/$pin does not reach $top"
        }
      }
    }
  }
  verdict scan [expr {$chains == $scan_chains && $seen == $flops && [llength $problems] == 0}] \
    "$chains of $scan_chains top chains complete, $seen of $flops top scan flops on them, partition chains on their ports[expr {[llength $problems] ? "; [join [lrange $problems 0 3] {; }]" : ""}]"
}

# threshold voltage mix, tap cells included
set slvt_limit 0.32
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set standard [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share [expr {$standard ? double([dict get $flavours SL]) / $standard : 1.0}]
verdict vt [expr {$standard > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f%% of %d cells (limit %.0f%%), LVT %.1f%%" [expr {100 * $slvt_share}] $standard \
  [expr {100 * $slvt_limit}] [expr {$standard ? 100.0 * [dict get $flavours L] / $standard : 0}]]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
