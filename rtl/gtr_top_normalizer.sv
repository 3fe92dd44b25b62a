// Normalizer: the frame's error sum E divided by its weight sum W.
// W is shifted until its leading one sits at bit 12 (E by the same amount), a
// 64-entry table gives the seed x0, and one Newton step forms
// E x0 (2 - W x0) over four stages, each product split into two halves.
module gtr_top_normalizer (
  input  logic               clk,
  input  logic signed [24:0] total_error,
  input  logic [12:0]        total_weight,
  output logic signed [15:0] normalized_error
);

  // leading-one shift
  logic [12:0]        weight_by_8;
  logic [12:0]        weight_by_4;
  logic [12:0]        weight_by_2;
  logic [12:0]        weight_by_1;
  logic signed [24:0] error_by_8;
  logic signed [24:0] error_by_4;
  logic signed [24:0] error_by_2;
  logic signed [24:0] error_by_1;

  always_comb begin
    weight_by_8 = total_weight;
    error_by_8 = total_error;
    if (total_weight[12:5] == 8'd0) begin
      weight_by_8 = total_weight << 8;
      error_by_8 = total_error <<< 8;
    end

    weight_by_4 = weight_by_8;
    error_by_4 = error_by_8;
    if (weight_by_8[12:9] == 4'd0) begin
      weight_by_4 = weight_by_8 << 4;
      error_by_4 = error_by_8 <<< 4;
    end

    weight_by_2 = weight_by_4;
    error_by_2 = error_by_4;
    if (weight_by_4[12:11] == 2'd0) begin
      weight_by_2 = weight_by_4 << 2;
      error_by_2 = error_by_4 <<< 2;
    end

    weight_by_1 = weight_by_2;
    error_by_1 = error_by_2;
    if (!weight_by_2[12]) begin
      weight_by_1 = weight_by_2 << 1;
      error_by_1 = error_by_2 <<< 1;
    end
  end

  // stage 5: m, E1, x0 and the zero flag
  // E1 cannot overflow 25 bits: |ph| <= 1024 in every sample, so |E| <= 1024 W.
  logic [12:0]        mantissa;
  logic signed [24:0] shifted_error;
  logic [9:0]         seed;
  logic               zero_5;

  always_ff @(posedge clk) begin
    mantissa <= weight_by_1;
    shifted_error <= error_by_1;
    seed <= gtr_seed_pkg::seed(int'(weight_by_1[11:6]));
    zero_5 <= total_weight == 13'd0;
  end

  // stage 6: partial products of W x0 and E1 x0
  logic [17:0]        weight_product_high;
  logic [17:0]        weight_product_low;
  logic signed [29:0] error_product_high;
  logic signed [29:0] error_product_low;
  logic               zero_6;

  always_ff @(posedge clk) begin
    weight_product_high <= 18'(mantissa) * 18'(seed[9:5]);
    weight_product_low <= 18'(mantissa) * 18'(seed[4:0]);
    error_product_high <= 30'(shifted_error) * 30'($signed({1'b0, seed[9:5]}));
    error_product_low <= 30'(shifted_error) * 30'($signed({1'b0, seed[4:0]}));
    zero_6 <= zero_5;
  end

  // stage 7: A and T16, B18
  logic [22:0]        weight_product;
  logic [15:0]        correction_next;
  logic signed [17:0] scaled_error_next;
  logic [15:0]        correction;
  logic signed [17:0] scaled_error;
  logic               zero_7;

  assign weight_product = (23'(weight_product_high) << 5) + 23'(weight_product_low);
  assign correction_next = 16'((24'h800000 - 24'(weight_product)) >> 8);
  assign scaled_error_next = 18'(((35'(error_product_high) <<< 5) + 35'(error_product_low)) >>> 16);

  always_ff @(posedge clk) begin
    correction <= correction_next;
    scaled_error <= scaled_error_next;
    zero_7 <= zero_6;
  end

  // stage 8: partial products of B18 T16
  logic signed [25:0] result_product_high;
  logic signed [25:0] result_product_low;
  logic               zero_8;

  always_ff @(posedge clk) begin
    result_product_high <= 26'(scaled_error) * 26'($signed({1'b0, correction[15:8]}));
    result_product_low <= 26'(scaled_error) * 26'($signed({1'b0, correction[7:0]}));
    zero_8 <= zero_7;
  end

  // stage 9: ne
  logic signed [15:0] result;

  assign result = 16'(((34'(result_product_high) <<< 8) + 34'(result_product_low)) >>> 16);

  always_ff @(posedge clk) begin
    if (zero_8) begin
      normalized_error <= 16'sd0;
    end else begin
      normalized_error <= result;
    end
  end

endmodule
