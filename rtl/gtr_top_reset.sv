// Core reset synchronizer, centre stage of the tile reset and the frame counter
module gtr_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic tile_reset_n,
  output logic strobe
);

  logic [1:0] frame_count;

  gtr_sync u_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(reset_n)
  );

  // tile reset pipeline, centre stage
  always_ff @(posedge clk) begin
    tile_reset_n <= reset_n;
  end

  // frame counter and centre strobe
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count <= 2'd0;
      strobe <= 1'b0;
    end else begin
      frame_count <= frame_count + 2'd1;
      strobe <= frame_count == 2'd0;
    end
  end

  // Checks start after the first reset edge, because before it the state is
  // arbitrary in simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    assert (!(checks_armed && reset_n) || strobe == (frame_count == 2'd1));
  end

endmodule
