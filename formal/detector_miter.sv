// Tile detector against its mutant, in two steps. Step 1 shows on the tile's own pin
// registers, phase stage, delay line and filter, with the residual left free, that the first
// sample of every track after a reset reaches the detector as 0. Step 2 feeds both detectors
// from free inputs that keep to step 1 and compares them.
module gtr_detector_miter #(
  parameter int TAPS = 16,
  parameter int RESET_CYCLES = 8,
  parameter int STEP = 1,
  parameter bit LEMMAS = 1'b1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               smp_valid,
  input logic [12:0]        smp_data,
  input logic [23:0]        frq_word,
  input logic               frq_strobe,
  input logic               set_run,
  input logic [3:0]         set_enable,
  input logic [9:0]         set_level,
  input logic signed [22:0] residual,
  input logic signed [9:0]  free_sample,
  input logic               free_occupied,
  input logic [1:0]         free_track,
  input logic               free_held
);

  logic               reset;
  logic               accept;
  logic               advance;
  logic [9:0]         sample;
  logic               erasure;
  logic [1:0]         track;
  logic signed [23:0] frequency;
  logic [3:0]         enable;
  logic [9:0]         level;
  logic signed [9:0]  sample_p6;
  logic               occupied_p6;
  logic [1:0]         track_p6;
  logic               held_p6;
  logic [3:0]         accepted = '0;

  gtr_reset_rule #(
    .MINIMUM (RESET_CYCLES)
  ) rule (
    .clk   (clk),
    .rst_n (rst_n)
  );

  gtr_tile_input pins (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .frq_word         (frq_word),
    .frq_strobe       (frq_strobe),
    .set_run          (set_run),
    .set_enable       (set_enable),
    .set_level        (set_level),
    .set_kp           (4'd0),
    .set_ki           (4'd0),
    .set_avg_shift    (4'd0),
    .set_weight_shift (4'd0),
    .set_threshold    (22'd0),
    .set_coast        (16'd0),
    .set_reacq        (16'd0),
    .reset            (reset),
    .accept           (accept),
    .advance          (advance),
    .sample           (sample),
    .erasure          (erasure),
    .track            (track),
    .frequency        (frequency),
    .strobe           (),
    .enable           (enable),
    .level            (level),
    .kp               (),
    .ki               (),
    .avg_shift        (),
    .weight_shift     (),
    .threshold        (),
    .coast_length     (),
    .reacq_length     (),
    .sts_track_error  ()
  );

  // samples accepted since the last reset
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
    end else if (accept && accepted != 4'd15) begin
      accepted <= accepted + 4'd1;
    end
  end

  // Sample n after a reset sits in P6 from the edge that accepts sample n + 5, so samples 1 to
  // 4, the first of each track, are there while 6 to 9 samples have been accepted.
  if (STEP == 1) begin : front
    logic [4:0]           phase_index;
    logic [1:0]           window_select;
    logic                 slip_p1;
    logic                 slip_direction_p1;
    logic                 held_p1;
    logic                 occupied_p1;
    logic [1:0]           track_p1;
    logic [TAPS+1:0][9:0] line;

    gtr_tile_phase phase (
      .clk            (clk),
      .scan_en        (1'b0),
      .reset          (reset),
      .advance        (advance),
      .frequency      (frequency),
      .residual       (residual),
      .track_in       (track),
      .erasure        (erasure),
      .enable         (enable),
      .phase_index    (phase_index),
      .window_select  (window_select),
      .slip           (slip_p1),
      .slip_direction (slip_direction_p1),
      .held           (held_p1),
      .occupied       (occupied_p1),
      .track          (track_p1)
    );

    gtr_tile_delay #(
      .TAPS (TAPS)
    ) delay (
      .clk     (clk),
      .scan_en (1'b0),
      .reset   (reset),
      .advance (advance),
      .sample  (sample),
      .line    (line)
    );

    gtr_tile_filter #(
      .TAPS (TAPS)
    ) filter (
      .clk               (clk),
      .scan_en           (1'b0),
      .reset             (reset),
      .accept            (accept),
      .advance           (advance),
      .line              (line),
      .phase_index       (phase_index),
      .window_select     (window_select),
      .occupied_p1       (occupied_p1),
      .track_p1          (track_p1),
      .slip_p1           (slip_p1),
      .slip_direction_p1 (slip_direction_p1),
      .held_p1           (held_p1),
      .sample_p6         (sample_p6),
      .occupied_p6       (occupied_p6),
      .track_p6          (track_p6),
      .held_p6           (held_p6),
      .ipo_valid         (),
      .ipo_track         (),
      .ipo_sample        (),
      .ipo_slip          (),
      .ipo_slip_dir      ()
    );

    always_comb begin
      assert (occupied_p6 == (accepted >= 4'd6));
      if (!reset && accepted >= 4'd6 && accepted <= 4'd9) begin
        assert (sample_p6 == 10'sd0);
      end
    end

    // Stage Pk holds sample accepted - k + 1. The lemmas carry a first sample of a track through
    // the stages as zeros, so that k-induction closes. The negative run leaves them out, so that
    // it fails on the property above.
    if (LEMMAS) begin : lemmas
      logic [6:1] occupied;

      assign occupied = {filter.occupied, occupied_p1};

      always_comb begin
        assert (delay.filled <= 7'(4 * (TAPS + 1) + 1));
        assert ((accepted == 4'd15) ? (delay.filled >= 7'd15) : (delay.filled == 7'(accepted)));
        for (int k = 1; k <= 6; k++) begin
          assert (occupied[k] == (accepted >= 4'(k)));
        end

        // tracks not yet accepted keep the reset phase and window, and a first window never
        // moves forward, so it never selects the newest position
        for (int i = 0; i < 4; i++) begin
          if (accepted <= 4'(3 - i)) begin
            assert (phase.phase_ring[i] == '0);
            assert (phase.window_ring[i] == '0);
          end
        end
        if (accepted >= 4'd1 && accepted <= 4'd4) begin
          assert (window_select != 2'd0);
        end

        if (accepted >= 4'd5 && accepted <= 4'd8) begin
          assert (filter.sum == '0);
        end
      end

      for (genvar j = 0; j < TAPS; j++) begin : taps
        always_comb begin
          if (accepted >= 4'd2 && accepted <= 4'd5) begin
            assert (filter.tap[j].unit.sample == 10'sd0);
          end
          if (accepted >= 4'd3 && accepted <= 4'd6) begin
            assert (filter.tap[j].unit.product == 18'sd0);
          end
        end
      end

      for (genvar g = 0; g < (TAPS + 3) / 4; g++) begin : groups
        always_comb begin
          if (accepted >= 4'd4 && accepted <= 4'd7) begin
            assert (filter.group_sum[g] == '0);
          end
        end
      end
    end

  end else begin : rings
    logic signed [11:0] phase_error_p8 [2];
    logic [21:0]        error_square_p8 [2];
    logic               occupied_p8 [2];
    logic [1:0]         track_p8 [2];
    logic               held_p8 [2];

    assign sample_p6 = free_sample;
    assign occupied_p6 = free_occupied;
    assign track_p6 = free_track;
    assign held_p6 = free_held;

    // step 1, taken as given
    always_comb begin
      assume (occupied_p6 == (accepted >= 4'd6));
      if (!reset && accepted >= 4'd6 && accepted <= 4'd9) begin
        assume (sample_p6 == 10'sd0);
      end
    end

    gtr_tile_detector detector (
      .clk             (clk),
      .scan_en         (1'b0),
      .reset           (reset),
      .advance         (advance),
      .level           (level),
      .sample_p6       (sample_p6),
      .occupied_p6     (occupied_p6),
      .track_p6        (track_p6),
      .held_p6         (held_p6),
      .phase_error_p8  (phase_error_p8[0]),
      .error_square_p8 (error_square_p8[0]),
      .occupied_p8     (occupied_p8[0]),
      .track_p8        (track_p8[0]),
      .held_p8         (held_p8[0])
    );

    gtr_tile_detector_mutant detector_mutant (
      .clk             (clk),
      .scan_en         (1'b0),
      .reset           (reset),
      .advance         (advance),
      .level           (level),
      .sample_p6       (sample_p6),
      .occupied_p6     (occupied_p6),
      .track_p6        (track_p6),
      .held_p6         (held_p6),
      .phase_error_p8  (phase_error_p8[1]),
      .error_square_p8 (error_square_p8[1]),
      .occupied_p8     (occupied_p8[1]),
      .track_p8        (track_p8[1]),
      .held_p8         (held_p8[1])
    );

    // every detector output, in every cycle
    always_comb begin
      assert (phase_error_p8[0] == phase_error_p8[1]);
      assert (error_square_p8[0] == error_square_p8[1]);
      assert (occupied_p8[0] == occupied_p8[1]);
      assert (track_p8[0] == track_p8[1]);
      assert (held_p8[0] == held_p8[1]);
    end
  end

endmodule
