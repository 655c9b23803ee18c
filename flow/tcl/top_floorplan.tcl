# top-level floorplan

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
source [file join $repo flow threadfin_pcs settings.tcl]
source [file join $repo flow tcl libs.tcl]

read_verilog [file join $build 1_synth.v]
link_design $design
read_sdc [file join $repo flow $design $design.sdc]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($grid_step * $dbu)}]

# the top's own cells, every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pair_master $master
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# die: four partitions, two channels and the spine in one row
set pair_width [$pair_master getWidth]
set pair_height [$pair_master getHeight]
set south [expr {round($south_strip * $dbu)}]
set die_height [expr {$south + $pair_height + round($north_strip * $dbu)}]
set spine [expr {max(round($spine_min_width * $dbu),
  int(ceil($cell_area / $spine_utilization / ($die_height / double($dbu)) * $dbu / $step)) * $step)}]
set channel_steps [expr {int(ceil((($pair_width + round($channel * $dbu)) / double($step))))}]
set offset [expr {round($mirror_offset * $dbu)}]
set x0 $offset
set x1 [expr {$x0 + $channel_steps * $step}]
set x2 [expr {int(ceil(($x1 + $pair_width + $spine) / double($step))) * $step}]
set x3 [expr {$x2 + $channel_steps * $step}]
set die_width [expr {$x3 + $pair_width}]
puts [format "floorplan: top cells %.1f um2, die %.3f x %.3f um, spine %.3f um, channels %.3f um" $cell_area \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] [expr {double($x2 - $x1 - $pair_width) / $dbu}] \
  [expr {double($x1 - $x0 - $pair_width) / $dbu}]]

initialize_floorplan -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]

# The bottom row goes, because its rail would lie half outside the die, where pdngen gives it no via.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# partitions, each mirrored copy half an M5 pitch off the R0 grid
foreach {name orient} $partitions x [list $x0 $x1 $x2 $x3] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x [expr {$south}]
  $inst setPlacementStatus FIRM
}

# PHY pins on M5 on the south edge, each under its partition pin
set pin_width [expr {round(0.024 * $dbu)}]
set pin_depth [expr {round(0.192 * $dbu)}]
proc place_top_pin {name layer x y} {
  global pin_width pin_depth dbu
  if {$layer eq "M5"} {
    set size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_depth) / $dbu}]]
  } else {
    set size [list [expr {double($pin_depth) / $dbu}] [expr {double($pin_width) / $dbu}]]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -pin_size $size
}
foreach bterm [$block getBTerms] {
  if {![regexp {^phy_(data|valid)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    continue
  }
  if {$bus eq "data"} {
    set pair [expr {$bit / 128}]
    set local "phy_data\[[expr {$bit % 128}]\]"
  } else {
    set pair [expr {$bit / 2}]
    set local "phy_valid\[[expr {$bit % 2}]\]"
  }
  set box [[[$block findInst u_pair$pair] findITerm $local] getBBox]
  place_top_pin [$bterm getName] M5 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$pin_depth / 2}]
}

# clk on the south edge at the spine axis
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set axis [expr {($x1 + $pair_width + $x2) / 2}]
set axis [expr {$m5_offset + ($axis - $m5_offset) / $m5_pitch * $m5_pitch}]
place_top_pin clk M5 $axis [expr {$pin_depth / 2}]

# north edge: the merged word, configuration and reset in the middle third, scan in the outer thirds
proc bus_order {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
# The grid's M5 straps stand in pairs from 0.24 to 0.552 um in every 5.4 um, up to the north edge,
# so a pin keeps 0.072 um clear of them. Closer, its wire has no room beside them.
set strap_pitch [expr {round(5.4 * $dbu)}]
set strap_low [expr {round((0.24 - 0.072) * $dbu) - $pin_width / 2}]
set strap_high [expr {round((0.552 + 0.072) * $dbu) + $pin_width / 2}]
proc spread_north {names low high} {
  global m5_pitch m5_offset die_height pin_depth strap_pitch strap_low strap_high
  set tracks {}
  for {set x [expr {$m5_offset + ($low - $m5_offset + $m5_pitch - 1) / $m5_pitch * $m5_pitch}]} {$x < $high} {incr x $m5_pitch} {
    if {$x % $strap_pitch < $strap_low || $x % $strap_pitch > $strap_high} {
      lappend tracks $x
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit between $low and $high"
  }
  set index 0
  foreach name $names {
    place_top_pin $name M5 [lindex $tracks [expr {int(($index + 0.5) * $step)}]] [expr {$die_height - $pin_depth / 2}]
    incr index
  }
}
set third [expr {$die_width / 3}]
spread_north [bus_order {out_valid out_aligned out_lane_valid out_data out_header out_block_start out_flit_start out_marker
  rst_n cfg_req_valid cfg_req_ready cfg_req_data cfg_rsp_valid cfg_rsp_ready cfg_rsp_data}] $third [expr {2 * $third}]

set west {scan_en}
set east {}
foreach chain {0 1 4 5 6 7 8 9 10 11} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach chain {2 3 12 13 14 15 16 17 18 19} {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_north $west 0 $third
spread_north $east [expr {2 * $third}] $die_width

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "pin [$bterm getName] has no place on the outline"
  }
}

# The channels hold no logic. A soft blockage keeps global placement out of them and still lets
# repair and the legalizer put buffers there. Left open, they took a sixth of the outer stations'
# registers, whose leaf clock then crossed the inner partition and came up to 90 ps late at
# global route.
foreach {left right} [list [expr {$x0 + $pair_width}] $x1 [expr {$x2 + $pair_width}] $x3] {
  set blockage [odb::dbBlockage_create $block $left 0 $right $die_height]
  $blockage setSoft
}

write_db [file join $build 2_1_floorplan.odb]
