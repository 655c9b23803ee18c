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

# The die places the block as a whole, so its abstract blocks every layer it uses, with the pins
# left open.
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
