# mildenhall-cps top level
include = "signoff/cps_top.limits.toml"
design = "designs/cps_top.json"

# primitive buffer
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# sample tables
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
