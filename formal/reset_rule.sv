// Core reset at the tile pin as the specification allows it
module gtr_reset_rule #(
  parameter int MINIMUM = 8
) (
  input logic clk,
  input logic rst_n
);

  logic       rst_n_last = 1'b0;
  logic [4:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    if (!rst_n) begin
      low_cycles <= (low_cycles == 5'(MINIMUM)) ? low_cycles : low_cycles + 5'd1;
    end else begin
      low_cycles <= '0;
    end
  end

  // The start counts as a fall, so the first reset is held for the minimum too.
  always_comb begin
    if (rst_n && !rst_n_last) begin
      assume (low_cycles >= 5'(MINIMUM));
    end
  end

endmodule
