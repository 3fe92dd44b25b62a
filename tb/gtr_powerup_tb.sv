// Power-up check of the register port with a request register that powers up set
`timescale 1ns/1ps
module gtr_powerup_tb;

  localparam int STREAMS = 8;

  // settings at 0x02 to 0x09
  function automatic logic [31:0] setting_default(input logic [7:0] setting_address);
    case (setting_address)
      8'h02: return 32'hFFFF_FFFF;
      8'h03: return 32'd200;
      8'h04: return 32'h0000_00F8;
      8'h05: return 32'h0000_0082;
      8'h06: return 32'h0000_0054;
      8'h07: return 32'd8192;
      8'h09: return 32'h0040_0400;
      default: return 32'h0;
    endcase
  endfunction

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b1;
  wire [7:0] det_valid;
  wire [63:0] det_data [STREAMS];
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  // 941 ps at the 1 ps resolution
  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  always #4 cfg_clk = ~cfg_clk;

  gtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp0_valid(1'b0), .smp0_data(13'd0),
    .smp1_valid(1'b0), .smp1_data(13'd0),
    .smp2_valid(1'b0), .smp2_data(13'd0),
    .smp3_valid(1'b0), .smp3_data(13'd0),
    .smp4_valid(1'b0), .smp4_data(13'd0),
    .smp5_valid(1'b0), .smp5_data(13'd0),
    .smp6_valid(1'b0), .smp6_data(13'd0),
    .smp7_valid(1'b0), .smp7_data(13'd0),
    .det0_valid(det_valid[0]), .det0_data(det_data[0]), .det0_ready(1'b1),
    .det1_valid(det_valid[1]), .det1_data(det_data[1]), .det1_ready(1'b1),
    .det2_valid(det_valid[2]), .det2_data(det_data[2]), .det2_ready(1'b1),
    .det3_valid(det_valid[3]), .det3_data(det_data[3]), .det3_ready(1'b1),
    .det4_valid(det_valid[4]), .det4_data(det_data[4]), .det4_ready(1'b1),
    .det5_valid(det_valid[5]), .det5_data(det_data[5]), .det5_ready(1'b1),
    .det6_valid(det_valid[6]), .det6_data(det_data[6]), .det6_ready(1'b1),
    .det7_valid(det_valid[7]), .det7_data(det_data[7]), .det7_ready(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  int failures = 0;
  int delay_ns = 150;
  logic [7:0] address = 8'h00;
  logic [31:0] data = 32'h1;

  // power-up state
  // Icarus starts every other register unknown. The core's two synchronizers start at 0, as rst_n is
  // low and no request has been seen yet, because an unknown one would leave the unreset acknowledge
  // unknown until the request falls.
  initial begin
    void'($value$plusargs("delay_ns=%d", delay_ns));
    void'($value$plusargs("address=%h", address));
    void'($value$plusargs("data=%h", data));
    dut.u_config_port.u_reset_sync.first_stage = 1'b1;
    dut.u_config_port.u_reset_sync.second_stage = 1'b1;
    dut.u_config_port.request = 1'b1;
    dut.u_config_port.cfg_ack = 1'b0;
    dut.u_config_port.u_acknowledge_sync.first_stage = 1'b0;
    dut.u_config_port.u_acknowledge_sync.second_stage = 1'b0;
    dut.u_config_port.write_enable = 1'b1;
    dut.u_config_port.address = address;
    dut.u_config_port.write_data = data;
    dut.u_registers.acknowledge = 1'b0;
    dut.u_registers.u_request_sync.first_stage = 1'b0;
    dut.u_registers.u_request_sync.second_stage = 1'b0;
    dut.u_reset.u_reset_sync.first_stage = 1'b0;
    dut.u_reset.u_reset_sync.second_stage = 1'b0;
  end

  // cfg_ack rises only while cfg_req is high
  logic last_cfg_ack = 1'b0;
  logic last_cfg_req = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_ack !== 1'b0 && last_cfg_ack === 1'b0 && last_cfg_req !== 1'b1) begin
      failures++;
      $display("ERROR %0.3f ns: cfg_ack is %b while cfg_req is low", $realtime, cfg_ack);
    end
    last_cfg_ack <= cfg_ack;
    last_cfg_req <= cfg_req;
  end

  task automatic read_register(input logic [7:0] read_address, output logic [31:0] value);
    int waited;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= read_address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
    if (waited >= 200) begin
      failures++;
      value = 'x;
      $display("ERROR %0.3f ns: a read of address %h did not complete", $realtime, read_address);
    end
  endtask

  task automatic expect_register(input logic [7:0] read_address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(read_address, value);
    if (value !== expected) begin
      failures++;
      $display("ERROR %0.3f ns: address %h reads %h after both resets, default %h", $realtime, read_address, value,
               expected);
    end
  endtask

  initial begin
    real released;

    // core reset from power-up for 8 cycles, then the configuration reset after the delay
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    #(delay_ns);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // defaults once the port is idle
    repeat (8) @(posedge cfg_clk);
    expect_register(8'h00, 32'h0);
    expect_register(8'h01, 32'h0);
    for (int setting = 2; setting <= 9; setting++) begin
      expect_register(8'(setting), setting_default(8'(setting)));
    end

    $display("request %h to %h at power-up, rst_n released at %0.3f ns, cfg_rst_n %0d ns later: %0d errors",
             data, address, released, delay_ns, failures);
    if (failures == 0) begin
      $display("POWERUP PASS");
    end else begin
      $display("POWERUP FAIL");
    end
    $finish;
  end

endmodule
