// Four-state reset check: control outputs known after reset and idle in it, also in mid-traffic
`timescale 1ns/1ps
module rmr_fourstate_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'bx;
  reg presetn = 1'bx;

  reg         qm_valid = 1'bx;
  reg [63:0]  qm_desc = 64'bx;
  reg [239:0] qm_hdr = 240'bx;
  wire        qm_ready;
  wire [3:0]  rel_valid;
  wire [111:0] rel_handle;

  reg         apb_psel = 1'bx;
  reg         apb_penable = 1'bx;
  reg         apb_pwrite = 1'bx;
  reg [11:0]  apb_paddr = 12'bx;
  reg [31:0]  apb_pwdata = 32'bx;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;

  wire         rep0_valid;
  wire         rep1_valid;
  wire         rep2_valid;
  wire         rep3_valid;
  wire [303:0] rep0_data;
  wire [303:0] rep1_data;
  wire [303:0] rep2_data;
  wire [303:0] rep3_data;
  reg  [3:0]   rep_credit = 4'bx;

  reg          scan_en = 1'b0;
  reg  [19:0]  scan_in = 20'b0;
  wire [19:0]  scan_out;

  integer failures = 0;
  integer checks = 0;
  integer replicas_seen = 0;
  integer in_reset = 0;

  always #0.4444 clk = !clk;
  always #5.0 pclk = !pclk;

  rmr_top dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
    .qm_valid(qm_valid), .qm_desc(qm_desc), .qm_hdr(qm_hdr), .qm_ready(qm_ready),
    .rel_valid(rel_valid), .rel_handle(rel_handle),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .rep0_valid(rep0_valid), .rep0_data(rep0_data), .rep0_credit(rep_credit[0]),
    .rep1_valid(rep1_valid), .rep1_data(rep1_data), .rep1_credit(rep_credit[1]),
    .rep2_valid(rep2_valid), .rep2_data(rep2_data), .rep2_credit(rep_credit[2]),
    .rep3_valid(rep3_valid), .rep3_data(rep3_data), .rep3_credit(rep_credit[3]),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  wire [3:0] rep_valid = {rep3_valid, rep2_valid, rep1_valid, rep0_valid};

  // control outputs of the slices
  wire [3:0] slice_credit = {dut.u_slice3.pkt_credit, dut.u_slice2.pkt_credit,
                             dut.u_slice1.pkt_credit, dut.u_slice0.pkt_credit};
  wire [3:0] slice_done = {dut.u_slice3.tbl_done, dut.u_slice2.tbl_done,
                           dut.u_slice1.tbl_done, dut.u_slice0.tbl_done};
  wire [3:0] slice_parity = {dut.u_slice3.err_parity, dut.u_slice2.err_parity,
                             dut.u_slice1.err_parity, dut.u_slice0.err_parity};
  wire [3:0] slice_walk = {dut.u_slice3.err_walk, dut.u_slice2.err_walk,
                           dut.u_slice1.err_walk, dut.u_slice0.err_walk};
  wire [3:0] slice_release = {dut.u_slice3.rel_valid, dut.u_slice2.rel_valid,
                              dut.u_slice1.rel_valid, dut.u_slice0.rel_valid};
  wire [19:0] slice_controls = {slice_credit, slice_done, slice_parity, slice_walk, slice_release};
  wire [28:0] clk_controls = {qm_ready, rel_valid, rep_valid, slice_controls};
  wire [2:0]  pclk_controls = {apb_pready, apb_pslverr, apb_irq};

  // Edge-exact checks, sampled at the falling edge, which shows what the next
  // rising edge takes. The internal reset rises at the third clk edge after
  // rst_n falls, or the fourth if the synchronizer resolves late: qm_ready and
  // the release lanes are low from the fourth cycle, the slice outputs and
  // replicas from the fifth, and every control output is known from then on.
  // The APB side's reset rises at the second pclk edge of presetn, or the
  // third, and the pclk outputs are known from the fourth.
  integer clk_low_edges = 0;
  integer pclk_low_edges = 0;
  reg clk_watch = 1'b0;
  reg pclk_watch = 1'b0;
  integer edge_failures = 0;

  // Resets fall between clock edges. An edge in the same time step as a fall
  // would be counted or not by the order of events.
  realtime clk_reset_fall = 0.0;
  realtime pclk_reset_fall = 0.0;

  always @(negedge rst_n) begin
    clk_reset_fall = $realtime;
  end

  always @(negedge presetn) begin
    pclk_reset_fall = $realtime;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0 && clk_reset_fall < $realtime) begin
      clk_low_edges = clk_low_edges + 1;
    end else begin
      clk_low_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && pclk_reset_fall < $realtime) begin
      pclk_low_edges = pclk_low_edges + 1;
    end else begin
      pclk_low_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (clk_low_edges >= 5) begin
      clk_watch = 1'b1;
    end
    if (clk_watch && ^clk_controls === 1'bx) begin
      edge_failures = edge_failures + 1;
      if (edge_failures < 10)
        $display("FAIL unknown control output at %0t: qm_ready=%b rel_valid=%b rep_valid=%b credit=%b done=%b parity=%b walk=%b release=%b",
                 $time, qm_ready, rel_valid, rep_valid, slice_credit, slice_done, slice_parity, slice_walk, slice_release);
    end
    if (clk_low_edges >= 4 && (qm_ready !== 1'b0 || rel_valid !== 4'b0)) begin
      edge_failures = edge_failures + 1;
      if (edge_failures < 10)
        $display("FAIL edge %0d of rst_n at %0t: qm_ready=%b rel_valid=%b", clk_low_edges, $time, qm_ready, rel_valid);
    end
    if (clk_low_edges >= 5 && (rep_valid !== 4'b0 || slice_controls !== 20'b0)) begin
      edge_failures = edge_failures + 1;
      if (edge_failures < 10)
        $display("FAIL edge %0d of rst_n at %0t: rep_valid=%b credit=%b done=%b parity=%b walk=%b release=%b",
                 clk_low_edges, $time, rep_valid, slice_credit, slice_done, slice_parity, slice_walk, slice_release);
    end
  end

  always @(negedge pclk) begin
    if (pclk_low_edges >= 4) begin
      pclk_watch = 1'b1;
    end
    if (pclk_watch && ^pclk_controls === 1'bx) begin
      edge_failures = edge_failures + 1;
      if (edge_failures < 10)
        $display("FAIL unknown APB output at %0t: pready=%b pslverr=%b irq=%b", $time, apb_pready, apb_pslverr, apb_irq);
    end
  end

  // Control outputs known after reset
  task check_known;
    input [8*24-1:0] where;
    begin
      checks = checks + 1;
      if (^{clk_controls, pclk_controls} === 1'bx) begin
        failures = failures + 1;
        $display("FAIL %0s at %0t: qm_ready=%b rel_valid=%b rep_valid=%b pready=%b pslverr=%b irq=%b",
                 where, $time, qm_ready, rel_valid, rep_valid, apb_pready, apb_pslverr, apb_irq);
      end
    end
  endtask

  // Nothing leaves or is taken while the clk domain is in reset
  always @(posedge clk) begin
    if (in_reset && (qm_ready !== 1'b0 || rel_valid !== 4'b0 || rep_valid !== 4'b0)) begin
      failures = failures + 1;
      $display("FAIL in reset at %0t: qm_ready=%b rel_valid=%b rep_valid=%b", $time, qm_ready, rel_valid, rep_valid);
    end
    if (rep_valid === 4'b0001) begin
      replicas_seen = replicas_seen + 1;
    end
  end

  // APB master
  task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        @(posedge pclk);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  task table_write;
    input [1:0] slice;
    input [2:0] table_id;
    input [8:0] index;
    input [63:0] data;
    begin
      apb_write(12'h010, {18'd0, slice, table_id, index});
      apb_write(12'h014, data[31:0]);
      apb_write(12'h018, data[63:32]);
      apb_write(12'h01C, 32'd1);
    end
  endtask

  function [63:0] with_parity;
    input [63:0] entry;
    begin
      with_parity = {^entry[62:0], entry[62:0]};
    end
  endfunction

  task send_packet;
    input [27:0] handle;
    begin
      @(posedge clk);
      qm_valid <= 1'b1;
      qm_desc <= {4'b0001, 8'd1, 6'd0, 16'd0, 1'b0, 1'b0, handle};
      qm_hdr <= {8{30'h2AAA_5555}};
      @(posedge clk);
      while (qm_ready !== 1'b1) begin
        @(posedge clk);
      end
      qm_valid <= 1'b0;
    end
  endtask

  // APB write that a presetn abandons
  reg command_outstanding = 1'b0;

  task apb_write_abandon;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && presetn === 1'b1) begin
        @(posedge pclk);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // The command rewrites group 1's head with its own value, because a
  // presetn that falls in its setup phase can still let it run.
  task command_in_flight;
    begin
      apb_write_abandon(12'h010, {18'd0, 2'd0, 3'd0, 9'd1});
      apb_write_abandon(12'h014, {1'b1, 21'd0, 1'b1, 9'd0});
      apb_write_abandon(12'h018, 32'd0);
      command_outstanding = 1'b1;
      apb_write_abandon(12'h01C, 32'd1);
      command_outstanding = 1'b0;
    end
  endtask

  // queue manager and pipe 0's parser, both reset with the block
  reg traffic_on = 1'b0;
  reg [27:0] next_handle = 28'h200;

  always @(posedge clk) begin
    if (traffic_on && rst_n === 1'b1) begin
      if (qm_valid !== 1'b1 || qm_ready === 1'b1) begin
        qm_valid <= 1'b1;
        qm_desc <= {4'b0001, 8'd1, 6'd0, 16'd0, 1'b0, 1'b0, next_handle};
        qm_hdr <= {8{next_handle[1:0], next_handle}};
        next_handle <= next_handle + 28'd1;
      end
    end else if (traffic_on) begin
      qm_valid <= 1'b0;
    end
    if (traffic_on) begin
      rep_credit <= {3'b0, rep0_valid === 1'b1 && rst_n === 1'b1};
    end
  end

  task restore_live;
    begin
      table_write(2'd0, 3'd4, 9'd0, 64'h0000_0000_0000_FFFF);
    end
  endtask

  integer index;
  integer round;
  integer replicas_before;

  initial begin
    // power-up with every input unknown, then resets at their minimum length
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;
    qm_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rep_credit = 4'b0;
    repeat (5) @(posedge clk);
    #0.1;
    in_reset = 1;
    #70;
    check_known("in power-up reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    in_reset = 0;
    repeat (20) @(posedge clk);
    check_known("after power-up reset");

    // one group in slice 0
    table_write(2'd0, 3'd4, 9'd0, 64'h0000_0000_0000_FFFF);
    for (index = 0; index < 16; index = index + 1) begin
      table_write(2'd0, 3'd3, index[8:0], 64'd0);
    end
    table_write(2'd0, 3'd0, 9'd1, {32'd0, 1'b1, 21'd0, 1'b1, 9'd0});
    table_write(2'd0, 3'd1, 9'd0, with_parity({22'd0, 1'b1, 9'd0, 16'h0003, 16'd5}));
    table_write(2'd0, 3'd2, 9'd0, 64'd0);
    table_write(2'd0, 3'd2, 9'd1, 64'd0);
    check_known("after table writes");

    // traffic, then rst_n in the middle of it
    fork
      begin
        for (index = 0; index < 6; index = index + 1) begin
          send_packet(28'h100 + index);
        end
      end
      begin
        repeat (30) @(posedge clk);
        rep_credit <= 4'b1111;
      end
    join
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    in_reset = 1;
    rep_credit <= 4'b0;
    repeat (45) @(posedge clk);
    check_known("in mid-traffic reset");
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    in_reset = 0;
    repeat (20) @(posedge clk);
    check_known("after mid-traffic reset");

    // presetn alone
    presetn = 1'b0;
    repeat (7) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    check_known("after presetn");

    // Each reset at its minimum length while packets stream and a group head
    // write is outstanding, met at a different point of the handshake in each
    // round. Both resets together in the last round.
    restore_live;
    traffic_on = 1'b1;
    for (round = 0; round < 6; round = round + 1) begin
      repeat (30) @(posedge clk);
      replicas_before = replicas_seen;
      fork
        command_in_flight;
        begin
          wait (command_outstanding === 1'b1);
          #(1.37 + 4.1 * round);
          if (replicas_seen == replicas_before || command_outstanding !== 1'b1) begin
            failures = failures + 1;
            $display("FAIL round %0d: no replica or no command in flight at the reset", round);
          end
          if (round == 3 || round == 5) begin
            presetn = 1'b0;
          end
          if (round != 3) begin
            rst_n = 1'b0;
          end
          #41;
          rst_n = 1'b1;
          if (round == 3 || round == 5) begin
            #30;
          end
          presetn = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      check_known("after a reset in mid-traffic");
      restore_live;
    end
    repeat (40) @(posedge clk);
    traffic_on = 1'b0;
    qm_valid = 1'b0;
    repeat (40) @(posedge clk);
    check_known("after the mid-traffic rounds");
    failures = failures + edge_failures;

    if (replicas_seen == 0) begin
      failures = failures + 1;
      $display("FAIL no replica left before the mid-traffic reset");
    end
    $display("fourstate: %0d replicas, %0d checks, %0d edge failures", replicas_seen, checks, edge_failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
