// Reduction tree of the frame sums: row r pairs west tile r with east tile
// r + 4, then rows 0 and 1 and rows 2 and 3 pair, and the centre adds the two.
module gtr_top_tree (
  input  logic               clk,
  input  logic signed [21:0] error_sum [8],
  input  logic [9:0]         weight_sum [8],
  output logic signed [24:0] total_error,
  output logic [12:0]        total_weight
);

  logic signed [22:0] row_error [4];
  logic [10:0]        row_weight [4];
  logic signed [23:0] pair_error [2];
  logic [11:0]        pair_weight [2];

  // row sums
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      row_error[r] <= 23'(error_sum[r]) + 23'(error_sum[r + 4]);
      row_weight[r] <= 11'(weight_sum[r]) + 11'(weight_sum[r + 4]);
    end
  end

  // pairs of rows
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_error[p] <= 24'(row_error[2 * p]) + 24'(row_error[2 * p + 1]);
      pair_weight[p] <= 12'(row_weight[2 * p]) + 12'(row_weight[2 * p + 1]);
    end
  end

  // total at the centre
  always_ff @(posedge clk) begin
    total_error <= 25'(pair_error[0]) + 25'(pair_error[1]);
    total_weight <= 13'(pair_weight[0]) + 13'(pair_weight[1]);
  end

endmodule
