// Release 1.1 patch of the released tile netlist: false-lock indicator and half-UI move.
// Weight zero is no net of the synthesized tile, so the patch sits between the old next-state
// nets (*_old) of the registers that it feeds and their D pins (*_new), with the reset that the
// RTL puts ahead of each. It reads the QN outputs (*_n) of the registers that the new function
// needs, and holds the indicator's rings, the band floor and the loop's move flags.
module gtr_tile_eco1_patch (
  input  logic        clk,
  input  logic        reliability_clk,
  input  logic        loop_clk,
  input  logic        reset,
  input  logic [9:0]  level_n,
  input  logic [21:0] average_p9_n,
  input  logic [21:0] threshold_n,
  input  logic        occupied_p9_n,
  input  logic        held_p9_n,
  input  logic [1:0]  track_p9_n,
  input  logic [1:0]  state_n,
  input  logic [15:0] count_n,
  input  logic [15:0] coast_last_n,
  input  logic [15:0] reacq_last_n,
  input  logic        coast_off_n,
  input  logic        reacq_off_n,
  input  logic        occupied_p10_n,
  input  logic [22:0] residual_ring_1_n,
  input  logic [7:0]  weight_p10_old,
  input  logic [3:0]  sts_weight_zero_old,
  input  logic [1:0]  state_ring_3_old,
  input  logic [15:0] count_ring_3_old,
  input  logic [3:1]  mode_p10_old,
  input  logic [22:0] residual_old,
  output logic [7:0]  weight_p10_new,
  output logic [3:0]  sts_weight_zero_new,
  output logic [1:0]  state_ring_3_new,
  output logic [15:0] count_ring_3_new,
  output logic [3:1]  mode_p10_new,
  output logic [22:0] residual_new
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] COAST = 2'd1;
  localparam logic [1:0] REACQ = 2'd2;
  localparam logic signed [22:0] MOVE_STEP = 23'sd1048576;

  typedef enum logic [1:0] {
    ARMED   = 2'd0,
    MOVED   = 2'd1,
    WAITING = 2'd2
  } lock_state_t;

  logic [9:0]         level;
  logic [21:0]        average_p9;
  logic [21:0]        threshold;
  logic               occupied_p9;
  logic               held_p9;
  logic [1:0]         track_p9;
  logic [1:0]         state;
  logic [15:0]        count;
  logic [15:0]        coast_last;
  logic [15:0]        reacq_last;
  logic               coast_off;
  logic               reacq_off;
  logic               occupied_p10;
  logic signed [22:0] residual_ring_1;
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
  logic               above_threshold;
  logic               in_band;
  logic               count_full;
  logic               count_empty;
  logic               move_allowed;
  logic               move_start;
  logic signed [7:0]  band_count_next;
  logic               false_lock_next;
  lock_state_t        lock_state_next;
  logic [2:0]         move_next;
  logic               move;
  logic               move_down;
  logic               move_p10;
  logic               move_down_p10;
  logic               move_pending;
  logic               move_down_pending;
  logic               coasting;
  logic [15:0]        count_plus;
  logic               coast_done;
  logic               reacq_done;
  logic [1:0]         zero_state;
  logic [15:0]        zero_count;
  logic [3:1]         zero_mode;
  logic signed [22:0] residual_moved;

  // register values
  assign level = ~level_n;
  assign average_p9 = ~average_p9_n;
  assign threshold = ~threshold_n;
  assign occupied_p9 = ~occupied_p9_n;
  assign held_p9 = ~held_p9_n;
  assign track_p9 = ~track_p9_n;
  assign state = ~state_n;
  assign count = ~count_n;
  assign coast_last = ~coast_last_n;
  assign reacq_last = ~reacq_last_n;
  assign coast_off = ~coast_off_n;
  assign reacq_off = ~reacq_off_n;
  assign occupied_p10 = ~occupied_p10_n;
  assign residual_ring_1 = ~residual_ring_1_n;

  // The square is summed from its partial products: each product of two different bits counts
  // twice, so there are 55 of them instead of 100, and the path from the level register through
  // the adder tree is four cells shorter than through a multiplier.
  always_comb begin
    level_square = '0;
    for (int i = 0; i < 10; i++) begin
      level_square = level_square + (20'(level[i]) << (2 * i));
      for (int j = i + 1; j < 10; j++) begin
        level_square = level_square + (20'(level[i] & level[j]) << (i + j + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    band_floor <= 16'(level_square >> 4);
  end

  // false-lock indicator, its state and the band count
  assign band_count = band_count_ring[0];
  assign false_lock = false_lock_ring[0];
  assign lock_state = lock_state_ring[0];
  assign move_left = move_ring[0];
  assign above_floor = average_p9 > 22'(band_floor);
  assign above_threshold = average_p9 > threshold;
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

  always_ff @(posedge reliability_clk) begin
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

  // Weight and weight status take the indicator as one more cause of zero weight.
  assign weight_p10_new = false_lock ? 8'd0 : weight_p10_old;

  always_comb begin
    sts_weight_zero_new = sts_weight_zero_old;
    if (!reset && occupied_p9 && false_lock) begin
      sts_weight_zero_new[track_p9] = 1'b1;
    end
  end

  // Coast state machine on the zero-weight branch, which a set indicator now takes. mode_p10 is
  // one-hot in the netlist (bits 1 to 3 for run, save and restore; hold has none) and has no
  // reset.
  assign coasting = occupied_p9 && !held_p9 && false_lock;
  assign count_plus = count + 16'd1;
  assign coast_done = coast_off || (count >= coast_last);
  assign reacq_done = reacq_off || (count >= reacq_last);

  always_comb begin
    zero_state = state;
    zero_count = count;
    zero_mode = 3'b000;
    case (state)
      COAST: begin
        if (coast_done) begin
          zero_mode = 3'b010;
          zero_state = REACQ;
          zero_count = 16'd0;
        end else begin
          zero_count = count_plus;
        end
      end
      REACQ: begin
        if (reacq_done) begin
          zero_mode = 3'b100;
          zero_state = COAST;
          zero_count = 16'd0;
        end else begin
          zero_mode = 3'b001;
          zero_count = count_plus;
        end
      end
      default: begin
        if (coast_off) begin
          zero_mode = 3'b001;
        end else begin
          zero_state = COAST;
          zero_count = 16'd0;
        end
      end
    endcase
  end

  assign state_ring_3_new = (!reset && coasting) ? zero_state : state_ring_3_old;
  assign count_ring_3_new = (!reset && coasting) ? zero_count : count_ring_3_old;
  assign mode_p10_new = coasting ? zero_mode : mode_p10_old;

  // move flags of the loop
  always_ff @(posedge loop_clk) begin
    move_p10 <= move;
    move_down_p10 <= move_down;
    move_down_pending <= move_down_p10;
  end

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= occupied_p10 && move_p10;
    end
  end

  // moved residual into the head of the ring
  always_comb begin
    if (move_down_pending) begin
      residual_moved = (residual_ring_1 < -MOVE_STEP) ? -23'sd2097152 : residual_ring_1 - MOVE_STEP;
    end else begin
      residual_moved = (residual_ring_1 > MOVE_STEP) ? 23'sd2097152 : residual_ring_1 + MOVE_STEP;
    end
  end

  assign residual_new = (!reset && move_pending) ? residual_moved : residual_old;

endmodule
