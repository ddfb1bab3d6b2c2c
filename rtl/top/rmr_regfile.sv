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

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        clock_in_reset;
  logic [2:0]  irq_status;

  logic [2:0]  irq_enable;
  logic [13:0] table_address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic        last_write;
  logic        last_error;
  logic        done_error;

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

  assign command_reject = command_access && state == IDLE && clock_in_reset;
  assign command_start = command_access && state == IDLE && !clock_in_reset && !ack_sync;

  // Response
  always_comb begin
    if (command_access) begin
      apb_pready = command_reject || state == DONE;
      apb_pslverr = command_reject || (state == DONE && done_error);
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
      case (word)
        10'd3: irq_enable <= apb_pwdata[2:0];
        10'd4: table_address <= apb_pwdata[13:0];
        10'd5: write_data[31:0] <= apb_pwdata;
        10'd6: write_data[63:32] <= apb_pwdata;
        default: ;
      endcase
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
      state <= IDLE;
      command_request <= 1'b0;
      done_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_start) begin
            state <= REQUEST;
            command_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= DONE;
            command_request <= 1'b0;
            done_error <= response_error;
          end else if (clock_in_reset) begin
            state <= DONE;
            command_request <= 1'b0;
            done_error <= 1'b1;
          end
        end
        DONE: begin
          if (access) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data of the last good read
  always_ff @(posedge pclk) begin
    if (!preset && state == REQUEST && ack_sync && !response_error && !command_write) begin
      read_data <= response_data;
    end
  end

  // Last command status
  always_ff @(posedge pclk) begin
    if (preset) begin
      last_write <= 1'b0;
      last_error <= 1'b0;
    end else if (command_access && apb_pready) begin
      last_write <= apb_pwdata[0];
      last_error <= apb_pslverr;
    end
  end

endmodule
