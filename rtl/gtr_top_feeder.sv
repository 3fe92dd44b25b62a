// Sample feeder: a register at the west edge, then a stage beside the tile
module gtr_top_feeder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,
  input  logic        smp_valid,
  input  logic [12:0] smp_data,
  output logic        tile_valid,
  output logic [12:0] tile_data
);

  logic        west_valid;
  logic [12:0] west_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      west_valid <= smp_valid && run;
      tile_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= smp_data;
    tile_data <= west_data;
  end

endmodule
