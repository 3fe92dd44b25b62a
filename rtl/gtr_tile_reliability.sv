// Reliability estimator: average of squared slicer error per track (P9) and weight (P10).
// The averages sit in a ring that rotates on every accepted sample, with the updated average
// of the track in P9 in its last entry. Because avg + ((e2 - avg) >>> A) equals
// (avg (2^A - 1) + e2) >> A, we form avg (2^A - 1) beside P8, and P9 needs one addition and
// one shift. A held sample (erasure or disabled track) leaves the average as it is.
module gtr_tile_reliability (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               advance,
  input  logic [3:0]         avg_shift,
  input  logic [3:0]         weight_shift,
  input  logic [21:0]        threshold,
  input  logic signed [11:0] phase_error_p8,
  input  logic [21:0]        error_square_p8,
  input  logic               occupied_p8,
  input  logic [1:0]         track_p8,
  input  logic               held_p8,
  output logic signed [11:0] phase_error_p9,
  output logic               occupied_p9,
  output logic               held_p9,
  output logic               weight_zero,
  output logic signed [11:0] phase_error_p10,
  output logic [7:0]         weight_p10,
  output logic               occupied_p10,
  output logic [3:0]         sts_weight_zero
);

  logic               gated_clk;
  logic [21:0]        average_ring [4];
  logic [36:0]        scaled_next;
  logic [36:0]        scaled_p8;
  logic [36:0]        updated_wide;
  logic [21:0]        updated;
  logic [1:0]         track_p9;
  logic [21:0]        average_p9;
  logic [21:0]        shifted_average;
  logic               above_threshold;
  logic               saturated;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // scaled average of the track entering P8, in the entry after the head
  assign scaled_next = (37'(average_ring[1]) << avg_shift) - 37'(average_ring[1]);

  always_ff @(posedge gated_clk) begin
    scaled_p8 <= scaled_next;
  end

  // average update
  assign updated_wide = scaled_p8 + 37'(error_square_p8);
  assign updated = 22'(updated_wide >> avg_shift);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        average_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        average_ring[i] <= average_ring[i + 1];
      end
      average_ring[3] <= (occupied_p8 && !held_p8) ? updated : average_ring[0];
    end
  end

  assign average_p9 = average_ring[3];

  // P9
  always_ff @(posedge gated_clk) begin
    phase_error_p9 <= phase_error_p8;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p9 <= 1'b0;
      track_p9 <= 2'd0;
      held_p9 <= 1'b0;
    end else begin
      occupied_p9 <= occupied_p8;
      track_p9 <= track_p8;
      held_p9 <= held_p8;
    end
  end

  // weight
  assign shifted_average = average_p9 >> weight_shift;
  assign above_threshold = average_p9 > threshold;
  assign saturated = (shifted_average[21:8] != '0) || (shifted_average[7:0] == 8'hff);
  assign weight_zero = held_p9 || above_threshold || saturated;

  // P10
  always_ff @(posedge gated_clk) begin
    weight_p10 <= weight_zero ? 8'd0 : ~shifted_average[7:0];
    phase_error_p10 <= phase_error_p9;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p10 <= 1'b0;
    end else begin
      occupied_p10 <= occupied_p9;
    end
  end

  // weight status per track
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sts_weight_zero <= 4'd0;
    end else if (occupied_p9) begin
      sts_weight_zero[track_p9] <= weight_zero;
    end
  end

endmodule
