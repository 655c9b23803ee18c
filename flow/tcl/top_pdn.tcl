# top-level power grid and bump model

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
source [file join $repo flow threadfin_pcs settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 2_2_taps.odb]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels as in the partitions, then M7 across the die and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pitch puts a whole VDD and VSS pair over every partition's SRAM column in both
# orientations, because the partition's own IR analysis feeds each M6 strap along its length.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
# M8 and M9 straps are as wide as the layers allow, because each partition draws about 40 mA
# through the mesh from the nearest bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand 34 nm apart where the deck wants 45, and stock V8 arrays break the wires check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the die's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcs_lane_pair -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The band over a partition carries the top's signals, but pdngen runs the spine's M6 straps on
# through it. We cut them back at every partition, with their vias there, and keep the vias that
# stand on the partitions' own M6 pins.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set partitions {}
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend partitions [$inst getBBox]
  lassign [$inst getLocation] x0 y0
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$inst getOrient] eq "MY"} {
          set x1 [expr {$x0 + [$master getWidth] - [$shape xMax]}]
          set x2 [expr {$x0 + [$master getWidth] - [$shape xMin]}]
        } else {
          set x1 [expr {$x0 + [$shape xMin]}]
          set x2 [expr {$x0 + [$shape xMax]}]
        }
        lappend pins [list $net_name $x1 [expr {$y0 + [$shape yMin]}] $x2 [expr {$y0 + [$shape yMax]}]]
      }
    }
  }
}
# Pieces shorter than a micron, at the die's edges, would reach no via.
set shortest [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set cut 0
set changed 1
while {$changed} {
  set changed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        foreach area $partitions {
          if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
            continue
          }
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
              continue
            }
            lassign [$box getViaXY] x y
            set on_pin 0
            foreach pin $pins {
              lassign $pin net x1 y1 x2 y2
              if {$net eq $net_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set on_pin 1
                break
              }
            }
            if {!$on_pin} {
              odb::dbSBox_destroy $box
              set changed 1
            }
          } elseif {[[$box getTechLayer] getName] eq "M6"} {
            if {[$box xMin] < [$area xMin] - $shortest} {
              odb::dbSBox_create $swire $m6 [$box xMin] [$box yMin] [$area xMin] [$box yMax] STRIPE
            }
            if {[$box xMax] > [$area xMax] + $shortest} {
              odb::dbSBox_create $swire $m6 [$area xMax] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbSBox_destroy $box
            incr cut
            set changed 1
          }
          break
        }
      }
    }
  }
}
puts "pdn: $cut M6 straps cut back at the partitions"

# The PHY pins stand under the partitions' pins, which keep clear of the partitions' own M5 straps
# but not of the die's in the south strip. We take out the strip's straps under the partitions,
# with their vias, and put new ones at the partitions' own strap positions further below.
set strip_top [tcl::mathfunc::min {*}[lmap area $partitions {$area yMin}]]
set m5 [[[ord::get_db] getTech] findLayer M5]
set under [lmap area $partitions {list [$area xMin] [$area xMax]}]
set taken {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMax] > $strip_top} {
        continue
      }
      foreach span $under {
        if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
          lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      foreach area $taken {
        if {$x1 >= [lindex $area 0] && $x2 <= [lindex $area 2] && $y1 >= [lindex $area 1] && $y2 <= [lindex $area 3]} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}
puts "pdn: [llength $taken] M5 straps and $vias vias and pads taken out of the south strip under the partitions"

# The new straps stand where the partition has its own, mirrored with it, because the partition's
# PHY pins keep clear of those tracks. Without them the strip's rails, which feed the PHY input and
# hold buffers, hung on M1 and M2 for up to 35 um. Each strap joins the strip's rails and the die's
# M6 strap there through via stacks copied from the core grid.
set dbu [$block getDbUnitsPerMicron]
set pair_strap_offset 0.24
set pair_strap_width 0.12
set pair_strap_gap 0.072
set pair_strap_pitch 5.4
set strip_clear [expr {round(0.1 * $dbu)}]
set added_straps 0
set added_vias 0
foreach net_name {VDD VSS} net_index {0 1} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # a stack of the core grid from M2 up to M5, and one via from M5 to M6, on straps of this net
  set by_center {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      dict lappend by_center [$box getViaXY] [list [[$via getBottomLayer] getName] $via]
    }
  }
  set stack {}
  set via56 {}
  dict for {center vias} $by_center {
    set bottoms [lsort [lmap entry $vias {lindex $entry 0}]]
    if {![llength $stack] && $bottoms eq {M2 M3 M4}} {
      set stack [lmap entry $vias {lindex $entry 1}]
    }
    if {![llength $via56] && $bottoms eq {M5}} {
      set via56 [lindex $vias 0 1]
    }
  }
  if {![llength $stack] || ![llength $via56]} {
    error "no via stack of $net_name to copy into the strip"
  }

  # rails and M6 straps of the net inside the strip
  set rails {}
  set rows6 {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box yMax] > $strip_top} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer eq "M2"} {
      lappend rails [list $y [$box xMin] [$box xMax]]
    } elseif {$layer eq "M6"} {
      lappend rows6 [list $y [$box xMin] [$box xMax]]
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width [$master getWidth]
    set origin [lindex [$inst getLocation] 0]
    set bottom [[$inst getBBox] yMin]
    for {set local [expr {round(($pair_strap_offset + $net_index * ($pair_strap_width + $pair_strap_gap)) * $dbu)}]} \
        {$local + round($pair_strap_width * $dbu) <= $width} {incr local [expr {round($pair_strap_pitch * $dbu)}]} {
      set x1 [expr {$origin + $local}]
      if {[$inst getOrient] eq "MY"} {
        set x1 [expr {$origin + $width - $local - round($pair_strap_width * $dbu)}]
      }
      set x2 [expr {$x1 + round($pair_strap_width * $dbu)}]
      set x [expr {($x1 + $x2) / 2}]
      set low [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 0}]]
      odb::dbSBox_create $swire $m5 $x1 [expr {$low - round(0.06 * $dbu)}] $x2 [expr {$bottom - $strip_clear}] STRIPE
      incr added_straps
      foreach rail $rails {
        lassign $rail y left right
        if {$x > $left && $x < $right} {
          foreach via $stack {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr added_vias
          }
        }
      }
      foreach row $rows6 {
        lassign $row y left right
        if {$x > $left && $x < $right} {
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          incr added_vias
        }
      }
    }
  }
}
puts "pdn: $added_straps M5 straps and $added_vias vias added to the strip under the partitions"

# pdngen put a pin on every strap's end at the die's edge, and those of the band's M6 straps, cut
# back at the outer partitions, now stand alone.
set dropped 0
foreach net_name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set covered 0
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer eq [$box getTechLayer] && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}
puts "pdn: $dropped supply pin shapes left without a strap taken out"

# Bumps alternate VDD and VSS on a square grid. Each is a pad of feed points on the M9 straps of its
# net under it, written for signoff's power sources.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set half [expr {$bump_pad / 2.0}]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set points {VDD {} VSS {}}
set bumps 0
for {set row 0} {$bump_pitch * ($row + 0.5) < $height} {incr row} {
  for {set column 0} {$bump_pitch * ($column + 0.5) < $width} {incr column} {
    set x [expr {$bump_pitch * ($column + 0.5)}]
    set y [expr {$bump_pitch * ($row + 0.5)}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr bumps
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > $half} {
        continue
      }
      for {set feed [expr {max(0.0, $y - $half)}]} {$feed <= min($height, $y + $half)} {set feed [expr {$feed + 4.0}]} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap $feed]
      }
    }
  }
}
set out [open [file join $build power_sources.toml] w]
puts $out "# Feed points of the bump model, written by top_pdn.tcl"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $out
puts "pdn: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"

write_db [file join $build 2_3_pdn.odb]
