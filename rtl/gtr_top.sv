// Halling-GTR top level: eight tiles, their sample feeders and buffers, the global loop
// and the register port. Tile i serves stream i. Row r holds west tile r and east tile
// r + 4, which share the row's broadcast stage and its first reduction adder.
module gtr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp0_valid,
  input  logic [12:0] smp0_data,
  input  logic        smp1_valid,
  input  logic [12:0] smp1_data,
  input  logic        smp2_valid,
  input  logic [12:0] smp2_data,
  input  logic        smp3_valid,
  input  logic [12:0] smp3_data,
  input  logic        smp4_valid,
  input  logic [12:0] smp4_data,
  input  logic        smp5_valid,
  input  logic [12:0] smp5_data,
  input  logic        smp6_valid,
  input  logic [12:0] smp6_data,
  input  logic        smp7_valid,
  input  logic [12:0] smp7_data,
  output logic        det0_valid,
  output logic [63:0] det0_data,
  input  logic        det0_ready,
  output logic        det1_valid,
  output logic [63:0] det1_data,
  input  logic        det1_ready,
  output logic        det2_valid,
  output logic [63:0] det2_data,
  input  logic        det2_ready,
  output logic        det3_valid,
  output logic [63:0] det3_data,
  input  logic        det3_ready,
  output logic        det4_valid,
  output logic [63:0] det4_data,
  input  logic        det4_ready,
  output logic        det5_valid,
  output logic [63:0] det5_data,
  input  logic        det5_ready,
  output logic        det6_valid,
  output logic [63:0] det6_data,
  input  logic        det6_ready,
  output logic        det7_valid,
  output logic [63:0] det7_data,
  input  logic        det7_ready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  // chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  assign scan_out = 9'd0;

  // stream ports
  logic        smp_valid [8];
  logic [12:0] smp_data [8];
  logic        det_valid [8];
  logic [63:0] det_data [8];
  logic        det_ready [8];

  assign smp_valid[0] = smp0_valid;
  assign smp_data[0] = smp0_data;
  assign det0_valid = det_valid[0];
  assign det0_data = det_data[0];
  assign det_ready[0] = det0_ready;
  assign smp_valid[1] = smp1_valid;
  assign smp_data[1] = smp1_data;
  assign det1_valid = det_valid[1];
  assign det1_data = det_data[1];
  assign det_ready[1] = det1_ready;
  assign smp_valid[2] = smp2_valid;
  assign smp_data[2] = smp2_data;
  assign det2_valid = det_valid[2];
  assign det2_data = det_data[2];
  assign det_ready[2] = det2_ready;
  assign smp_valid[3] = smp3_valid;
  assign smp_data[3] = smp3_data;
  assign det3_valid = det_valid[3];
  assign det3_data = det_data[3];
  assign det_ready[3] = det3_ready;
  assign smp_valid[4] = smp4_valid;
  assign smp_data[4] = smp4_data;
  assign det4_valid = det_valid[4];
  assign det4_data = det_data[4];
  assign det_ready[4] = det4_ready;
  assign smp_valid[5] = smp5_valid;
  assign smp_data[5] = smp5_data;
  assign det5_valid = det_valid[5];
  assign det5_data = det_data[5];
  assign det_ready[5] = det5_ready;
  assign smp_valid[6] = smp6_valid;
  assign smp_data[6] = smp6_data;
  assign det6_valid = det_valid[6];
  assign det6_data = det_data[6];
  assign det_ready[6] = det6_ready;
  assign smp_valid[7] = smp7_valid;
  assign smp_data[7] = smp7_data;
  assign det7_valid = det_valid[7];
  assign det7_data = det_data[7];
  assign det_ready[7] = det7_ready;

  // reset, frame counter and centre strobe
  logic reset_n;
  logic centre_reset_n;
  logic centre_strobe;

  gtr_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .tile_reset_n(centre_reset_n),
    .strobe(centre_strobe)
  );

  // register port
  logic        request;
  logic [7:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] holding_data;

  gtr_top_config_port u_config_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .address(request_address),
    .write_enable(request_write),
    .write_data(request_data),
    .acknowledge(acknowledge),
    .read_data(holding_data)
  );

  logic               run;
  logic [31:0]        track_enable;
  logic [9:0]         slice_level;
  logic [3:0]         track_kp;
  logic [3:0]         track_ki;
  logic [3:0]         global_kp;
  logic [3:0]         global_ki;
  logic [3:0]         average_shift;
  logic [3:0]         weight_shift;
  logic [21:0]        threshold;
  logic [23:0]        frequency_init;
  logic [15:0]        coast_length;
  logic [15:0]        reacquire_length;
  logic [7:0]         track_error;
  logic [7:0]         overflow;
  logic [31:0]        weight_zero;
  logic [31:0]        drops [8];
  logic signed [22:0] frequency;

  gtr_top_registers u_registers (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request_level(request),
    .address(request_address),
    .write_enable(request_write),
    .write_data(request_data),
    .acknowledge(acknowledge),
    .read_data(holding_data),
    .track_error(track_error),
    .overflow(overflow),
    .weight_zero(weight_zero),
    .drops(drops),
    .frequency(frequency),
    .run(run),
    .track_enable(track_enable),
    .slice_level(slice_level),
    .track_kp(track_kp),
    .track_ki(track_ki),
    .global_kp(global_kp),
    .global_ki(global_ki),
    .average_shift(average_shift),
    .weight_shift(weight_shift),
    .threshold(threshold),
    .frequency_init(frequency_init),
    .coast_length(coast_length),
    .reacquire_length(reacquire_length)
  );

  // row broadcast stages
  logic               tile_reset_n [8];
  logic signed [22:0] tile_frequency [8];
  logic               tile_strobe [8];

  for (genvar r = 0; r < 4; r++) begin : gen_row
    logic               row_reset_n;
    logic signed [22:0] row_frequency;
    logic               row_strobe;

    gtr_top_row u_row (
      .clk(clk),
      .tile_reset_in_n(centre_reset_n),
      .frequency_in(frequency),
      .strobe_in(centre_strobe),
      .tile_reset_n(row_reset_n),
      .frequency(row_frequency),
      .strobe(row_strobe)
    );

    assign tile_reset_n[r] = row_reset_n;
    assign tile_reset_n[r + 4] = row_reset_n;
    assign tile_frequency[r] = row_frequency;
    assign tile_frequency[r + 4] = row_frequency;
    assign tile_strobe[r] = row_strobe;
    assign tile_strobe[r + 4] = row_strobe;
  end

  // tiles with their feeders, capture registers and buffers
  logic signed [21:0] error_sum [8];
  logic [9:0]         weight_sum [8];

  for (genvar i = 0; i < 8; i++) begin : gen_tile
    logic        feed_valid;
    logic [12:0] feed_data;
    logic        ipo_valid;
    logic [1:0]  ipo_track;
    logic [9:0]  ipo_sample;
    logic        ipo_slip;
    logic        ipo_slip_dir;
    logic [21:0] err_sum;
    logic [9:0]  err_weight;
    logic        sts_track_error;
    logic [3:0]  sts_weight_zero;
    logic        sample_valid;
    logic [1:0]  sample_track;
    logic [9:0]  sample_value;
    logic        sample_slip;
    logic        sample_slip_direction;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    gtr_top_feeder u_feeder (
      .clk(clk),
      .reset_n(reset_n),
      .run(run),
      .smp_valid(smp_valid[i]),
      .smp_data(smp_data[i]),
      .tile_valid(feed_valid),
      .tile_data(feed_data)
    );

    gtr_tile u_tile (
      .clk(clk),
      .rst_n(tile_reset_n[i]),
      .smp_valid(feed_valid),
      .smp_data(feed_data),
      .frq_word(24'(tile_frequency[i])),
      .frq_strobe(tile_strobe[i]),
      .set_run(run),
      .set_enable(track_enable[4 * i +: 4]),
      .set_level(slice_level),
      .set_kp(track_kp),
      .set_ki(track_ki),
      .set_avg_shift(average_shift),
      .set_weight_shift(weight_shift),
      .set_threshold(threshold),
      .set_coast(coast_length),
      .set_reacq(reacquire_length),
      .ipo_valid(ipo_valid),
      .ipo_track(ipo_track),
      .ipo_sample(ipo_sample),
      .ipo_slip(ipo_slip),
      .ipo_slip_dir(ipo_slip_dir),
      .err_sum(err_sum),
      .err_weight(err_weight),
      .sts_track_error(sts_track_error),
      .sts_weight_zero(sts_weight_zero),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(tile_scan_out)
    );

    gtr_top_capture u_capture (
      .clk(clk),
      .reset_n(reset_n),
      .ipo_valid(ipo_valid),
      .ipo_track(ipo_track),
      .ipo_sample(ipo_sample),
      .ipo_slip(ipo_slip),
      .ipo_slip_dir(ipo_slip_dir),
      .err_sum(err_sum),
      .err_weight(err_weight),
      .sts_track_error(sts_track_error),
      .sts_weight_zero(sts_weight_zero),
      .sample_valid(sample_valid),
      .sample_track(sample_track),
      .sample_value(sample_value),
      .sample_slip(sample_slip),
      .sample_slip_direction(sample_slip_direction),
      .error_sum(error_sum[i]),
      .weight_sum(weight_sum[i]),
      .track_error(track_error[i]),
      .weight_zero(weight_zero[4 * i +: 4])
    );

    gtr_top_buffer u_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .sample_valid(sample_valid),
      .sample_track(sample_track),
      .sample_value(sample_value),
      .sample_slip(sample_slip),
      .sample_slip_direction(sample_slip_direction),
      .det_ready(det_ready[i]),
      .det_valid(det_valid[i]),
      .det_data(det_data[i]),
      .drops(drops[i]),
      .overflow(overflow[i])
    );
  end

  // global loop
  logic signed [24:0] total_error;
  logic [12:0]        total_weight;
  logic signed [15:0] normalized_error;

  gtr_top_tree u_tree (
    .clk(clk),
    .error_sum(error_sum),
    .weight_sum(weight_sum),
    .total_error(total_error),
    .total_weight(total_weight)
  );

  gtr_top_normalizer u_normalizer (
    .clk(clk),
    .total_error(total_error),
    .total_weight(total_weight),
    .normalized_error(normalized_error)
  );

  gtr_top_loop u_loop (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .run(run),
    .strobe(centre_strobe),
    .normalized_error(normalized_error),
    .proportional_shift(global_kp),
    .integral_shift(global_ki),
    .frequency_init(frequency_init),
    .frequency(frequency)
  );

endmodule
