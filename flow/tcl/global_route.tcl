# global route and repair on its parasitics

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corners {SS FF}
source [file join $repo flow $::env(FLOW_LEVEL) settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 4_2_repair.odb]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc [file join $repo flow $design $design.sdc]
source [file join $repo flow tcl parasitics.tcl]
set_dont_use $::env(FLOW_DONT_USE)

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# At the top, M5 to M7 carry little but the via stacks and straight runs of the crossings over
# the inner partitions. With a quarter of their capacity held back, about half of the crossings
# found no way up at the spine's edge and went round the inner partition through the strips on
# M2 and M3; at full capacity four in five ran straight over it in the M6 band.
if {$top_level} {
  set_global_routing_layer_adjustment M5-$max_layer 0.0
}

set reports [file join $build reports]
file mkdir $reports
pin_access
global_route -congestion_report_file [file join $reports 5_1_congestion.rpt] -verbose

# repair on routed parasitics, rerouting only what moved
estimate_parasitics -global_routing
# Margins of 10% and 10 ps here left the top's extracted slews up to 34 ps over the limit on its
# long crossings, and one hold path with 0.1 ps.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_congestion_repair.rpt]
check_placement -verbose

estimate_parasitics -global_routing
source [file join $repo flow tcl timing_report.tcl]
timing_report 5_1_grt

write_db [file join $build 5_1_grt.odb]
