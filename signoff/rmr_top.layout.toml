# Layout part of the top's sign-off configuration

[files]
synth = "build/flow/rmr_top/results/asap7/rmr_top/base/1_2_yosys.v"
odb = "build/flow/rmr_top/results/asap7/rmr_top/base/6_final.odb"
gds = "build/flow/rmr_top/results/asap7/rmr_top/base/6_final.gds"

# the hardened slice; the SRAMs inside it are named in rmr_top.toml
[[macro]]
name = "rmr_slice"
lef = "build/flow/rmr_slice/views/rmr_slice.lef"
gds = "build/flow/rmr_slice/results/asap7/rmr_slice/base/6_final.gds"
lib = { slow = "build/flow/rmr_slice/views/rmr_slice_slow.lib", typical = "build/flow/rmr_slice/views/rmr_slice_typical.lib", fast = "build/flow/rmr_slice/views/rmr_slice_fast.lib" }

# one SDC, with the mode as a variable
[[mode]]
name = "func"
sdc = ["constraints/rmr_top.sdc"]
vars = { RMR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmr_top.sdc"]
vars = { RMR_MODE = "shift" }

# Scan ports in the functional mode: the specification gives them no
# budget, and half a clk period keeps them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# The RTL declares the scan ports with the outputs tied low. The flow swaps
# every flop outside the synchronizers for a scan flop and stitches later.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each into its own reset synchronizer"

# table handshake and status, pclk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["command_request"]
reason = "four-phase request of a table command, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["command_ack", "rst_q", "parity_nonzero", "walk_nonzero", "fence_done"]
reason = "acknowledge of a table command and the status levels, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["command_write", "command_address", "command_wdata"]
reason = "held from the request's rise until the acknowledge is seen, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held from the acknowledge until the request falls, read after the synchronized acknowledge"

[power]
mode = "func"
