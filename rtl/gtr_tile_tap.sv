// One filter tap: window sample and coefficient (P2) and their product (P3).
// The tap's own column of the coefficient table is decoded from the filter phase and
// registered beside the multiplier, so the decode and the multiply never share a cycle.
module gtr_tile_tap #(
  parameter int TAPS = 12,
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                advance,
  input  logic [1:0]          window_select,
  input  logic [4:0]          phase_index,
  input  logic [9:0]          newest,
  input  logic [9:0]          middle,
  input  logic [9:0]          oldest,
  output logic signed [17:0]  product
);

  logic              gated_clk;
  logic signed [9:0] sample;
  logic signed [7:0] coefficient;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // P2
  always_ff @(posedge gated_clk) begin
    case (window_select)
      2'd0:    sample <= newest;
      2'd1:    sample <= middle;
      default: sample <= oldest;
    endcase
    coefficient <= gtr_coef_pkg::coef(TAPS, int'(phase_index), INDEX);
  end

  // P3
  always_ff @(posedge gated_clk) begin
    product <= sample * coefficient;
  end

endmodule
