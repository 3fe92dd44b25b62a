// Weighted phase error (P11) and the frame sums (P12).
// The sums add a sample in the cycle that moves it out of P11 and restart at the frame
// strobe, when the output registers load the frame's totals. They run on the free clock,
// so a frame without samples reports zero and a gap never counts a sample twice.
module gtr_tile_frame (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               accept,
  input  logic               advance,
  input  logic               strobe,
  input  logic signed [11:0] phase_error_p10,
  input  logic [7:0]         weight_p10,
  input  logic               occupied_p10,
  output logic [21:0]        err_sum,
  output logic [9:0]         err_weight
);

  logic               gated_clk;
  logic signed [8:0]  weight_signed;
  logic signed [19:0] weighted_error;
  logic [7:0]         weight;
  logic               occupied_p11;
  logic               counted;
  logic signed [21:0] error_added;
  logic [9:0]         weight_added;
  logic signed [21:0] error_total;
  logic [9:0]         weight_total;
  logic signed [21:0] error_sum;
  logic [9:0]         weight_sum;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // P11
  assign weight_signed = signed'({1'b0, weight_p10});

  always_ff @(posedge gated_clk) begin
    weighted_error <= weight_signed * phase_error_p10;
    weight <= weight_p10;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p11 <= 1'b0;
    end else begin
      occupied_p11 <= occupied_p10;
    end
  end

  // P12 frame sums, accept applied after the adders
  assign counted = accept && occupied_p11;
  assign error_added = error_sum + 22'(weighted_error);
  assign weight_added = weight_sum + 10'(weight);
  assign error_total = counted ? error_added : error_sum;
  assign weight_total = counted ? weight_added : weight_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_sum <= '0;
      weight_sum <= '0;
      err_sum <= '0;
      err_weight <= '0;
    end else if (strobe) begin
      error_sum <= '0;
      weight_sum <= '0;
      err_sum <= error_total;
      err_weight <= weight_total;
    end else begin
      error_sum <= error_total;
      weight_sum <= weight_total;
    end
  end

endmodule
