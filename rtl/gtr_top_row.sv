// Row stage of the frequency broadcast, frame strobe and tile reset
module gtr_top_row (
  input  logic               clk,
  input  logic               tile_reset_in_n,
  input  logic signed [22:0] frequency_in,
  input  logic               strobe_in,
  output logic               tile_reset_n,
  output logic signed [22:0] frequency,
  output logic               strobe
);

  always_ff @(posedge clk) begin
    tile_reset_n <= tile_reset_in_n;
    frequency <= frequency_in;
    strobe <= strobe_in;
  end

endmodule
