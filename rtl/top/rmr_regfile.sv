// APB3 register file and the APB side of the table handshake. A TBL_CMD
// write copies the command into holding registers, raises the request and
// holds apb_pready low until the acknowledge comes back or the main clock
// domain is seen in reset. A request only starts while the acknowledge is low.
module rmr_regfile (
  input  logic        pclk,
  input  logic        preset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // handshake with the main clock side
  output logic        command_request,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [63:0] command_wdata,
  input  logic        command_ack,
  input  logic [63:0] response_data,
  input  logic        response_error,

  // main clock domain status, not yet synchronized
  input  logic        clock_reset,
  input  logic        parity_nonzero,
  input  logic        walk_nonzero,
  input  logic        fence_done
);

  localparam logic [31:0] ID_VALUE = 32'h524D_0001;

  logic        ack_sync;
  logic        clock_in_reset;
  logic [2:0]  irq_status;

  logic [2:0]  irq_enable;
  logic [13:0] table_address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic        last_write;
  logic        last_error;
  logic        response_ready;
  logic        done_error;
  logic        idle;

  logic        access;
  logic [9:0]  word;
  logic        read_only;
  logic        register_error;
  logic        command_access;
  logic        command_reject;
  logic        command_start;
  logic        register_write;

  // Synchronizers
  rmr_sync u_ack_sync (
    .clk (pclk),
    .d   (command_ack),
    .q   (ack_sync)
  );

  rmr_sync u_reset_sync (
    .clk (pclk),
    .d   (clock_reset),
    .q   (clock_in_reset)
  );

  rmr_sync u_parity_sync (
    .clk (pclk),
    .d   (parity_nonzero),
    .q   (irq_status[0])
  );

  rmr_sync u_walk_sync (
    .clk (pclk),
    .d   (walk_nonzero),
    .q   (irq_status[1])
  );

  rmr_sync u_fence_sync (
    .clk (pclk),
    .d   (fence_done),
    .q   (irq_status[2])
  );

  // Decode
  assign access = apb_psel && apb_penable && !preset;
  assign word = apb_paddr;
  assign read_only = word == 10'd0 || word == 10'd1 || word == 10'd2 || word == 10'd8 || word == 10'd9;
  assign register_error = word > 10'd9 || (apb_pwrite && read_only);
  assign command_access = access && apb_pwrite && word == 10'd7;

  assign idle = !command_request && !response_ready;
  assign command_reject = command_access && idle && clock_in_reset;
  assign command_start = command_access && idle && !clock_in_reset && !ack_sync;

  // Response
  always_comb begin
    if (command_access) begin
      apb_pready = command_reject || response_ready;
      apb_pslverr = command_reject || (response_ready && done_error);
    end else begin
      apb_pready = access;
      apb_pslverr = access && register_error;
    end
  end

  always_comb begin
    case (word)
      10'd0: apb_prdata = ID_VALUE;
      10'd1: apb_prdata = {31'd0, clock_in_reset};
      10'd2: apb_prdata = {29'd0, irq_status};
      10'd3: apb_prdata = {29'd0, irq_enable};
      10'd4: apb_prdata = {18'd0, table_address};
      10'd5: apb_prdata = write_data[31:0];
      10'd6: apb_prdata = write_data[63:32];
      10'd7: apb_prdata = {30'd0, last_error, last_write};
      10'd8: apb_prdata = read_data[31:0];
      10'd9: apb_prdata = read_data[63:32];
      default: apb_prdata = 32'd0;
    endcase
    if (!(apb_psel && !apb_pwrite)) begin
      apb_prdata = 32'd0;
    end
  end

  // Registers
  assign register_write = access && apb_pwrite && !register_error && word != 10'd7;

  always_ff @(posedge pclk) begin
    if (preset) begin
      irq_enable <= 3'd0;
      table_address <= 14'd0;
      write_data <= 64'd0;
    end else if (register_write) begin
      if (word == 10'd3) begin
        irq_enable <= apb_pwdata[2:0];
      end
      if (word == 10'd4) begin
        table_address <= apb_pwdata[13:0];
      end
      if (word == 10'd5) begin
        write_data[31:0] <= apb_pwdata;
      end
      if (word == 10'd6) begin
        write_data[63:32] <= apb_pwdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

  // Command holding registers
  // No reset: a presetn in the middle of a command must not change what the
  // main clock side may still be reading.
  always_ff @(posedge pclk) begin
    if (command_start) begin
      command_write <= apb_pwdata[0];
      command_address <= table_address;
      command_wdata <= write_data;
    end
  end

  // Handshake
  always_ff @(posedge pclk) begin
    if (preset) begin
      command_request <= 1'b0;
      response_ready <= 1'b0;
      done_error <= 1'b0;
    end else if (command_start) begin
      command_request <= 1'b1;
    end else if (command_request && ack_sync) begin
      command_request <= 1'b0;
      response_ready <= 1'b1;
      done_error <= response_error;
    end else if (command_request && clock_in_reset) begin
      command_request <= 1'b0;
      response_ready <= 1'b1;
      done_error <= 1'b1;
    end else if (response_ready && access) begin
      response_ready <= 1'b0;
    end
  end

  // Read data of the last good read
  always_ff @(posedge pclk) begin
    if (!preset && command_request && ack_sync && !response_error && !command_write) begin
      read_data <= response_data;
    end
  end

  // Last command status
  always_ff @(posedge pclk) begin
    if (command_access && apb_pready) begin
      last_write <= apb_pwdata[0];
      last_error <= apb_pslverr;
    end
  end

endmodule
