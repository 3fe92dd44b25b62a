// Phase accumulators and window control of the four tracks (stage P1).
// Each accepted sample adds its track's step, the frequency word plus the track's residual
// saturated to 1/8 sample, to the track's phase. A wrap moves the filter window one sample
// inside a margin of one sample either way, and a wrap at the end of the margin is a slip.
// The per-track state sits in a ring that rotates on every accepted sample, so the ring's
// first entry always belongs to the track being accepted and its last to the track in P1.
module gtr_tile_phase (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               advance,
  input  logic signed [23:0] frequency,
  input  logic signed [22:0] residual,
  input  logic [1:0]         track_in,
  input  logic               erasure,
  input  logic [3:0]         enable,
  output logic [4:0]         phase_index,
  output logic [1:0]         window_select,
  output logic               slip,
  output logic               slip_direction,
  output logic               held,
  output logic               occupied,
  output logic [1:0]         track
);

  localparam logic signed [24:0] STEP_LIMIT = 25'sd2097152;

  logic               gated_clk;
  logic [23:0]        phase_ring [4];
  logic signed [1:0]  window_ring [4];
  logic signed [24:0] step_sum;
  logic               step_high;
  logic               step_low;
  logic signed [25:0] phase_wide;
  logic signed [25:0] sum_free;
  logic signed [25:0] sum_high;
  logic signed [25:0] sum_low;
  logic signed [25:0] sum;
  logic [23:0]        phase_next;
  logic               forward;
  logic               backward;
  logic               at_upper;
  logic               at_lower;
  logic signed [1:0]  window_next;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // step saturation, decided beside the phase sums
  assign step_sum = 25'(frequency) + 25'(residual);
  assign step_high = step_sum > STEP_LIMIT;
  assign step_low = step_sum < -STEP_LIMIT;

  // new phase for each case of the step
  assign phase_wide = signed'({2'b00, phase_ring[0]});
  assign sum_free = phase_wide + 26'(frequency) + 26'(residual);
  assign sum_high = phase_wide + 26'sd2097152;
  assign sum_low = phase_wide - 26'sd2097152;
  assign sum = step_high ? sum_high : (step_low ? sum_low : sum_free);
  assign phase_next = sum[23:0];

  // A positive step can only carry past 2^24 and a negative one can only go below zero, so
  // the top bits of the sum give the wrap without the sign of the step.
  assign forward = sum[24] && !sum[25];
  assign backward = sum[25];

  // window and slip
  assign at_upper = window_ring[0] == 2'sd1;
  assign at_lower = window_ring[0] == -2'sd1;

  always_comb begin
    window_next = window_ring[0];
    if (forward && !at_upper) begin
      window_next = window_ring[0] + 2'sd1;
    end else if (backward && !at_lower) begin
      window_next = window_ring[0] - 2'sd1;
    end
  end

  // track ring
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        phase_ring[i] <= '0;
        window_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        phase_ring[i] <= phase_ring[i + 1];
        window_ring[i] <= window_ring[i + 1];
      end
      phase_ring[3] <= phase_next;
      window_ring[3] <= window_next;
    end
  end

  // P1 side band
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slip <= 1'b0;
      slip_direction <= 1'b0;
      held <= 1'b0;
      occupied <= 1'b0;
      track <= 2'd0;
    end else begin
      slip <= (forward && at_upper) || (backward && at_lower);
      slip_direction <= backward && at_lower;
      held <= erasure || !enable[track_in];
      occupied <= 1'b1;
      track <= track_in;
    end
  end

  // P1 phase and window of the last accepted track
  assign phase_index = phase_ring[3][23:19];
  assign window_select = 2'd1 - window_ring[3];

endmodule
