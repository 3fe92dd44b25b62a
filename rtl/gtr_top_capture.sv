// Registers beside a tile's output pins
module gtr_top_capture (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               ipo_valid,
  input  logic [1:0]         ipo_track,
  input  logic [9:0]         ipo_sample,
  input  logic               ipo_slip,
  input  logic               ipo_slip_dir,
  input  logic signed [21:0] err_sum,
  input  logic [9:0]         err_weight,
  input  logic               sts_track_error,
  input  logic [3:0]         sts_weight_zero,
  output logic               sample_valid,
  output logic [1:0]         sample_track,
  output logic [9:0]         sample_value,
  output logic               sample_slip,
  output logic               sample_slip_direction,
  output logic signed [21:0] error_sum,
  output logic [9:0]         weight_sum,
  output logic               track_error,
  output logic [3:0]         weight_zero
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      track_error <= 1'b0;
    end else begin
      sample_valid <= ipo_valid;
      track_error <= sts_track_error;
    end
  end

  always_ff @(posedge clk) begin
    sample_track <= ipo_track;
    sample_value <= ipo_sample;
    sample_slip <= ipo_slip;
    sample_slip_direction <= ipo_slip_dir;
    error_sum <= err_sum;
    weight_sum <= err_weight;
    weight_zero <= sts_weight_zero;
  end

endmodule
