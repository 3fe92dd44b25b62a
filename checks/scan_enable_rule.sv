// Tester rule for scan_en at the ports of the level under test
`timescale 1ns/10ps

module scan_enable_rule #(
  parameter real SETTLE = 9.41
) (
  input logic clock,
  input logic scan_en
);

  // The tester sets scan_en before it first starts the clock, so time zero counts as a change.
  realtime changed_at = 0.0;

  always @(scan_en) begin
    if (clock !== 1'b0)
      $fatal(1, "scan_en rule: scan_en went to %b at %0.3f ns while the clock was %b, not stopped",
             scan_en, $realtime, clock);
    changed_at = $realtime;
  end

  always @(posedge clock) begin
    if ($realtime - changed_at < SETTLE)
      $fatal(1, "scan_en rule: rising clock edge at %0.3f ns, %0.3f ns after scan_en changed, %0.3f ns needed",
             $realtime, $realtime - changed_at, SETTLE);
  end

endmodule
