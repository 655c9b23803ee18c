# Threadfin-PCS top level, with the four lane-pair partitions as hardened macros
include = ["signoff/threadfin_pcs.limits.toml", "flow/threadfin_pcs/threadfin_pcs.budget.toml", "signoff/threadfin_pcs.power.toml"]
design = "designs/threadfin_pcs.json"
patience = 4

[files]
synth = "build/flow/threadfin_pcs/1_synth.v"
odb = "build/flow/threadfin_pcs/6_final.odb"
gds = "build/flow/threadfin_pcs/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/threadfin_pcs/threadfin_pcs.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/threadfin_pcs/threadfin_pcs.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane_pair"
lef = "build/flow/pcs_lane_pair/views/pcs_lane_pair.lef"
gds = "build/flow/pcs_lane_pair/6_final.gds"
lib = { slow = "build/flow/pcs_lane_pair/views/pcs_lane_pair_SS.lib", typical = "build/flow/pcs_lane_pair/views/pcs_lane_pair_TT.lib", fast = "build/flow/pcs_lane_pair/views/pcs_lane_pair_FF.lib" }

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL ties the top's own scan_out bits low; the flow swaps every flop to SDFH and stitches four chains by location"

# Bit 27 of a response word is zero by the packet format, so synthesis ties it off.
[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[27]"]
reason = "no response word sets bit 27: a header's status is 0 to 3, the ID register has it clear, every other top register is 25 bits wide at most and partition registers 24"
