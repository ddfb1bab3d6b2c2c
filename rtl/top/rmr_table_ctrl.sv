// Main clock side of the table handshake and the control table (live mask,
// error counters, drain fence). A request is taken when its synchronized
// level rises, checked, and then sent to the addressed slice or served here.
// The result goes into a holding register without reset before the
// acknowledge rises, and after a reset we wait to see the request low once.
module rmr_table_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // handshake with the APB side
  input  logic         command_request,
  input  logic         command_write,
  input  logic [13:0]  command_address,
  input  logic [63:0]  command_wdata,
  output logic         command_ack,
  output logic [63:0]  response_data,
  output logic         response_error,

  // table access port of the slices
  output logic [3:0]   tbl_valid,
  output logic         tbl_write,
  output logic [1:0]   tbl_table,
  output logic [8:0]   tbl_index,
  output logic [63:0]  tbl_wdata,
  input  logic [3:0]   slice_tbl_done,
  input  logic [255:0] slice_tbl_rdata,

  output logic [63:0]  live_mask,

  input  logic [3:0]   slice_err_parity,
  input  logic [3:0]   slice_err_walk,

  // drain fence accounting
  input  logic [3:0]   dispatch_valid,
  input  logic [3:0]   release_valid,
  input  logic [3:0]   release_epoch,
  output logic         current_epoch,

  // status levels for the APB side
  output logic         parity_nonzero,
  output logic         walk_nonzero,
  output logic         fence_done
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic        start;

  logic        command_clock;
  logic [2:0]  table_select;
  logic [1:0]  slice_select;

  logic        index_in_range;
  logic        range_error;
  logic        control_table;
  logic        live_mask_write;
  logic [15:0] live_word [4];
  logic        errors_write;
  logic        fence_write;
  logic        command_error;
  logic [63:0] control_rdata;

  logic [3:0]  done_q;
  logic [63:0] rdata_q [4];
  logic [63:0] slice_rdata;
  logic        slice_done;

  logic        hold_load;
  logic        hold_clock;
  logic [63:0] hold_data;
  logic        hold_error;

  logic [3:0]  parity_q;
  logic [3:0]  walk_q;
  logic [15:0] parity_count [4];
  logic [15:0] walk_count [4];
  logic        errors_clear;

  logic        fence_active;
  logic        fence_epoch;
  logic [4:0]  outstanding [4][2];
  logic        fence_drained;

  // Request
  rmr_sync u_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (request_sync)
  );

  assign start = state == IDLE && armed && request_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Command registers
  // The APB side holds the command stable while the request is high, so these
  // registers take it on the synchronized request alone.
  rmr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  // The checks are decoded on the way in, to keep the cycle that acts on
  // them short.
  always_comb begin
    case (command_address[11:9])
      3'd0: index_in_range = !command_address[8];
      3'd1: index_in_range = 1'b1;
      3'd2: index_in_range = !command_address[8];
      3'd3: index_in_range = command_address[8:4] == 5'd0;
      3'd4: index_in_range = command_address[8:0] < 9'd3;
      default: index_in_range = 1'b0;
    endcase
  end

  always_ff @(posedge command_clock) begin
    tbl_write <= command_write;
    tbl_index <= command_address[8:0];
    table_select <= command_address[11:9];
    slice_select <= command_address[13:12];
    tbl_wdata <= command_wdata;
    range_error <= !index_in_range;
    control_table <= command_address[11:9] == 3'd4;
    live_mask_write <= command_address[11:9] == 3'd4 && command_address[1:0] == 2'd0 && command_write;
    errors_write <= command_address[11:9] == 3'd4 && command_address[1:0] == 2'd1 && command_write;
    fence_write <= command_address[11:9] == 3'd4 && command_address[1:0] == 2'd2 && command_write;
  end

  assign tbl_table = table_select[1:0];
  assign command_error = range_error || (fence_write && fence_active);

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      command_ack <= 1'b0;
      tbl_valid <= 4'd0;
    end else begin
      tbl_valid <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (command_error || control_table) begin
            state <= ACKNOWLEDGE;
            command_ack <= 1'b1;
          end else begin
            state <= WAIT;
            tbl_valid[slice_select] <= 1'b1;
          end
        end
        WAIT: begin
          if (slice_done) begin
            state <= ACKNOWLEDGE;
            command_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            command_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Slice responses
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 4'd0;
    end else begin
      done_q <= slice_tbl_done;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_rdata
    localparam int LSB = 64 * slice;

    logic        load;
    logic        clock;
    logic [63:0] rdata;

    assign load = state == WAIT && slice_select == slice;

    rmr_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (clock)
    );

    always_ff @(posedge clock) begin
      rdata <= slice_tbl_rdata[LSB+:64];
    end

    assign rdata_q[slice] = rdata;
  end

  assign slice_done = done_q[slice_select];

  // Unused bits of the group head and range tables read as 0.
  always_comb begin
    case (table_select)
      3'd0: slice_rdata = {32'd0, rdata_q[slice_select][31:0]};
      3'd3: slice_rdata = {43'd0, rdata_q[slice_select][20:0]};
      default: slice_rdata = rdata_q[slice_select];
    endcase
  end

  // Control table reads
  always_comb begin
    case (tbl_index[1:0])
      2'd0: control_rdata = {48'd0, live_word[slice_select]};
      2'd1: control_rdata = {32'd0, walk_count[slice_select], parity_count[slice_select]};
      default: control_rdata = {62'd0, fence_done, fence_active};
    endcase
  end

  // Holding register
  // No reset here and none in the gate's enable: a main-clock reset while the
  // APB side samples this register must not change it.
  assign hold_load = (state == CHECK && (command_error || control_table)) || (state == WAIT && slice_done);

  rmr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_error <= state == CHECK && command_error;
    hold_data <= state == CHECK ? control_rdata : slice_rdata;
  end

  assign response_data = hold_data;
  assign response_error = hold_error;

  // Live mask
  // One word per slice, selected by comparison. Written as the part select
  // 16*slice_select+:16, the netlist that Yosys read from it kept only slice
  // 0's writes, and the testbench failed on it.
  for (genvar slice = 0; slice < 4; slice++) begin : g_live
    always_ff @(posedge clk) begin
      if (rst) begin
        live_word[slice] <= 16'd0;
      end else if (state == CHECK && live_mask_write && !range_error && slice_select == 2'(slice)) begin
        live_word[slice] <= tbl_wdata[15:0];
      end
    end
  end

  assign live_mask = {live_word[3], live_word[2], live_word[1], live_word[0]};

  // Error counters
  assign errors_clear = state == CHECK && errors_write && !range_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_q <= 4'd0;
      walk_q <= 4'd0;
    end else begin
      parity_q <= slice_err_parity;
      walk_q <= slice_err_walk;
    end
  end

  // A clear wins over an error counted in the same cycle.
  for (genvar slice = 0; slice < 4; slice++) begin : g_errors
    always_ff @(posedge clk) begin
      if (rst) begin
        parity_count[slice] <= 16'd0;
        walk_count[slice] <= 16'd0;
      end else if (errors_clear && slice_select == slice) begin
        parity_count[slice] <= 16'd0;
        walk_count[slice] <= 16'd0;
      end else begin
        if (parity_q[slice] && parity_count[slice] != 16'hFFFF) begin
          parity_count[slice] <= parity_count[slice] + 16'd1;
        end
        if (walk_q[slice] && walk_count[slice] != 16'hFFFF) begin
          walk_count[slice] <= walk_count[slice] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_nonzero <= 1'b0;
      walk_nonzero <= 1'b0;
    end else begin
      parity_nonzero <= parity_count[0] != 16'd0 || parity_count[1] != 16'd0 || parity_count[2] != 16'd0 || parity_count[3] != 16'd0;
      walk_nonzero <= walk_count[0] != 16'd0 || walk_count[1] != 16'd0 || walk_count[2] != 16'd0 || walk_count[3] != 16'd0;
    end
  end

  // Drain fence
  // Packets are counted per slice and epoch from dispatch to release. A fence
  // flips the epoch of new packets and waits for the old epoch to drain. It
  // can only start once the previous one is done, so the old epoch's counters
  // hold exactly the packets sent before it.
  for (genvar slice = 0; slice < 4; slice++) begin : g_outstanding
    for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
      logic sent;
      logic released;

      assign sent = dispatch_valid[slice] && current_epoch == epoch;
      assign released = release_valid[slice] && release_epoch[slice] == epoch;

      always_ff @(posedge clk) begin
        if (rst) begin
          outstanding[slice][epoch] <= 5'd0;
        end else begin
          outstanding[slice][epoch] <= outstanding[slice][epoch] + {4'd0, sent} - {4'd0, released};
        end
      end
    end
  end

  assign fence_drained = outstanding[0][fence_epoch] == 5'd0 && outstanding[1][fence_epoch] == 5'd0 && outstanding[2][fence_epoch] == 5'd0 && outstanding[3][fence_epoch] == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_epoch <= 1'b0;
      fence_epoch <= 1'b0;
      fence_active <= 1'b0;
      fence_done <= 1'b0;
    end else if (state == CHECK && fence_write && !command_error) begin
      current_epoch <= !current_epoch;
      fence_epoch <= current_epoch;
      fence_active <= 1'b1;
      fence_done <= 1'b0;
    end else if (fence_active && fence_drained) begin
      fence_active <= 1'b0;
      fence_done <= 1'b1;
    end
  end

endmodule
