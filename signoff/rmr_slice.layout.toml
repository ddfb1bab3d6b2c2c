# Layout part of the slice's sign-off configuration

[files]
synth = "$slice_results/1_2_yosys.v"
odb = "$slice_results/6_final.odb"
gds = "$slice_results/6_final.gds"

# -D slice_results=DIR names another copy of the slice's results, for a run
# kept apart from the flow's own.
[vars]
slice_results = "build/flow/rmr_slice/results/asap7/rmr_slice/base"

# one SDC, with the mode as a variable
[[mode]]
name = "func"
sdc = ["constraints/rmr_slice.sdc"]
vars = { RMR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmr_slice.sdc"]
vars = { RMR_MODE = "shift" }

# Slice port budgets, derived from the top's wires (doc/flow.rst, Constraints
# and modes). Spine inputs registered at the pins take 600 ps, rst and the
# spine outputs 300 ps, the replica link 400 ps, and every port 4 ns in
# shift. Spine inputs arrive at least 40 ps after the slices' mean register
# clock in every mode.

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "live_mask*"
modes = ["func"]
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.04, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tbl_*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "live_mask*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the clock in the functional mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The RTL declares the scan ports with the outputs tied low. The flow swaps
# every flop for a scan flop before placement and stitches the chains later.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout"

[power]
mode = "func"
