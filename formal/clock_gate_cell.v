// Kit clock-gating cell, left empty so that clock_enables.tcl can take its place
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule
