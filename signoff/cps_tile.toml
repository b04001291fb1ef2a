# mildenhall-cps tile, tested where it stands in the top's bench
include = "signoff/cps_tile.limits.toml"
design = "designs/cps_tile.json"

# the final tile, after its ECO stage
[files]
synth = "build/cps_tile/synth.v"
def = "build/cps_tile/eco.def"
gds = "build/cps_tile/cps_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cps_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cps_tile.shift.sdc"]

# The chains are stitched in the layout, through the scan ports that the RTL declares and leaves unused or tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and test mode only opens the clock gate"

# For 35 bits of the second plane's product registers the rtl check's pairing misses that the RTL's names and the
# netlist's are the same registers: the RTL's flattened pln_s2_products[0] to [30] and [58] are the netlist's
# pln_s2_products[1][0] to [1][30] and [0][26], which synthesis recodes as flip-flops with a synchronous reset, and
# three bits of pln_s1_products go by the RTL's net g_product[*].held. The check paired them on the layouts of runs
# tile-05 to tile-07, built from the same synthesized netlist.
[[retimed]]
registers = ["u_perspective.u_plane_second.pln_s1_products", "u_perspective.u_plane_second.pln_s2_products"]
reason = "35 bits of the second plane's product registers, recoded by synthesis, go unpaired by their flattened array names"

# The result format ends at bit 429, and the port keeps the interface's 448 bits.
[[allow]]
what = "constant_output"
names = ["tr_data[430]", "tr_data[431]", "tr_data[432]", "tr_data[433]", "tr_data[434]", "tr_data[435]", "tr_data[436]", "tr_data[437]", "tr_data[438]", "tr_data[439]", "tr_data[440]", "tr_data[441]", "tr_data[442]", "tr_data[443]", "tr_data[444]", "tr_data[445]", "tr_data[446]", "tr_data[447]"]
reason = "bits 447 to 430 of the result are zero by the specification's result format"

# the top's sustained workload, for the tile instance that the design file names
[power]
workload = "test=workload"

# memories of the top, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# port budgets inside the top: broadcast and reset from the feeder, results to the collector
[[timing.port]]
name = ["bc_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["tr_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# tester ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
