// Reliability estimator: average of squared slicer error and false-lock indicator per track
// (P9), and weight (P10). The averages sit in a ring that rotates on every accepted sample, with
// the updated average of the track in P9 in its last entry. The track's old average is held
// beside P8, and the whole update is formed at the edge into P9 with one value of A. A signed
// count of samples inside the band, less those outside it, moves a track
// by half a UI at 128 net samples, later from ARMED with the indicator set and back from MOVED
// with it cleared.
module gtr_tile_reliability (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               advance,
  input  logic [9:0]         level,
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
  output logic               move,
  output logic               move_down,
  output logic signed [11:0] phase_error_p10,
  output logic [7:0]         weight_p10,
  output logic               occupied_p10,
  output logic [3:0]         sts_weight_zero
);

  typedef enum logic [1:0] {
    ARMED   = 2'd0,
    MOVED   = 2'd1,
    WAITING = 2'd2
  } lock_state_t;

  logic               gated_clk;
  logic [21:0]        average_ring [4];
  logic [21:0]        average_p8;
  logic signed [22:0] difference;
  logic signed [22:0] step;
  logic [21:0]        updated;
  logic [1:0]         track_p9;
  logic [21:0]        average_p9;
  logic [21:0]        shifted_average;
  logic               above_threshold;
  logic               saturated;
  logic [19:0]        level_square;
  logic [15:0]        band_floor;
  logic signed [7:0]  band_count_ring [4];
  logic               false_lock_ring [4];
  lock_state_t        lock_state_ring [4];
  logic [2:0]         move_ring [4];
  logic               move_down_ring [4];
  logic signed [7:0]  band_count;
  logic               false_lock;
  lock_state_t        lock_state;
  logic [2:0]         move_left;
  logic               above_floor;
  logic               in_band;
  logic               count_full;
  logic               count_empty;
  logic               move_allowed;
  logic               move_start;
  logic signed [7:0]  band_count_next;
  logic               false_lock_next;
  lock_state_t        lock_state_next;
  logic [2:0]         move_next;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // average of the track entering P8, in the entry after the head
  always_ff @(posedge gated_clk) begin
    average_p8 <= average_ring[1];
  end

  // average update
  assign difference = 23'(error_square_p8) - 23'(average_p8);
  assign step = difference >>> avg_shift;
  assign updated = 22'(23'(average_p8) + step);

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

  // The weight takes the indicator as stored before this sample, which keeps the band
  // compares off the weight path.
  assign shifted_average = average_p9 >> weight_shift;
  assign above_threshold = average_p9 > threshold;
  assign saturated = (shifted_average[21:8] != '0) || (shifted_average[7:0] == 8'hff);
  assign weight_zero = held_p9 || above_threshold || saturated || false_lock;

  // band floor
  assign level_square = 20'(level) * 20'(level);

  always_ff @(posedge clk) begin
    band_floor <= 16'(level_square >> 4);
  end

  // false-lock indicator and band count
  assign band_count = band_count_ring[0];
  assign false_lock = false_lock_ring[0];
  assign lock_state = lock_state_ring[0];
  assign move_left = move_ring[0];
  assign above_floor = average_p9 > 22'(band_floor);
  assign in_band = (band_floor != 16'd0) && above_floor && !above_threshold;
  assign count_full = band_count == 8'sd127;
  assign count_empty = band_count <= -8'sd127;
  assign move_allowed = (lock_state == ARMED) || (lock_state == MOVED);
  assign move_start = occupied_p9 && !held_p9 && in_band && count_full && move_allowed;

  always_comb begin
    band_count_next = band_count;
    false_lock_next = false_lock;
    lock_state_next = lock_state;
    if (occupied_p9 && !held_p9) begin
      if (!above_floor) begin
        false_lock_next = 1'b0;
      end
      if (in_band) begin
        if (!count_full) begin
          band_count_next = band_count + 8'sd1;
        end else if (lock_state == ARMED) begin
          band_count_next = 8'sd0;
          false_lock_next = 1'b1;
          lock_state_next = MOVED;
        end else if (lock_state == MOVED) begin
          band_count_next = 8'sd0;
          false_lock_next = 1'b0;
          lock_state_next = WAITING;
        end
      end else if (lock_state == ARMED) begin
        if (band_count != 8'sd0) begin
          band_count_next = band_count - 8'sd1;
        end
      end else if (count_empty) begin
        band_count_next = 8'sd0;
        false_lock_next = 1'b0;
        lock_state_next = ARMED;
      end else begin
        band_count_next = band_count - 8'sd1;
      end
    end
  end

  // half-UI move, this sample and seven more
  assign move = move_start || (move_left != 3'd0);
  assign move_down = move_start ? (lock_state == MOVED) : move_down_ring[0];

  always_comb begin
    move_next = move_left;
    if (occupied_p9) begin
      if (move_start) begin
        move_next = 3'd7;
      end else if (move_left != 3'd0) begin
        move_next = move_left - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        band_count_ring[i] <= '0;
        false_lock_ring[i] <= 1'b0;
        lock_state_ring[i] <= ARMED;
        move_ring[i] <= '0;
        move_down_ring[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        band_count_ring[i] <= band_count_ring[i + 1];
        false_lock_ring[i] <= false_lock_ring[i + 1];
        lock_state_ring[i] <= lock_state_ring[i + 1];
        move_ring[i] <= move_ring[i + 1];
        move_down_ring[i] <= move_down_ring[i + 1];
      end
      band_count_ring[3] <= band_count_next;
      false_lock_ring[3] <= false_lock_next;
      lock_state_ring[3] <= lock_state_next;
      move_ring[3] <= move_next;
      move_down_ring[3] <= move_down;
    end
  end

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
