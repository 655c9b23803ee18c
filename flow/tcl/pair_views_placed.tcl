# Timing views and abstract of the placed partition, with a tree built in this session only (CI)

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join $repo flow pcs_lane_pair settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 3_3_place.odb]

# One corner a session, as sign-off's closing notes ask of block views. The SDC leaves out the
# driving cell, whose delay write_timing_model would add to every arc.
set ::flow_timing_view 1
read_sdc [file join $repo flow $design $design.sdc]
source [file join $repo flow tcl parasitics.tcl]
set_dont_use $::env(FLOW_DONT_USE)

# The model carries the clock tree path even for an ideal clock, and without a tree the clock gates
# drive hundreds of flops each (1.9 ns at SS). We build a tree in this session only, so the views
# hold the partition's real insertion delay, which the top's flow then applies at the clock pins.
clock_tree_synthesis -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set views [file join $build views]
file mkdir $views
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]

# The port registers' clock is read after the model is written, since a timing update ahead of
# write_timing_model changed its clock-to-output arcs by up to 27 ps.
source [file join $repo flow tcl edge_registers.tcl]
write_edge_arrivals [file join $views ${design}_$corner.edge]

if {$corner ne "SS"} {
  exit
}

# The top may use M6 only in the band and nothing below it, so the abstract blocks M1 to M5 and
# M6 outside the band, where the routed partition will have its wires. A strip along the edge stays
# open on M4 (spine side) and M5 (south), so the top reaches the pins from outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clear [expr {round(0.3 * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band_low [$box yMin]
    set band_high [$box yMax]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M4] $clear [$die yMin] [$die xMax] [$die yMax]
odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] $clear [$die xMax] [$die yMax]
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [$die yMin] [$die xMax] $band_low
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band_high [$die xMax] [$die yMax]
write_abstract_lef [file join $views $design.lef]
