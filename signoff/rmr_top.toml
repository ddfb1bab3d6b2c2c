# Sign-off configuration of rmr_top
include = ["signoff/rmr_top.limits.toml", "signoff/rmr_top.layout.toml"]
design = "designs/rmr_top.json"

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

# word addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are word addressed, and the Top-level ports section of the Embroidery-RMR interface has bits [1:0] ignored"
