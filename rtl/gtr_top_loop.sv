// Global loop filter: a proportional-integral update once per frame, with the
// integrator and the output both held to plus or minus 2^21. To fit one cycle,
// every bound test is the sign of its own sum, formed beside the sums that it
// selects, and the output is chosen among the results for the unsaturated
// integrator and for the integrator at either bound.
module gtr_top_loop (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic               strobe,
  input  logic signed [15:0] normalized_error,
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,
  input  logic signed [23:0] frequency_init,
  output logic signed [22:0] frequency
);

  localparam logic signed [24:0] BOUND = 25'sd2097152;

  logic signed [22:0] integrator;
  logic signed [23:0] scaled_error;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;

  // shifts
  assign scaled_error = {normalized_error, 8'd0};
  assign integral_step = scaled_error >>> integral_shift;
  assign proportional_step = scaled_error >>> proportional_shift;

  // Three-operand sums go through a carry-save stage first, so that each
  // becomes a single fast adder.
  function automatic logic [49:0] carry_save(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] sum;
    logic [24:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {sum, carry};
  endfunction

  function automatic logic sum_sign(input logic [49:0] pair);
    sum_sign = 1'((pair[49:25] + pair[24:0]) >> 24);
  endfunction

  logic [24:0] integrator_wide;
  logic [24:0] integral_inverse;
  logic [24:0] proportional_inverse;

  assign integrator_wide = 25'(integrator);
  assign integral_inverse = ~25'(integral_step);
  assign proportional_inverse = ~25'(proportional_step);

  // integrator and its bound tests: I - vi, I - vi - (2^21 + 1), I - vi + 2^21
  logic signed [22:0] integrator_sum;
  logic [49:0]        integrator_over_pair;
  logic [49:0]        integrator_under_pair;
  logic               integrator_high;
  logic               integrator_low;

  assign integrator_sum = 23'(25'(integrator) - 25'(integral_step));
  assign integrator_over_pair = carry_save(integrator_wide, integral_inverse, 25'(-BOUND));
  assign integrator_under_pair = carry_save(integrator_wide, integral_inverse, 25'(BOUND + 25'sd1));
  assign integrator_high = !sum_sign(integrator_over_pair);
  assign integrator_low = sum_sign(integrator_under_pair);

  // output from the unsaturated integrator: I - vi - vp and its bound tests
  logic [49:0]        direct_pair;
  logic [49:0]        direct_sum_pair;
  logic [49:0]        direct_over_pair;
  logic [49:0]        direct_under_pair;
  logic [22:0]        direct_sum;
  logic signed [22:0] direct_output;

  assign direct_pair = carry_save(integrator_wide, integral_inverse, proportional_inverse);
  assign direct_sum_pair = carry_save(direct_pair[49:25], direct_pair[24:0], 25'd2);
  assign direct_over_pair = carry_save(direct_pair[49:25], direct_pair[24:0], 25'(25'sd1 - BOUND));
  assign direct_under_pair = carry_save(direct_pair[49:25], direct_pair[24:0], 25'(BOUND + 25'sd2));
  assign direct_sum = 23'(direct_sum_pair[49:25] + direct_sum_pair[24:0]);

  always_comb begin
    if (!sum_sign(direct_over_pair)) begin
      direct_output = 23'(BOUND);
    end else if (sum_sign(direct_under_pair)) begin
      direct_output = 23'(-BOUND);
    end else begin
      direct_output = 23'(direct_sum);
    end
  end

  // output from the integrator at its upper bound
  logic signed [22:0] upper_output;

  always_comb begin
    if (proportional_step < 0) begin
      upper_output = 23'(BOUND);
    end else begin
      upper_output = 23'(BOUND - 25'(proportional_step));
    end
  end

  // output from the integrator at its lower bound
  logic signed [22:0] lower_output;

  always_comb begin
    if (proportional_step > 0) begin
      lower_output = 23'(-BOUND);
    end else begin
      lower_output = 23'(-BOUND - 25'(proportional_step));
    end
  end

  // selection
  logic signed [22:0] integrator_next;
  logic signed [22:0] frequency_next;

  always_comb begin
    if (integrator_high) begin
      integrator_next = 23'(BOUND);
      frequency_next = upper_output;
    end else if (integrator_low) begin
      integrator_next = 23'(-BOUND);
      frequency_next = lower_output;
    end else begin
      integrator_next = integrator_sum;
      frequency_next = direct_output;
    end
  end

  // start value while stopped
  logic signed [22:0] frequency_start;

  always_comb begin
    if (frequency_init > 24'sd2097152) begin
      frequency_start = 23'(BOUND);
    end else if (frequency_init < -24'sd2097152) begin
      frequency_start = 23'(-BOUND);
    end else begin
      frequency_start = 23'(frequency_init);
    end
  end

  // clocked once a frame, every cycle while stopped
  logic loop_clk;

  gtr_clock_gate u_gate (
    .clk(clk),
    .enable(strobe || !run || !reset_n),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!reset_n) begin
      integrator <= 23'sd0;
      frequency <= 23'sd0;
    end else if (!run) begin
      integrator <= frequency_start;
      frequency <= frequency_start;
    end else begin
      integrator <= integrator_next;
      frequency <= frequency_next;
    end
  end

endmodule
