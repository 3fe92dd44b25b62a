// Ternary slicer (P7) and Mueller and Muller phase detector with squared slicer error (P8).
// The latest interpolated sample and decision of each track are kept in a ring that rotates
// on every accepted sample, so the ring's head always holds the previous values of the track
// entering P7. Only the magnitude of the slicer error is kept, as it is only ever squared.
module gtr_tile_detector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               advance,
  input  logic [9:0]         level,
  input  logic signed [9:0]  sample_p6,
  input  logic               occupied_p6,
  input  logic [1:0]         track_p6,
  input  logic               held_p6,
  output logic signed [11:0] phase_error_p8,
  output logic [21:0]        error_square_p8,
  output logic               occupied_p8,
  output logic [1:0]         track_p8,
  output logic               held_p8
);

  logic               gated_clk;
  logic signed [11:0] sample_wide;
  logic signed [11:0] threshold;
  logic signed [11:0] level_wide;
  logic               decide_positive;
  logic               decide_negative;
  logic signed [1:0]  decision;
  logic signed [11:0] target;
  logic signed [11:0] error_up;
  logic [10:0]        error_down;
  logic signed [9:0]  sample_ring [4];
  logic signed [1:0]  decision_ring [4];
  logic [10:0]        error_magnitude;
  logic signed [9:0]  previous_sample;
  logic signed [1:0]  previous_decision;
  logic               occupied_p7;
  logic [1:0]         track_p7;
  logic               held_p7;
  logic signed [9:0]  sample_p7;
  logic signed [1:0]  decision_p7;
  logic signed [11:0] term_current;
  logic signed [11:0] term_previous;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // slicer
  assign sample_wide = 12'(sample_p6);
  assign threshold = signed'({3'd0, level[9:1]});
  assign level_wide = signed'({2'd0, level});
  assign decide_positive = sample_wide >= threshold;
  assign decide_negative = sample_wide <= -threshold;

  always_comb begin
    if (decide_positive) begin
      decision = 2'sd1;
      target = level_wide;
    end else if (decide_negative) begin
      decision = -2'sd1;
      target = -level_wide;
    end else begin
      decision = 2'sd0;
      target = 12'sd0;
    end
  end

  // error magnitude, both signs side by side
  assign error_up = sample_wide - target;
  assign error_down = 11'(target - sample_wide);

  // previous sample ring, P7 values in its last entry
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        sample_ring[i] <= '0;
        decision_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        sample_ring[i] <= sample_ring[i + 1];
        decision_ring[i] <= decision_ring[i + 1];
      end
      sample_ring[3] <= occupied_p6 ? sample_p6 : sample_ring[0];
      decision_ring[3] <= occupied_p6 ? decision : decision_ring[0];
    end
  end

  assign sample_p7 = sample_ring[3];
  assign decision_p7 = decision_ring[3];

  // P7
  always_ff @(posedge gated_clk) begin
    error_magnitude <= error_up[11] ? error_down : error_up[10:0];
    previous_sample <= sample_ring[0];
    previous_decision <= decision_ring[0];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p7 <= 1'b0;
      track_p7 <= 2'd0;
      held_p7 <= 1'b0;
    end else begin
      occupied_p7 <= occupied_p6;
      track_p7 <= track_p6;
      held_p7 <= held_p6;
    end
  end

  // phase error terms
  always_comb begin
    case (decision_p7)
      2'sd1:   term_current = 12'(previous_sample);
      -2'sd1:  term_current = -12'(previous_sample);
      default: term_current = 12'sd0;
    endcase
    case (previous_decision)
      2'sd1:   term_previous = 12'(sample_p7);
      -2'sd1:  term_previous = -12'(sample_p7);
      default: term_previous = 12'sd0;
    endcase
  end

  // P8
  always_ff @(posedge gated_clk) begin
    phase_error_p8 <= term_current - term_previous;
    error_square_p8 <= error_magnitude * error_magnitude;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p8 <= 1'b0;
      track_p8 <= 2'd0;
      held_p8 <= 1'b0;
    end else begin
      occupied_p8 <= occupied_p7;
      track_p8 <= track_p7;
      held_p8 <= held_p7;
    end
  end

endmodule
