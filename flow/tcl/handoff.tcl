# hand-off views of one level: a mode's SDC, or the Liberty of a corner and at SS the abstract

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join $repo flow $::env(FLOW_LEVEL) settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 6_final.odb]

set views [file join $build handoff]
file mkdir $views

# A mode's constraints, written out flat so that they stand without the budget files
if {[info exists ::env(FLOW_SDC_MODE)]} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(FLOW_SDC_MODE)
  read_sdc [file join $repo flow $design $design.sdc]
  write_sdc -no_timestamp [file join $views ${design}_$::SIGNOFF_MODE.sdc]
  exit
}

# timing model of the corner, without the driving cell that write_timing_model would add to
# every arc
set ::flow_timing_view 1
set ::clock_tree_built 1
read_sdc [file join $repo flow $design $design.sdc]
read_spef [file join $build 6_final.spef]
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]

if {$corner ne "SS"} {
  exit
}

# The die's bumps feed the top through its M9 straps, so the straps become the abstract's supply
# pins beside pdngen's pins at the strap ends. The database is not written back.
if {$design eq "threadfin_pcs"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {!$straps} {
      error "handoff: no M9 strap on $net_name"
    }
    $bpin setPlacementStatus FIRM
    puts "handoff: $straps M9 straps as $net_name pins"
  }
}

# The die places the block as a whole, so its abstract blocks every layer it uses, with the pins
# left open.
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
