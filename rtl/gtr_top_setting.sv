// One setting register, clocked only when written or in reset
module gtr_top_setting #(
  parameter int                 WIDTH = 32,
  parameter logic [WIDTH-1:0]   DEFAULT = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] setting
);

  logic setting_clk;

  gtr_clock_gate u_gate (
    .clk(clk),
    .enable(load || !reset_n),
    .test_enable(scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!reset_n) begin
      setting <= DEFAULT;
    end else begin
      setting <= value;
    end
  end

endmodule
