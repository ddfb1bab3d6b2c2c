// Reset terms of the synchronous logic move only at their own clock's edges
`timescale 1ns/1ps
module rmr_reset_edge_tb;

  // clk at 889 ps, first rise at 645 ps; pclk at 10 ns, first rise at 3.3 ns
  localparam longint CLK_PS = 889;
  localparam longint CLK_FIRST_PS = 645;
  localparam longint PCLK_PS = 10000;
  localparam longint PCLK_FIRST_PS = 3300;

  localparam real RST_N_LOW = 40.5;
  localparam real PRESETN_LOW = 70.5;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TBL_ADDR = 12'h010;
  localparam logic [11:0] REG_TBL_WDATA0 = 12'h014;
  localparam logic [11:0] REG_TBL_WDATA1 = 12'h018;
  localparam logic [11:0] REG_TBL_CMD = 12'h01C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic qm_valid = 1'b0;
  logic [63:0] qm_desc = '0;
  logic [239:0] qm_hdr = '0;
  logic qm_ready;
  logic [3:0] rel_valid;
  logic [111:0] rel_handle;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic [3:0] rep_valid;
  logic [303:0] rep0_data;
  logic [303:0] rep1_data;
  logic [303:0] rep2_data;
  logic [303:0] rep3_data;
  logic [19:0] scan_out;

  rmr_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .qm_valid    (qm_valid),
    .qm_desc     (qm_desc),
    .qm_hdr      (qm_hdr),
    .qm_ready    (qm_ready),
    .rel_valid   (rel_valid),
    .rel_handle  (rel_handle),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .rep0_valid  (rep_valid[0]),
    .rep0_data   (rep0_data),
    .rep0_credit (1'b0),
    .rep1_valid  (rep_valid[1]),
    .rep1_data   (rep1_data),
    .rep1_credit (1'b0),
    .rep2_valid  (rep_valid[2]),
    .rep2_data   (rep2_data),
    .rep2_credit (1'b0),
    .rep3_valid  (rep_valid[3]),
    .rep3_data   (rep3_data),
    .rep3_credit (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // Clocks
  always begin
    #(0.645);
    forever begin
      clk = 1'b1;
      #(0.444);
      clk = 1'b0;
      #(0.445);
    end
  end

  // Snapshots just before each pclk rise, for the holding register check
  logic request_before;
  logic [78:0] hold_before;
  logic [78:0] software_before;
  logic pclk_checked = 1'b0;

  always begin
    #(3.3);
    forever begin
      request_before = dut.u_regfile.command_request;
      hold_before = {dut.u_regfile.command_write, dut.u_regfile.command_address,
                     dut.u_regfile.command_wdata};
      software_before = {apb_pwdata[0], dut.u_regfile.table_address, dut.u_regfile.write_data};
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      pclk_checked = 1'b1;
      #(5.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit on_edge(longint first, longint period);
    longint t;
    t = now_ps();
    return t >= first && (t - first) % period == 0;
  endfunction

  function automatic real next_edge(longint first, longint period);
    longint t;
    t = now_ps();
    if (t < first)
      return real'(first) / 1000.0;
    return real'(first + ((t - first) / period + 1) * period) / 1000.0;
  endfunction

  // Checks
  string check_name [5];
  int check_events [5];
  int check_failures [5];
  string phase = "power-up";

  initial begin
    check_name[0] = "rst_next moves only at clk edges";
    check_name[1] = "rst_q moves only at clk edges";
    check_name[2] = "u_regfile.preset moves only at pclk edges";
    check_name[3] = "qm_ready and rel_valid low while rst_q is high";
    check_name[4] = "holding registers load only as the request rises, with TBL_ADDR and TBL_WDATA";
    for (int i = 0; i < 5; i++) begin
      check_events[i] = 0;
      check_failures[i] = 0;
    end
  end

  task automatic fail(int check, string text);
    check_failures[check]++;
    if (check_failures[check] <= 8)
      $display("FAIL %0s at %0.3f ns (%0s): %0s", check_name[check], $realtime, phase, text);
  endtask

  always @(dut.rst_next) begin
    check_events[0]++;
    if (!on_edge(CLK_FIRST_PS, CLK_PS))
      fail(0, $sformatf("rst_next is %b, rst_n is %b", dut.rst_next, rst_n));
  end

  always @(dut.rst_q) begin
    check_events[1]++;
    if (!on_edge(CLK_FIRST_PS, CLK_PS))
      fail(1, $sformatf("rst_q is %b, rst_n is %b", dut.rst_q, rst_n));
  end

  always @(dut.u_regfile.preset) begin
    check_events[2]++;
    if (!on_edge(PCLK_FIRST_PS, PCLK_PS))
      fail(2, $sformatf("preset is %b, presetn is %b", dut.u_regfile.preset, presetn));
  end

  always @(negedge clk) begin
    if (dut.rst_q === 1'b1) begin
      check_events[3]++;
      if (qm_ready !== 1'b0 || rel_valid !== 4'b0)
        fail(3, $sformatf("qm_ready is %b, rel_valid is %b", qm_ready, rel_valid));
    end
  end

  logic [78:0] hold_now;

  always @(negedge pclk) begin
    hold_now = {dut.u_regfile.command_write, dut.u_regfile.command_address,
                dut.u_regfile.command_wdata};
    if (pclk_checked && request_before === 1'b0 && dut.u_regfile.command_request === 1'b1) begin
      check_events[4]++;
      if (hold_now !== software_before)
        fail(4, $sformatf("the request rose with %h held, software gave %h", hold_now,
                          software_before));
    end else if (pclk_checked && hold_now !== hold_before) begin
      fail(4, $sformatf("the holding registers changed to %h with the request at %b",
                        hold_now, dut.u_regfile.command_request));
    end
  end

  // Reset drivers
  int seed = 1;
  int presetn_falls = 0;
  int rst_n_falls = 0;

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom % 100000) / 100000.0;
  endfunction

  // a few ps either side of an edge, on it, or anywhere within the width
  function automatic real random_offset(real width);
    case ($urandom % 8)
      0: return -0.003;
      1: return -0.001;
      2: return 0.0;
      3: return 0.001;
      4: return 0.003;
      default: return random_real(-width, width);
    endcase
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic drop_rst_n(real length);
    wait_until(next_edge(CLK_FIRST_PS, CLK_PS) + 0.889 + random_offset(0.444));
    rst_n = 1'b0;
    rst_n_falls++;
    #(length);
    wait_until(next_edge(CLK_FIRST_PS, CLK_PS) + 0.889 + random_offset(0.444));
    rst_n = 1'b1;
  endtask

  task automatic drop_presetn(real length);
    presetn = 1'b0;
    presetn_falls++;
    #(length);
    wait_until(next_edge(PCLK_FIRST_PS, PCLK_PS) + 10.0 + random_offset(5.0));
    presetn = 1'b1;
  endtask

  // APB master, driving 1 ns after each pclk rise
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] rdata, output logic error,
                            output logic abandoned);
    int waited;
    logic ended;
    @(posedge pclk);
    #(1.0);
    abandoned = 1'b0;
    rdata = '0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    waited = 0;
    ended = 1'b0;
    while (!ended) begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        ended = 1'b1;
      end else if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        ended = 1'b1;
      end
      waited++;
      if (waited > 200) begin
        $display("FAIL APB access to %h had no pready in 200 pclk cycles", address);
        $finish;
      end
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    apb_access(1'b1, address, data, rdata, error, abandoned);
  endtask

  task automatic wait_clk_domain();
    logic [31:0] status;
    logic error;
    logic abandoned;
    do
      apb_access(1'b0, REG_STATUS, 32'h0, status, error, abandoned);
    while (status[0] !== 1'b0);
  endtask

  task automatic table_write(int slice, int table_number, int index, logic [63:0] data);
    apb_write(REG_TBL_ADDR, {18'h0, 2'(slice), 3'(table_number), 9'(index)});
    apb_write(REG_TBL_WDATA0, data[31:0]);
    apb_write(REG_TBL_WDATA1, data[63:32]);
    apb_write(REG_TBL_CMD, 32'h1);
  endtask

  // TBL_CMD write of a random node entry, with presetn falling at the given
  // offset from its access edge, the second pclk rise after the setup is driven
  task automatic command_against_presetn(real offset);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    real access_edge;
    apb_write(REG_TBL_ADDR, {18'h0, 2'($urandom), 3'd1, 9'($urandom)});
    apb_write(REG_TBL_WDATA0, $urandom);
    apb_write(REG_TBL_WDATA1, $urandom);
    access_edge = next_edge(PCLK_FIRST_PS, PCLK_PS) + 20.0;
    fork
      apb_access(1'b1, REG_TBL_CMD, 32'h1, rdata, error, abandoned);
      begin
        wait_until(access_edge + offset);
        drop_presetn(PRESETN_LOW + random_real(0.0, 5.0));
      end
    join
    repeat (3) @(posedge pclk);
  endtask

  // TBL_CMD write outstanding while rst_n falls
  task automatic command_against_rst_n();
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    apb_write(REG_TBL_ADDR, {18'h0, 2'($urandom), 3'd1, 9'($urandom)});
    fork
      apb_access(1'b1, REG_TBL_CMD, 32'h1, rdata, error, abandoned);
      begin
        #(random_real(8.0, 40.0));
        drop_rst_n(RST_N_LOW + random_real(0.0, 3.0));
      end
    join
    wait_clk_domain();
  endtask

  // Queue manager: packets of group 1, whose head is empty, so each is
  // released at once
  logic traffic = 1'b0;
  logic [27:0] handle = 28'h1;

  always @(posedge clk) begin
    #(0.1);
    if (traffic && (!qm_valid || qm_ready)) begin
      qm_valid = 1'b1;
      qm_desc = {4'hF, 8'd1, 6'd0, 16'd0, 1'b0, 1'b0, handle};
      handle = handle + 28'd1;
    end else if (!traffic && qm_ready) begin
      qm_valid = 1'b0;
    end
  end

  int rounds = 40;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    // power-up, both resets falling between edges
    #(2.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESETN_LOW + 5.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_clk_domain();
    for (int s = 0; s < 4; s++)
      table_write(s, 0, 1, 64'h0);

    for (int round = 0; round < rounds; round++) begin
      traffic = 1'b1;
      case (round % 4)
        0: begin
          phase = $sformatf("round %0d, presetn at a TBL_CMD access edge", round);
          command_against_presetn(random_offset(10.0));
        end
        1: begin
          phase = $sformatf("round %0d, rst_n in traffic", round);
          #(random_real(5.0, 30.0));
          drop_rst_n(RST_N_LOW + random_real(0.0, 5.0));
          wait_clk_domain();
        end
        2: begin
          phase = $sformatf("round %0d, rst_n with a TBL_CMD outstanding", round);
          command_against_rst_n();
        end
        default: begin
          phase = $sformatf("round %0d, both resets", round);
          fork
            drop_rst_n(RST_N_LOW + random_real(0.0, 20.0));
            begin
              #(random_real(0.0, 20.0));
              wait_until(next_edge(PCLK_FIRST_PS, PCLK_PS) + 10.0 + random_offset(5.0));
              drop_presetn(PRESETN_LOW + random_real(0.0, 5.0));
            end
          join
          repeat (3) @(posedge pclk);
          wait_clk_domain();
        end
      endcase
    end
    traffic = 1'b0;
    repeat (20) @(posedge clk);

    report();
  end

  int passed;
  int failed;

  task automatic report();
    passed = 0;
    failed = 0;
    $display("%0d rounds: rst_n fell %0d times, presetn %0d times", rounds, rst_n_falls,
             presetn_falls);
    for (int i = 0; i < 5; i++) begin
      $display("%0s: %0d events, %0d failures", check_name[i], check_events[i],
               check_failures[i]);
      if (check_failures[i] == 0 && check_events[i] > 0)
        passed++;
      else
        failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #(100000.0);
    $display("FAIL watchdog at %0.0f ns", $realtime);
    $display("0 passed, 5 failed");
    $finish;
  end

endmodule
