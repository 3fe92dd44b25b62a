// Tile filter against its mutant, in two steps. Step 1 runs both filters behind the tile's own
// pin registers and phase stage, with the residual and the delay line left free, and compares
// the tile outputs in every cycle and the side band to the detector outside reset. Step 2 shows
// that the detector reads no side band during reset: two detectors get the same sample and the
// same side band outside reset, any side band during reset, and give the same outputs.
module gtr_filter_miter #(
  parameter int TAPS = 16,
  parameter int RESET_CYCLES = 8,
  parameter int STEP = 1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 smp_valid,
  input logic [12:0]          smp_data,
  input logic [23:0]          frq_word,
  input logic                 frq_strobe,
  input logic                 set_run,
  input logic [3:0]           set_enable,
  input logic [9:0]           set_level,
  input logic signed [22:0]   residual,
  input logic [TAPS+1:0][9:0] line,
  input logic signed [9:0]    free_sample,
  input logic [1:0]           free_occupied,
  input logic [1:0][1:0]      free_track,
  input logic [1:0]           free_held
);

  logic               reset;
  logic               accept;
  logic               advance;
  logic               erasure;
  logic [1:0]         track;
  logic signed [23:0] frequency;
  logic [3:0]         enable;
  logic [9:0]         level;
  logic signed [9:0]  sample_p6 [2];
  logic               occupied_p6 [2];
  logic [1:0]         track_p6 [2];
  logic               held_p6 [2];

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
    .sample           (),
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

  if (STEP == 1) begin : filters
    logic [4:0] phase_index;
    logic [1:0] window_select;
    logic       slip_p1;
    logic       slip_direction_p1;
    logic       held_p1;
    logic       occupied_p1;
    logic [1:0] track_p1;
    logic       ipo_valid [2];
    logic [1:0] ipo_track [2];
    logic [9:0] ipo_sample [2];
    logic       ipo_slip [2];
    logic       ipo_slip_dir [2];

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
      .sample_p6         (sample_p6[0]),
      .occupied_p6       (occupied_p6[0]),
      .track_p6          (track_p6[0]),
      .held_p6           (held_p6[0]),
      .ipo_valid         (ipo_valid[0]),
      .ipo_track         (ipo_track[0]),
      .ipo_sample        (ipo_sample[0]),
      .ipo_slip          (ipo_slip[0]),
      .ipo_slip_dir      (ipo_slip_dir[0])
    );

    gtr_tile_filter_mutant #(
      .TAPS (TAPS)
    ) filter_mutant (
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
      .sample_p6         (sample_p6[1]),
      .occupied_p6       (occupied_p6[1]),
      .track_p6          (track_p6[1]),
      .held_p6           (held_p6[1]),
      .ipo_valid         (ipo_valid[1]),
      .ipo_track         (ipo_track[1]),
      .ipo_sample        (ipo_sample[1]),
      .ipo_slip          (ipo_slip[1]),
      .ipo_slip_dir      (ipo_slip_dir[1])
    );

    always_comb begin
      assert (ipo_valid[0] == ipo_valid[1]);
      assert (ipo_track[0] == ipo_track[1]);
      assert (ipo_sample[0] == ipo_sample[1]);
      assert (ipo_slip[0] == ipo_slip[1]);
      assert (ipo_slip_dir[0] == ipo_slip_dir[1]);
      assert (sample_p6[0] == sample_p6[1]);
      if (!reset) begin
        assert (occupied_p6[0] == occupied_p6[1]);
        assert (track_p6[0] == track_p6[1]);
        assert (held_p6[0] == held_p6[1]);
      end
    end

  end else begin : detectors
    logic signed [11:0] phase_error_p8 [2];
    logic [21:0]        error_square_p8 [2];
    logic               occupied_p8 [2];
    logic [1:0]         track_p8 [2];
    logic               held_p8 [2];

    for (genvar copy = 0; copy < 2; copy++) begin : copies
      assign sample_p6[copy] = free_sample;
      assign occupied_p6[copy] = free_occupied[copy];
      assign track_p6[copy] = free_track[copy];
      assign held_p6[copy] = free_held[copy];

      gtr_tile_detector detector (
        .clk             (clk),
        .scan_en         (1'b0),
        .reset           (reset),
        .advance         (advance),
        .level           (level),
        .sample_p6       (sample_p6[copy]),
        .occupied_p6     (occupied_p6[copy]),
        .track_p6        (track_p6[copy]),
        .held_p6         (held_p6[copy]),
        .phase_error_p8  (phase_error_p8[copy]),
        .error_square_p8 (error_square_p8[copy]),
        .occupied_p8     (occupied_p8[copy]),
        .track_p8        (track_p8[copy]),
        .held_p8         (held_p8[copy])
      );
    end

    always_comb begin
      if (!reset) begin
        assume (free_occupied[0] == free_occupied[1]);
        assume (free_track[0] == free_track[1]);
        assume (free_held[0] == free_held[1]);
      end
    end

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
