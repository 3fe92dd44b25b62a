// Interpolating filter, stages P2 to P6, and the interpolated-sample output registers.
// Each tap picks its window sample from one of three delay-line positions by the window
// offset and multiplies it by its coefficient. Products are summed at full width in
// groups of four and then in total, rounded to nearest with ties away from zero and saturated
// to 10 bits. The side band (occupied, track, slip, held) travels beside the data.
module gtr_tile_filter #(
  parameter int TAPS = 12
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 accept,
  input  logic                 advance,
  input  logic [TAPS+1:0][9:0] line,
  input  logic [4:0]           phase_index,
  input  logic [1:0]           window_select,
  input  logic                 occupied_p1,
  input  logic [1:0]           track_p1,
  input  logic                 slip_p1,
  input  logic                 slip_direction_p1,
  input  logic                 held_p1,
  output logic signed [9:0]    sample_p6,
  output logic                 occupied_p6,
  output logic [1:0]           track_p6,
  output logic                 held_p6,
  output logic                 ipo_valid,
  output logic [1:0]           ipo_track,
  output logic [9:0]           ipo_sample,
  output logic                 ipo_slip,
  output logic                 ipo_slip_dir
);

  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int GROUP_WIDTH = 20;
  localparam int SUM_WIDTH = 18 + $clog2(TAPS);
  localparam int SCALED_WIDTH = SUM_WIDTH - 6;

  logic                          gated_clk;
  logic signed [17:0]            product [TAPS];
  logic signed [GROUP_WIDTH-1:0] group_total [GROUPS];
  logic signed [GROUP_WIDTH-1:0] group_sum [GROUPS];
  logic signed [SUM_WIDTH-1:0]   total;
  logic signed [SUM_WIDTH-1:0]   sum;
  logic signed [SUM_WIDTH-1:0]   biased;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [9:0]             rounded;
  logic [6:2]                    occupied;
  logic [6:2][1:0]               track;
  logic [6:2]                    slip;
  logic [6:2]                    slip_direction;
  logic [6:2]                    held;

  gtr_clock_gate gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // P2 and P3
  for (genvar j = 0; j < TAPS; j++) begin : tap
    gtr_tile_tap #(
      .TAPS  (TAPS),
      .INDEX (j)
    ) unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .advance       (advance),
      .window_select (window_select),
      .phase_index   (phase_index),
      .newest        (line[j]),
      .middle        (line[j + 1]),
      .oldest        (line[j + 2]),
      .product       (product[j])
    );
  end

  // P4 group sums
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_total[g] = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < TAPS) begin
          group_total[g] = group_total[g] + GROUP_WIDTH'(product[4 * g + k]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_total[g];
    end
  end

  // P5 full sum
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + SUM_WIDTH'(group_sum[g]);
    end
  end

  always_ff @(posedge gated_clk) begin
    sum <= total;
  end

  // P6 round half away from zero and saturate
  assign biased = sum + (sum[SUM_WIDTH-1] ? SUM_WIDTH'(31) : SUM_WIDTH'(32));
  assign scaled = SCALED_WIDTH'(biased >>> 6);

  always_comb begin
    if (scaled > SCALED_WIDTH'(511)) begin
      rounded = 10'sd511;
    end else if (scaled < -SCALED_WIDTH'(512)) begin
      rounded = -10'sd512;
    end else begin
      rounded = 10'(scaled);
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_p6 <= rounded;
  end

  // side band
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      occupied <= '0;
      track <= '0;
      slip <= '0;
      slip_direction <= '0;
      held <= '0;
    end else begin
      occupied <= {occupied[5:2], occupied_p1};
      track <= {track[5:2], track_p1};
      slip <= {slip[5:2], slip_p1};
      slip_direction <= {slip_direction[5:2], slip_direction_p1};
      held <= {held[5:2], held_p1};
    end
  end

  assign occupied_p6 = occupied[6];
  assign track_p6 = track[6];
  assign held_p6 = held[6];

  // interpolated sample out
  always_ff @(posedge clk) begin
    if (reset) begin
      ipo_valid <= 1'b0;
    end else begin
      ipo_valid <= accept && occupied[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ipo_track <= 2'd0;
      ipo_sample <= 10'd0;
      ipo_slip <= 1'b0;
      ipo_slip_dir <= 1'b0;
    end else begin
      ipo_track <= track[6];
      ipo_sample <= sample_p6;
      ipo_slip <= slip[6];
      ipo_slip_dir <= slip_direction[6];
    end
  end

endmodule
