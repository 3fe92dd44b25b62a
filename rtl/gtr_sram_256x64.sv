// 256x64 single-port SRAM on the platform macro
module gtr_sram_256x64 (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro drives unknown data after a cycle without access, so read_data
  // is valid only in the cycle after a read.
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
