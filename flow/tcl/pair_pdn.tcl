# lane-pair partition power grid

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
source [file join $repo flow pcs_lane_pair settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 2_2_taps.odb]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# The band's obstruction makes pdngen drop the SRAM column's M6 and then fail to repair the
# channel (PDN-0179), so it is lifted for the grid and put back afterwards.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band_low [expr {double([$box yMin]) / $dbu}]
    set band_high [expr {double([$box yMax]) / $dbu}]
    set band_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

# standard cells: followpins, M5 straps and M6 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# This offset keeps every M6 pair wholly inside or outside the crossing band, so that no pair
# at the band's edges takes tracks from the top.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.144
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM column: M5 across the macros' M4 rails, under the core's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -dont_add_pins

set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set die_width [[$block getDieArea] xMax]
set column_left $die_width
set column_low [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set column_left [expr {min($column_left, [[$inst getBBox] xMin] - round($sram_halo_x * $dbu))}]
    set column_low [expr {min($column_low, [[$inst getBBox] yMin])}]
  }
}

# pdngen leaves the two SRAMs' M5 straps apart, and the SRAM in the band has no other way to the
# core. We join each M5 strap of the column from the lower SRAM to the top, with an M5-M6 via on
# every core strap that crosses it between the SRAMs.
set joined 0
foreach net_name {VDD VSS} {
  set rows {}
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          set via56 $via
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box xMax] > $column_left} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box getTechLayer] eq $m5 && [$box xMin] > $column_left && [$box yMax] > $column_low} {
        dict lappend columns [list [$box xMin] [$box xMax]] [list $swire [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  dict for {span pieces} $columns {
    lassign $span x1 x2
    set swire [lindex $pieces 0 0]
    set y1 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
    set y2 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
    odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 STRIPE
    foreach y $rows {
      set covered [expr {$y <= $y1 || $y >= $y2}]
      foreach piece $pieces {
        if {$y > [lindex $piece 1] && $y < [lindex $piece 2]} {
          set covered 1
        }
      }
      if {!$covered} {
        odb::dbSBox_create $swire $via56 [expr {($x1 + $x2) / 2}] $y STRIPE
        incr joined
      }
    }
  }
}
puts "pdn: SRAM column joined, with $joined vias between the SRAMs"

# The M6 straps cross the band at full width. Every crossing wire of the top passes over the SRAM
# column, where the straps stand anyway, so the top loses no whole track by it.

# The spine-side pins run on M4 straight into the via stacks that the first strap column has at
# every rail, so that column keeps no stack or pad below M5 within the band. Its rails there are
# fed from the next column, 5.4 um in.
set low [expr {round($band_low * $dbu)}]
set high [expr {round($band_high * $dbu)}]
set edge [expr {round(1.0 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $edge || [$box yMax] < $low || [$box yMin] > $high} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M2 M3 M4}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed vias and pads taken out of the first strap column in the band"

odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] {*}$band_box

# supply pins on every M6 strap
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

write_db [file join $build 2_3_pdn.odb]
