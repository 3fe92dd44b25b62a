// Halling-GTR tile: four interleaved tracks of timing recovery.
// Samples are accepted in track order and run through a fixed pipeline (P1 to P12) that
// advances only on an accepted sample: phase accumulation and window control, interpolating
// filter, slicer and phase detector, reliability estimator, residual loop and frame sums.
// Per-track state is kept in rings that rotate with the accepted samples, and every pipeline
// register sits behind a clock gate enabled by the accept or the reset.
module gtr_tile #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [12:0] smp_data,
  input  logic [23:0] frq_word,
  input  logic        frq_strobe,
  input  logic        set_run,
  input  logic [3:0]  set_enable,
  input  logic [9:0]  set_level,
  input  logic [3:0]  set_kp,
  input  logic [3:0]  set_ki,
  input  logic [3:0]  set_avg_shift,
  input  logic [3:0]  set_weight_shift,
  input  logic [21:0] set_threshold,
  input  logic [15:0] set_coast,
  input  logic [15:0] set_reacq,
  output logic        ipo_valid,
  output logic [1:0]  ipo_track,
  output logic [9:0]  ipo_sample,
  output logic        ipo_slip,
  output logic        ipo_slip_dir,
  output logic [21:0] err_sum,
  output logic [9:0]  err_weight,
  output logic        sts_track_error,
  output logic [3:0]  sts_weight_zero,
  input  logic        scan_en,
  // chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic                 reset;
  logic                 accept;
  logic                 advance;
  logic [9:0]           sample;
  logic                 erasure;
  logic [1:0]           track;
  logic signed [23:0]   frequency;
  logic                 strobe;
  logic [3:0]           enable;
  logic [9:0]           level;
  logic [3:0]           kp;
  logic [3:0]           ki;
  logic [3:0]           avg_shift;
  logic [3:0]           weight_shift;
  logic [21:0]          threshold;
  logic [15:0]          coast_length;
  logic [15:0]          reacq_length;
  logic signed [22:0]   residual;
  logic [4:0]           phase_index;
  logic [1:0]           window_select;
  logic                 slip_p1;
  logic                 slip_direction_p1;
  logic                 held_p1;
  logic                 occupied_p1;
  logic [1:0]           track_p1;
  logic [TAPS+1:0][9:0] line;
  logic signed [9:0]    sample_p6;
  logic                 occupied_p6;
  logic [1:0]           track_p6;
  logic                 held_p6;
  logic signed [11:0]   phase_error_p8;
  logic [21:0]          error_square_p8;
  logic                 occupied_p8;
  logic [1:0]           track_p8;
  logic                 held_p8;
  logic signed [11:0]   phase_error_p9;
  logic                 occupied_p9;
  logic                 held_p9;
  logic                 weight_zero;
  logic                 move;
  logic                 move_down;
  logic signed [11:0]   phase_error_p10;
  logic [7:0]           weight_p10;
  logic                 occupied_p10;

  assign scan_out = 4'd0;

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
    .set_kp           (set_kp),
    .set_ki           (set_ki),
    .set_avg_shift    (set_avg_shift),
    .set_weight_shift (set_weight_shift),
    .set_threshold    (set_threshold),
    .set_coast        (set_coast),
    .set_reacq        (set_reacq),
    .reset            (reset),
    .accept           (accept),
    .advance          (advance),
    .sample           (sample),
    .erasure          (erasure),
    .track            (track),
    .frequency        (frequency),
    .strobe           (strobe),
    .enable           (enable),
    .level            (level),
    .kp               (kp),
    .ki               (ki),
    .avg_shift        (avg_shift),
    .weight_shift     (weight_shift),
    .threshold        (threshold),
    .coast_length     (coast_length),
    .reacq_length     (reacq_length),
    .sts_track_error  (sts_track_error)
  );

  gtr_tile_phase phase (
    .clk            (clk),
    .scan_en        (scan_en),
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
    .scan_en (scan_en),
    .reset   (reset),
    .advance (advance),
    .sample  (sample),
    .line    (line)
  );

  gtr_tile_filter #(
    .TAPS (TAPS)
  ) filter (
    .clk               (clk),
    .scan_en           (scan_en),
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
    .ipo_valid         (ipo_valid),
    .ipo_track         (ipo_track),
    .ipo_sample        (ipo_sample),
    .ipo_slip          (ipo_slip),
    .ipo_slip_dir      (ipo_slip_dir)
  );

  gtr_tile_detector detector (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .advance         (advance),
    .level           (level),
    .sample_p6       (sample_p6),
    .occupied_p6     (occupied_p6),
    .track_p6        (track_p6),
    .held_p6         (held_p6),
    .phase_error_p8  (phase_error_p8),
    .error_square_p8 (error_square_p8),
    .occupied_p8     (occupied_p8),
    .track_p8        (track_p8),
    .held_p8         (held_p8)
  );

  gtr_tile_reliability reliability (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .advance         (advance),
    .level           (level),
    .avg_shift       (avg_shift),
    .weight_shift    (weight_shift),
    .threshold       (threshold),
    .phase_error_p8  (phase_error_p8),
    .error_square_p8 (error_square_p8),
    .occupied_p8     (occupied_p8),
    .track_p8        (track_p8),
    .held_p8         (held_p8),
    .phase_error_p9  (phase_error_p9),
    .occupied_p9     (occupied_p9),
    .held_p9         (held_p9),
    .weight_zero     (weight_zero),
    .move            (move),
    .move_down       (move_down),
    .phase_error_p10 (phase_error_p10),
    .weight_p10      (weight_p10),
    .occupied_p10    (occupied_p10),
    .sts_weight_zero (sts_weight_zero)
  );

  gtr_tile_loop loop (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .advance        (advance),
    .kp             (kp),
    .ki             (ki),
    .coast_length   (coast_length),
    .reacq_length   (reacq_length),
    .phase_error_p9 (phase_error_p9),
    .occupied_p9    (occupied_p9),
    .held_p9        (held_p9),
    .weight_zero    (weight_zero),
    .move           (move),
    .move_down      (move_down),
    .residual       (residual)
  );

  gtr_tile_frame frame (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .accept          (accept),
    .advance         (advance),
    .strobe          (strobe),
    .phase_error_p10 (phase_error_p10),
    .weight_p10      (weight_p10),
    .occupied_p10    (occupied_p10),
    .err_sum         (err_sum),
    .err_weight      (err_weight)
  );

endmodule
