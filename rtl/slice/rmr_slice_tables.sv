// Table access port of the slice. A command is registered, then takes one
// cycle of its SRAM (or of the range table flops) while the datapath stage
// that uses the SRAM stalls, and ends two cycles later with tbl_done and, for
// a read, the data. The group head waits while the input buffer is full,
// because the buffer's header write needs the group head read in that cycle,
// and the input side holds back packet credits meanwhile so that it drains.
module rmr_slice_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // command port
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [8:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata,

  // stalls for the datapath
  input  logic         ib_full,
  output logic         gh_table_go,
  output logic         gh_table_wait,
  output logic         node_table_busy,
  output logic         override_table_busy,

  // group head
  input  logic         gh_dp_ce,
  input  logic [7:0]   gh_dp_addr,
  output logic         gh_ce,
  output logic         gh_we,
  output logic [7:0]   gh_addr,
  output logic [31:0]  gh_wdata,
  input  logic [31:0]  gh_rdata,

  // node banks
  input  logic         node_dp_ce0,
  input  logic         node_dp_ce1,
  input  logic [7:0]   node_dp_addr,
  output logic         node_ce0,
  output logic         node_ce1,
  output logic         node_we,
  output logic [7:0]   node_addr,
  output logic [63:0]  node_wdata,
  input  logic [63:0]  node_rdata0,
  input  logic [63:0]  node_rdata1,

  // override table
  input  logic         ovr_dp_ce,
  input  logic [7:0]   ovr_dp_addr,
  output logic         ovr_ce,
  output logic         ovr_we,
  output logic [7:0]   ovr_addr,
  output logic [63:0]  ovr_wdata,
  input  logic [63:0]  ovr_rdata,

  // range table
  output logic         range_write,
  output logic [3:0]   range_index,
  output logic [20:0]  range_wdata,
  input  logic [20:0]  range_rdata
);

  // command register
  logic        cmd_write;
  logic [1:0]  cmd_table;
  logic [8:0]  cmd_index;
  logic [63:0] cmd_wdata;
  logic        cmd_clk;
  logic        accept;

  assign accept = tbl_valid;

  rmr_clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= tbl_write;
    cmd_table <= tbl_table;
    cmd_index <= tbl_index;
    cmd_wdata <= tbl_wdata;
  end

  // access, one cycle per command
  logic want_gh;
  logic want_node;
  logic want_ovr;
  logic want_range;
  logic access;
  logic gh_go;

  always_ff @(posedge clk)
    if (rst) begin
      want_gh <= 1'b0;
      want_node <= 1'b0;
      want_ovr <= 1'b0;
      want_range <= 1'b0;
    end else begin
      want_gh <= accept ? tbl_table == 2'd0 : want_gh & ~gh_go;
      want_node <= accept & (tbl_table == 2'd1);
      want_ovr <= accept & (tbl_table == 2'd2);
      want_range <= accept & (tbl_table == 2'd3);
    end

  assign gh_go = want_gh & ~ib_full;
  assign access = gh_go | want_node | want_ovr | want_range;

  assign gh_table_go = gh_go;
  assign gh_table_wait = want_gh & ib_full;
  assign node_table_busy = want_node;
  assign override_table_busy = want_ovr;

  // SRAM ports, table command first
  assign gh_ce = gh_go | gh_dp_ce;
  assign gh_we = gh_go & cmd_write;
  assign gh_addr = gh_go ? cmd_index[7:0] : gh_dp_addr;
  assign gh_wdata = cmd_wdata[31:0];

  assign node_ce0 = want_node ? ~cmd_index[8] : node_dp_ce0;
  assign node_ce1 = want_node ? cmd_index[8] : node_dp_ce1;
  assign node_we = want_node & cmd_write;
  assign node_addr = want_node ? cmd_index[7:0] : node_dp_addr;
  assign node_wdata = cmd_wdata;

  assign ovr_ce = want_ovr | ovr_dp_ce;
  assign ovr_we = want_ovr & cmd_write;
  assign ovr_addr = want_ovr ? cmd_index[7:0] : ovr_dp_addr;
  assign ovr_wdata = cmd_wdata;

  assign range_write = want_range & cmd_write;
  assign range_index = cmd_index[3:0];
  assign range_wdata = cmd_wdata[20:0];

  // read data, taken in the cycle after the access
  logic        capture;
  logic [63:0] read_word;
  logic        rdata_clk;

  always_ff @(posedge clk)
    if (rst)
      capture <= 1'b0;
    else
      capture <= access;

  always_comb begin
    case (cmd_table)
      2'd0: read_word = {32'd0, gh_rdata};
      2'd1: read_word = cmd_index[8] ? node_rdata1 : node_rdata0;
      2'd2: read_word = ovr_rdata;
      default: read_word = {43'd0, range_rdata};
    endcase
  end

  // The read data register has no reset, and its gate takes the load
  // enable alone, so a reset never overwrites it.
  rmr_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (capture & ~cmd_write),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    tbl_rdata <= read_word;

  logic done;

  always_ff @(posedge clk)
    if (rst)
      done <= 1'b0;
    else
      done <= capture;

  assign tbl_done = done;

endmodule
