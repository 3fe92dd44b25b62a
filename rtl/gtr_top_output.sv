// Two-entry output buffer of one detector stream. The head drives det_valid
// and det_data. SRAM read data is captured in the cycle after the read, into
// the head when it is empty or leaving and otherwise into the second entry.
module gtr_top_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [63:0] read_data,
  input  logic        det_ready,
  output logic        det_valid,
  output logic [63:0] det_data,
  output logic [1:0]  occupancy
);

  logic        head_valid;
  logic        tail_valid;
  logic [63:0] tail_data;
  logic        transfer;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign transfer = head_valid && det_ready;
  assign head_load = (transfer && tail_valid) || (capture && (!head_valid || transfer));
  assign tail_load = capture && head_valid && (transfer == tail_valid);

  // entry flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (transfer) begin
      head_valid <= tail_valid || capture;
      tail_valid <= tail_valid && capture;
    end else begin
      head_valid <= head_valid || capture;
      tail_valid <= tail_valid || (head_valid && capture);
    end
  end

  // entry data
  gtr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  gtr_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      det_data <= tail_data;
    end else begin
      det_data <= read_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= read_data;
  end

  assign det_valid = head_valid;
  assign occupancy = {1'b0, head_valid} + {1'b0, tail_valid};

  // The read rule leaves room for every capture. Checks start after the first
  // reset edge, because before it the state is arbitrary in simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    assert (!(checks_armed && reset_n) || !(capture && tail_valid && !transfer));
  end

endmodule
