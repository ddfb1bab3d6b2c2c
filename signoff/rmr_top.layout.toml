# Layout part of the top's sign-off configuration

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# the hardened slice; the SRAMs inside it are named in rmr_top.toml
# -D slice_views=DIR, -D top_results=DIR and -D slice_signoff=DIR name other
# copies of the slice's views, of the top's results and of the slice's own
# sign-off run (whose verdict, GDS and RTL levels, drc and lvs read), for a
# run kept apart from the flow's own.
[vars]
slice_views = "build/flow/rmr_slice/views"
top_results = "build/flow/rmr_top/results/asap7/rmr_top/eco"
slice_signoff = "build/signoff/rmr_slice"

[[macro]]
name = "rmr_slice"
lef = "$slice_views/rmr_slice.lef"
gds = "$slice_views/rmr_slice.gds"
lib = { slow = "$slice_views/rmr_slice_slow.lib", typical = "$slice_views/rmr_slice_typical.lib", fast = "$slice_views/rmr_slice_fast.lib" }
report = "$slice_signoff/report.json"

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
# Shift is not searched for crossings, and its case analysis holds both
# resets inactive, so that mode needs no entry.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1"]
reason = "asynchronous reset from outside, two stages on clk, so that the synchronous logic sees it assert and release only at clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage1"]
reason = "asynchronous reset from outside, two stages on pclk, so that the synchronous logic sees it assert and release only at pclk edges"

# table handshake, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.command_request"]
to = ["u_table_ctrl.u_request_sync.stage1"]
reason = "four-phase request level of a table command, two stages on clk"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.command_write", "u_regfile.command_address", "u_regfile.command_wdata"]
to = ["u_table_ctrl.tbl_write", "u_table_ctrl.tbl_index", "u_table_ctrl.tbl_wdata", "u_table_ctrl.table_select", "u_table_ctrl.slice_select", "u_table_ctrl.range_error", "u_table_ctrl.control_table", "u_table_ctrl.live_mask_write", "u_table_ctrl.errors_write", "u_table_ctrl.fence_write"]
reason = "command holding registers without reset, loaded at the pclk edge where the request rises, by the same enable and with the reset synchronous to pclk, held from then until the acknowledge is seen, and taken on clk through a clock gate enabled by the synchronized request"

# table handshake and status, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl.command_ack"]
to = ["u_regfile.u_ack_sync.stage1"]
reason = "four-phase acknowledge level of a table command, two stages on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_table_ctrl.response_data", "u_table_ctrl.response_error"]
to = ["u_regfile.read_data", "u_regfile.done_error"]
reason = "response holding register without reset, loaded before the acknowledge rises and held until the request falls, and taken on pclk only with the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_q"]
to = ["u_regfile.u_reset_sync.stage1"]
reason = "level of the clk domain's registered reset, two stages on pclk, read as STATUS[0] and to end a table command with PSLVERR"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl.parity_nonzero", "u_table_ctrl.walk_nonzero", "u_table_ctrl.fence_done"]
to = ["u_regfile.u_parity_sync.stage1", "u_regfile.u_walk_sync.stage1", "u_regfile.u_fence_sync.stage1"]
reason = "status levels behind IRQ_STATUS, each through its own two stages on pclk"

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
