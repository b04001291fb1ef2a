# mildenhall-cps top level
include = ["signoff/cps_top.limits.toml", "signoff/cps_top.sources.toml"]
design = "designs/cps_top.json"

# The top holds some 60,000 cells beside eight tiles, and its tools run several times as long as at a block.
patience = 4

# the tile's build and its hand-off views, one timing view a corner
[vars]
top = "build/cps_top"
tile = "build/cps_tile"
views = "build/cps_tile/views"

# The grid's feed points, written by the power grid stage
[[rebuilt]]
committed = "signoff/cps_top.sources.toml"
built = "$top/power_sources.toml"

[files]
synth = "$top/synth.v"
def = "$top/eco.def"
gds = "$top/cps_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cps_top.shift.sdc"]

# hardened tile, from its routed hand-off views
[[macro]]
name = "cps_tile"
lef = "$views/cps_tile.lef"
gds = "$tile/cps_tile.gds"
lib = { slow = "$views/cps_tile.slow.lib", typical = "$views/cps_tile.typical.lib", fast = "$views/cps_tile.fast.lib" }

# primitive buffer
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# sample tables
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan flops, their chains and the scan outputs are added in the layout. Chains 0 to 7 enter each tile's first chain
# from the top's last flop of the chain instead of the port, and a tile reads scan_in only while scan_en is high.
[[inserted]]
hold = { scan_en = 0, "cps_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched into chains after global placement"

# test mode, which only opens the tiles' clock gates
[[inserted]]
hold = { test_mode = 0 }
reason = "scan and test mode are exercised by the scan-shift simulation"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at any time and releases through the clk domain's reset synchronizer u_reset.u_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts at any time and releases through the pclk domain's reset synchronizer u_preset.u_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets high while the chains shift"

# request and acknowledge of the four-phase handshake between the APB target and the command unit
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_target.xfer_req"]
to = ["u_command.u_req_sync.stage1"]
reason = "APB request level into clk; held high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.xfer_ack"]
to = ["u_apb_target.u_ack_sync.stage1"]
reason = "acknowledge level into pclk; held until the request falls"

# compute-domain status seen from APB
[[crossing]]
scheme = "synchroniser"
from = ["u_command.crossing_ready"]
to = ["u_apb_target.u_ready_sync.stage1"]
reason = "level that the clk domain is out of reset and has taken the bank select"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.bank_request"]
to = ["u_apb_target.u_request_sync.stage1"]
reason = "level asking for the bank select after a clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.crossing_bank"]
to = ["u_apb_target.u_bank_sync.stage1"]
reason = "the bank in use by the clk domain, a level that changes only at a bank switch"

# held data of the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb_target.xfer_table", "u_apb_target.xfer_write", "u_apb_target.bank_master", "u_apb_target.xfer_row",
        "u_apb_target.xfer_part", "u_apb_target.table_data"]
to = ["u_command.command_*"]
reason = "held from before the request rises until the acknowledge returns; taken one cycle after u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_sample_tables.table_read_data"]
to = ["u_apb_target.table_data"]
reason = "held from the table read until the next command; taken when u_ack_sync shows the acknowledge"

# APB registers are 32-bit words, so the byte address's two low bits select nothing.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores apb_paddr[1:0]: every register is a 32-bit word"

# The result format ends at bit 429, and the port keeps the interface's 448 bits.
[[allow]]
what = "constant_output"
names = ["res_data[430]", "res_data[431]", "res_data[432]", "res_data[433]", "res_data[434]", "res_data[435]", "res_data[436]", "res_data[437]", "res_data[438]", "res_data[439]", "res_data[440]", "res_data[441]", "res_data[442]", "res_data[443]", "res_data[444]", "res_data[445]", "res_data[446]", "res_data[447]"]
reason = "bits 447 to 430 of the result are zero by the specification's result format"
