# fill, final database and extracted timing

set repo $::env(FLOW_REPO)
set build $::env(FLOW_BUILD)
set corners {SS FF}
source [file join $repo flow $::env(FLOW_LEVEL) settings.tcl]
source [file join $repo flow tcl libs.tcl]
read_db [file join $build 5_3_eco.odb]

# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold voltage has its own, as the placer matches the implant of the neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# The DEF for the stream and the database are written before extraction, which drops the
# router's patches.
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] [file join $build 6_final.v]

set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc [file join $repo flow $design $design.sdc]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build 6_final.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $build 6_final.spef]
}

source [file join $repo flow tcl timing_report.tcl]
timing_report 6_final

# func as sign-off sees it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
timing_report 6_final_func
