// Release lanes, one register stage per slice at the north edge
module rmr_release (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,

  input  logic [3:0]   slice_rel_valid,
  input  logic [111:0] slice_rel_handle,
  input  logic [3:0]   slice_rel_epoch,

  output logic [3:0]   rel_valid,
  output logic [111:0] rel_handle,

  output logic [3:0]   release_valid,
  output logic [3:0]   release_epoch
);

  logic [3:0]   valid_q;
  logic [111:0] handle_q;
  logic [3:0]   epoch_q;

  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= slice_rel_valid;
    end
  end

  // Handle and epoch load every cycle because they only count with the valid.
  always_ff @(posedge clk) begin
    handle_q <= slice_rel_handle;
    epoch_q <= slice_rel_epoch;
  end

  // rst_next clears the lanes at the edge where the reset register rises, so
  // they stay quiet in every cycle that ends in a reset.
  assign rel_valid = valid_q;
  assign rel_handle = handle_q;

  // Drain fence accounting
  assign release_valid = valid_q;
  assign release_epoch = epoch_q;

endmodule
