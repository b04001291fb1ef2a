# mildenhall-cps tile, tested where it stands in the top's bench
include = "signoff/cps_tile.limits.toml"
design = "designs/cps_tile.json"

# memories of the top, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
