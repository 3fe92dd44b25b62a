// Sample delay line of the four interleaved tracks.
// Tracks are accepted strictly in turn, so one shift register that moves on every accepted
// sample holds each track's history at every fourth position: after sample n of a track is
// written, sample n - i of the same track sits at position 4 i. The line itself is not reset,
// and a count of samples accepted since reset masks the positions not yet written, so samples
// before the first accepted one read as zero.
module gtr_tile_delay #(
  parameter int TAPS = 12
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  advance,
  input  logic [9:0]            sample,
  output logic [TAPS+1:0][9:0]  line
);

  localparam int LENGTH = 4 * (TAPS + 1) + 1;
  localparam int FILL_WIDTH = $clog2(LENGTH + 1);
  localparam logic [FILL_WIDTH-1:0] FULL = FILL_WIDTH'(LENGTH);

  logic                         gated_clk;
  logic [LENGTH-1:0][9:0]       history;
  logic [FILL_WIDTH-1:0]        filled;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // shift register
  always_ff @(posedge gated_clk) begin
    history <= {history[LENGTH-2:0], sample};
  end

  // samples written since reset
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      filled <= '0;
    end else if (filled != FULL) begin
      filled <= filled + FILL_WIDTH'(1);
    end
  end

  // same-track taps
  for (genvar i = 0; i < TAPS + 2; i++) begin : tap_position
    assign line[i] = (filled > FILL_WIDTH'(4 * i)) ? history[4 * i] : 10'd0;
  end

endmodule
