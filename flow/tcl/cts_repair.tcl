# timing repair on the built tree

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corners {SS FF}
source [file join $repo flow $::env(FLOW_LEVEL) settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 4_1_cts.odb]

# The port budgets count from the mean clock arrival, which only exists once the tree does.
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc [file join $repo flow $design $design.sdc]
source [file join $repo flow tcl parasitics.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold is repaired at both corners with 15 ps in hand, because routing and extraction took about
# 5 ps of it in the partition, and flat timing takes a block another 4 to 6.
repair_timing -hold -hold_margin 15 -setup_margin 10
detailed_placement
check_placement -verbose
optimize_mirroring

source [file join $repo flow tcl timing_report.tcl]
timing_report 4_2_repair

write_db [file join $build 4_2_repair.odb]
