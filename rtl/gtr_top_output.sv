// Two-entry output buffer of one detector stream. SRAM read data is captured
// in the cycle after the read, into the entry that the write pointer selects,
// and det_data shows the entry that the read pointer selects. Only the entry
// flags and the read pointer depend on det_ready, so that the ready input,
// which arrives late in the cycle, reaches no clock-gate enable and no data
// register.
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
  logic        read_entry;
  logic        write_entry;
  logic        transfer;

  assign transfer = head_valid && det_ready;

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

  // entry pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_entry <= 1'b0;
      write_entry <= 1'b0;
    end else begin
      if (transfer) begin
        read_entry <= !read_entry;
      end
      if (capture) begin
        write_entry <= !write_entry;
      end
    end
  end

  // entry data
  logic        first_clk;
  logic        second_clk;
  logic [63:0] first_data;
  logic [63:0] second_data;

  gtr_clock_gate u_first_gate (
    .clk(clk),
    .enable(capture && !write_entry),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  gtr_clock_gate u_second_gate (
    .clk(clk),
    .enable(capture && write_entry),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= read_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= read_data;
  end

  assign det_valid = head_valid;
  assign det_data = read_entry ? second_data : first_data;
  assign occupancy = {1'b0, head_valid} + {1'b0, tail_valid};

  // The read rule leaves room for every capture, and the pointers differ
  // exactly when one entry is full. Checks start after the first reset edge,
  // because before it the state is arbitrary in simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    assert (!(checks_armed && reset_n) || !(capture && tail_valid && !transfer));
    assert (!(checks_armed && reset_n) || (read_entry != write_entry) == (head_valid && !tail_valid));
  end

endmodule
