# Sign-off configuration of rmr_slice
include = ["signoff/rmr_slice.limits.toml", "signoff/rmr_slice.layout.toml"]
design = "designs/rmr_slice.json"

# SRAM macros, simulated with the behavioural models beside the testbench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
