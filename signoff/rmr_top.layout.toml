# Layout part of the top's sign-off configuration

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# the hardened slice; the SRAMs inside it are named in rmr_top.toml
# -D slice_views=DIR and -D top_results=DIR name other copies of the slice's
# views and of the top's results, for a run kept apart from the flow's own.
[vars]
slice_views = "build/flow/rmr_slice/views"
top_results = "build/flow/rmr_top/results/asap7/rmr_top/base"

[[macro]]
name = "rmr_slice"
lef = "$slice_views/rmr_slice.lef"
gds = "$slice_views/rmr_slice.gds"
lib = { slow = "$slice_views/rmr_slice_slow.lib", typical = "$slice_views/rmr_slice_typical.lib", fast = "$slice_views/rmr_slice_fast.lib" }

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
# budget, and the slice's own 300 ps keeps them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# The RTL declares the scan ports. Bits 15:0 pass to the slices, whose own
# layout holds those chains. The top's RTL leaves scan_in[19:16] unread and
# ties scan_out[19:16] low, and its layout swaps every flop outside the
# synchronizers for a scan flop and stitches four chains after global
# placement (flow/rmr_top/scan.tcl).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's chains 16 to 18 (clk) and 19 (pclk) are stitched after global placement; the slices' chains 0 to 15 are inserted in the slice's layout"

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
# The chip's bumps, one feed point each, on the M9 straps of their rail. Each
# rail's bumps stand on a 50 um grid, and the VSS grid is offset from the
# VDD grid by about half a pitch in x and y.
sources.VDD = [
  ["M9", 5.08, 30.08], ["M9", 55.08, 30.08], ["M9", 105.08, 30.08], ["M9", 155.08, 30.08], ["M9", 205.08, 30.08], ["M9", 255.08, 30.08], ["M9", 305.08, 30.08], ["M9", 355.08, 30.08],
  ["M9", 5.08, 80.08], ["M9", 55.08, 80.08], ["M9", 105.08, 80.08], ["M9", 155.08, 80.08], ["M9", 205.08, 80.08], ["M9", 255.08, 80.08], ["M9", 305.08, 80.08], ["M9", 355.08, 80.08],
  ["M9", 5.08, 130.08], ["M9", 55.08, 130.08], ["M9", 105.08, 130.08], ["M9", 155.08, 130.08], ["M9", 205.08, 130.08], ["M9", 255.08, 130.08], ["M9", 305.08, 130.08], ["M9", 355.08, 130.08],
  ["M9", 5.08, 180.08], ["M9", 55.08, 180.08], ["M9", 105.08, 180.08], ["M9", 155.08, 180.08], ["M9", 205.08, 180.08], ["M9", 255.08, 180.08], ["M9", 305.08, 180.08], ["M9", 355.08, 180.08],
  ["M9", 5.08, 230.08], ["M9", 55.08, 230.08], ["M9", 105.08, 230.08], ["M9", 155.08, 230.08], ["M9", 205.08, 230.08], ["M9", 255.08, 230.08], ["M9", 305.08, 230.08], ["M9", 355.08, 230.08],
]
sources.VSS = [
  ["M9", 28.08, 3.08], ["M9", 78.08, 3.08], ["M9", 128.08, 3.08], ["M9", 178.08, 3.08], ["M9", 228.08, 3.08], ["M9", 278.08, 3.08], ["M9", 328.08, 3.08],
  ["M9", 28.08, 53.08], ["M9", 78.08, 53.08], ["M9", 128.08, 53.08], ["M9", 178.08, 53.08], ["M9", 228.08, 53.08], ["M9", 278.08, 53.08], ["M9", 328.08, 53.08],
  ["M9", 28.08, 103.08], ["M9", 78.08, 103.08], ["M9", 128.08, 103.08], ["M9", 178.08, 103.08], ["M9", 228.08, 103.08], ["M9", 278.08, 103.08], ["M9", 328.08, 103.08],
  ["M9", 28.08, 153.08], ["M9", 78.08, 153.08], ["M9", 128.08, 153.08], ["M9", 178.08, 153.08], ["M9", 228.08, 153.08], ["M9", 278.08, 153.08], ["M9", 328.08, 153.08],
  ["M9", 28.08, 203.08], ["M9", 78.08, 203.08], ["M9", 128.08, 203.08], ["M9", 178.08, 203.08], ["M9", 228.08, 203.08], ["M9", 278.08, 203.08], ["M9", 328.08, 203.08],
]
