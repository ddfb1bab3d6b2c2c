// Top of the Embroidery-RMR testbench
module rmr_tb;
  import rmr_bench_pkg::*;

  localparam real WATCHDOG_NS = 4.0e5;

  rmr_ports ports ();
  logic [19:0] scan_out;
  logic qm_ready;
  logic [3:0] rel_valid;
  logic [111:0] rel_handle;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [3:0] rep_valid;
  logic [3:0][303:0] rep_data;
  logic qm_valid = 1'b0;
  logic [63:0] qm_desc = '0;
  logic [239:0] qm_hdr = '0;
  logic [3:0] rep_credit = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  real clk_period;
  real clk_high;

  rmr_top dut (
    .clk         (ports.clk),
    .pclk        (ports.pclk),
    .rst_n       (ports.rst_n),
    .presetn     (ports.presetn),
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
    .rep0_data   (rep_data[0]),
    .rep0_credit (rep_credit[0]),
    .rep1_valid  (rep_valid[1]),
    .rep1_data   (rep_data[1]),
    .rep1_credit (rep_credit[1]),
    .rep2_valid  (rep_valid[2]),
    .rep2_data   (rep_data[2]),
    .rep2_credit (rep_credit[2]),
    .rep3_valid  (rep_valid[3]),
    .rep3_data   (rep_data[3]),
    .rep3_credit (rep_credit[3]),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // The bench reaches the DUT through copies. Inputs that the class sets just
  // after a rising edge are applied at the falling edge, and outputs are copied
  // 0.1 ns later, which equals their value at the next rising edge. Verilator
  // does not settle DUT logic on the class's virtual interface writes alone.
  always @(negedge ports.clk) begin
    qm_valid = ports.qm_valid;
    qm_desc = ports.qm_desc;
    qm_hdr = ports.qm_hdr;
    rep_credit = ports.rep_credit;
    #(0.1);
    ports.qm_ready = qm_ready;
    ports.rel_valid = rel_valid;
    ports.rel_handle = rel_handle;
    ports.rep_valid = rep_valid;
    ports.rep_data = rep_data;
  end

  always @(negedge ports.pclk) begin
    apb_psel = ports.apb_psel;
    apb_penable = ports.apb_penable;
    apb_pwrite = ports.apb_pwrite;
    apb_paddr = ports.apb_paddr;
    apb_pwdata = ports.apb_pwdata;
    #(0.1);
    ports.apb_prdata = apb_prdata;
    ports.apb_pready = apb_pready;
    ports.apb_pslverr = apb_pslverr;
    ports.apb_irq = apb_irq;
  end

  // clk from +period_ns, split into whole picoseconds
  initial begin
    ports.clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.8889;
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    #(0.3);
    forever begin
      #(clk_period - clk_high) ports.clk = 1'b1;
      #(clk_high) ports.clk = 1'b0;
    end
  end

  // pclk at 10.04 ns, so its phase against clk walks through every value
  initial begin
    ports.pclk = 1'b0;
    #(1.7);
    forever
      #(5.02) ports.pclk = ~ports.pclk;
  end

  initial begin
    rmr_bench bench;
    bench = new(ports);
    bench.run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog after %0.0f ns", WATCHDOG_NS);
    $error("watchdog");
    $finish;
  end

endmodule
