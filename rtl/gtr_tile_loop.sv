// Residual phase loops of the four tracks: coast state machine (P10) and PI update (P11).
// The state machine decides for each sample whether the loop runs, holds, saves its
// integrator or restores it. P10 also prepares the shifted error terms and the residual for a
// saturated integrator, so P11 has one subtraction on each path. Per-track state rotates in
// rings on every accepted sample, and a half-UI move adds or subtracts 2^20 as a residual enters
// the head of its ring, off the PI path.
module gtr_tile_loop (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               advance,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [15:0]        coast_length,
  input  logic [15:0]        reacq_length,
  input  logic signed [11:0] phase_error_p9,
  input  logic               occupied_p9,
  input  logic               held_p9,
  input  logic               weight_zero,
  input  logic               move,
  input  logic               move_down,
  output logic signed [22:0] residual
);

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    COAST = 2'd1,
    REACQ = 2'd2
  } coast_state_t;

  typedef enum logic [1:0] {
    LOOP_RUN     = 2'd0,
    LOOP_HOLD    = 2'd1,
    LOOP_SAVE    = 2'd2,
    LOOP_RESTORE = 2'd3
  } loop_mode_t;

  localparam logic signed [29:0] LIMIT = 30'sd2097152;
  localparam logic signed [22:0] MOVE_STEP = 23'sd1048576;

  logic               gated_clk;
  logic [15:0]        coast_last;
  logic [15:0]        reacq_last;
  logic               coast_off;
  logic               reacq_off;
  coast_state_t       state_ring [4];
  logic [15:0]        count_ring [4];
  coast_state_t       state;
  coast_state_t       state_next;
  logic [15:0]        count_plus;
  logic [15:0]        count_next;
  logic               coast_done;
  logic               reacq_done;
  loop_mode_t         mode;
  loop_mode_t         mode_p10;
  logic               move_p10;
  logic               move_down_p10;
  logic               occupied_p10;
  logic signed [27:0] integral_shifted;
  logic signed [27:0] proportional_shifted;
  logic signed [28:0] combined_shifted;
  logic signed [29:0] upper_wide;
  logic signed [29:0] lower_wide;
  logic signed [27:0] integral_term;
  logic signed [28:0] combined_term;
  logic signed [22:0] upper_residual;
  logic signed [22:0] lower_residual;
  logic signed [22:0] integrator_ring [4];
  logic signed [22:0] saved_ring [4];
  logic signed [22:0] residual_ring [4];
  logic signed [22:0] integrator;
  logic signed [22:0] saved;
  logic signed [29:0] difference;
  logic signed [29:0] combined;
  logic signed [22:0] integrator_run;
  logic signed [22:0] residual_run;
  logic signed [22:0] integrator_next;
  logic signed [22:0] saved_next;
  logic signed [22:0] residual_next;
  logic               move_pending;
  logic               move_down_pending;
  logic signed [22:0] residual_moved;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // window ends, one below the lengths
  always_ff @(posedge clk) begin
    coast_last <= coast_length - 16'd1;
    reacq_last <= reacq_length - 16'd1;
    coast_off <= coast_length == 16'd0;
    reacq_off <= reacq_length == 16'd0;
  end

  // coast state machine
  assign state = state_ring[0];
  assign count_plus = count_ring[0] + 16'd1;
  assign coast_done = coast_off || (count_ring[0] >= coast_last);
  assign reacq_done = reacq_off || (count_ring[0] >= reacq_last);

  always_comb begin
    state_next = state;
    count_next = count_ring[0];
    mode = LOOP_HOLD;
    if (occupied_p9 && !held_p9) begin
      if (!weight_zero) begin
        mode = LOOP_RUN;
        state_next = RUN;
        count_next = 16'd0;
      end else begin
        case (state)
          COAST: begin
            if (coast_done) begin
              mode = LOOP_SAVE;
              state_next = REACQ;
              count_next = 16'd0;
            end else begin
              count_next = count_plus;
            end
          end
          REACQ: begin
            if (reacq_done) begin
              mode = LOOP_RESTORE;
              state_next = COAST;
              count_next = 16'd0;
            end else begin
              mode = LOOP_RUN;
              count_next = count_plus;
            end
          end
          default: begin
            if (coast_off) begin
              mode = LOOP_RUN;
            end else begin
              state_next = COAST;
              count_next = 16'd0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        state_ring[i] <= RUN;
        count_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        state_ring[i] <= state_ring[i + 1];
        count_ring[i] <= count_ring[i + 1];
      end
      state_ring[3] <= state_next;
      count_ring[3] <= count_next;
    end
  end

  // error terms
  assign integral_shifted = 28'(phase_error_p9) <<< (5'd16 - {1'b0, ki});
  assign proportional_shifted = 28'(phase_error_p9) <<< (5'd16 - {1'b0, kp});
  assign combined_shifted = 29'(integral_shifted) + 29'(proportional_shifted);
  assign upper_wide = LIMIT - 30'(proportional_shifted);
  assign lower_wide = -LIMIT - 30'(proportional_shifted);

  function automatic logic signed [22:0] limit(input logic signed [29:0] value);
    if (value > LIMIT) begin
      limit = 23'sd2097152;
    end else if (value < -LIMIT) begin
      limit = -23'sd2097152;
    end else begin
      limit = 23'(value);
    end
  endfunction

  // P10
  always_ff @(posedge gated_clk) begin
    mode_p10 <= mode;
    move_p10 <= move;
    move_down_p10 <= move_down;
    integral_term <= integral_shifted;
    combined_term <= combined_shifted;
    upper_residual <= limit(upper_wide);
    lower_residual <= limit(lower_wide);
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied_p10 <= 1'b0;
    end else begin
      occupied_p10 <= occupied_p9;
    end
  end

  // integrator and residual candidates
  assign integrator = integrator_ring[0];
  assign saved = saved_ring[0];
  assign difference = 30'(integrator) - 30'(integral_term);
  assign combined = 30'(integrator) - 30'(combined_term);

  always_comb begin
    if (difference > LIMIT) begin
      integrator_run = 23'sd2097152;
      residual_run = upper_residual;
    end else if (difference < -LIMIT) begin
      integrator_run = -23'sd2097152;
      residual_run = lower_residual;
    end else begin
      integrator_run = 23'(difference);
      residual_run = limit(combined);
    end
  end

  // loop mode
  always_comb begin
    integrator_next = integrator;
    saved_next = saved;
    residual_next = residual_ring[2];
    if (occupied_p10) begin
      case (mode_p10)
        LOOP_RUN: begin
          integrator_next = integrator_run;
          residual_next = residual_run;
        end
        LOOP_SAVE: begin
          saved_next = integrator;
          residual_next = integrator;
        end
        LOOP_RESTORE: begin
          integrator_next = saved;
          residual_next = saved;
        end
        default: begin
          residual_next = integrator;
        end
      endcase
    end
  end

  // The move is added one step after the residual is written, as it enters the head. A
  // residual that only recirculates past an empty P10 is written without the flag, so it is
  // never moved twice.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= occupied_p10 && move_p10;
    end
  end

  always_ff @(posedge gated_clk) begin
    move_down_pending <= move_down_p10;
  end

  always_comb begin
    if (move_down_pending) begin
      residual_moved = (residual_ring[1] < -MOVE_STEP) ? -23'sd2097152 : residual_ring[1] - MOVE_STEP;
    end else begin
      residual_moved = (residual_ring[1] > MOVE_STEP) ? 23'sd2097152 : residual_ring[1] + MOVE_STEP;
    end
  end

  // P11 rings. The residual goes into the entry after the head rather than the tail,
  // because its track is accepted again two samples later and P1 reads it then.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        integrator_ring[i] <= '0;
        saved_ring[i] <= '0;
        residual_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        integrator_ring[i] <= integrator_ring[i + 1];
        saved_ring[i] <= saved_ring[i + 1];
      end
      integrator_ring[3] <= integrator_next;
      saved_ring[3] <= saved_next;
      residual_ring[0] <= move_pending ? residual_moved : residual_ring[1];
      residual_ring[1] <= residual_next;
      residual_ring[2] <= residual_ring[3];
      residual_ring[3] <= residual_ring[0];
    end
  end

  assign residual = residual_ring[0];

endmodule
