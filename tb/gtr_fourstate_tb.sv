// Four-state reset check of gtr_top: no control output is unknown after reset
`timescale 1ns/1ps
module gtr_fourstate_tb;

  localparam int STREAMS = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b0;
  logic [7:0] smp_valid = '0;
  logic [12:0] smp_data [STREAMS];
  logic [7:0] det_ready = '1;
  wire [7:0] det_valid;
  wire [63:0] det_data [STREAMS];
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  always #0.4705 clk = ~clk;

  initial begin
    #3.3137;
    forever #4 cfg_clk = ~cfg_clk;
  end

  gtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp0_valid(smp_valid[0]), .smp0_data(smp_data[0]),
    .smp1_valid(smp_valid[1]), .smp1_data(smp_data[1]),
    .smp2_valid(smp_valid[2]), .smp2_data(smp_data[2]),
    .smp3_valid(smp_valid[3]), .smp3_data(smp_data[3]),
    .smp4_valid(smp_valid[4]), .smp4_data(smp_data[4]),
    .smp5_valid(smp_valid[5]), .smp5_data(smp_data[5]),
    .smp6_valid(smp_valid[6]), .smp6_data(smp_data[6]),
    .smp7_valid(smp_valid[7]), .smp7_data(smp_data[7]),
    .det0_valid(det_valid[0]), .det0_data(det_data[0]), .det0_ready(det_ready[0]),
    .det1_valid(det_valid[1]), .det1_data(det_data[1]), .det1_ready(det_ready[1]),
    .det2_valid(det_valid[2]), .det2_data(det_data[2]), .det2_ready(det_ready[2]),
    .det3_valid(det_valid[3]), .det3_data(det_data[3]), .det3_ready(det_ready[3]),
    .det4_valid(det_valid[4]), .det4_data(det_data[4]), .det4_ready(det_ready[4]),
    .det5_valid(det_valid[5]), .det5_data(det_data[5]), .det5_ready(det_ready[5]),
    .det6_valid(det_valid[6]), .det6_data(det_data[6]), .det6_ready(det_ready[6]),
    .det7_valid(det_valid[7]), .det7_data(det_data[7]), .det7_ready(det_ready[7]),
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
  bit checking = 1'b0;
  int words = 0;

  // control outputs
  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < STREAMS; i++) begin
        if ($isunknown(det_valid[i])) begin
          failures++;
          if (failures <= 10) $display("ERROR %0t: det%0d_valid is %b", $time, i, det_valid[i]);
        end else if (det_valid[i] && $isunknown(det_data[i])) begin
          failures++;
          if (failures <= 10) $display("ERROR %0t: det%0d_data is %h while valid", $time, i, det_data[i]);
        end
        if (det_valid[i] === 1'b1 && det_ready[i]) begin
          words++;
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) begin
        failures++;
        if (failures <= 10) $display("ERROR %0t: cfg_ack is %b", $time, cfg_ack);
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        failures++;
        if (failures <= 10) $display("ERROR %0t: cfg_rdata is %h under cfg_ack", $time, cfg_rdata);
      end
    end
  end

  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
    if (waited >= 200) begin
      failures++;
      $display("ERROR %0t: register transfer to %h did not complete", $time, address);
    end
  endtask

  initial begin
    int reset_cycles;
    int cfg_reset_cycles;
    bit unknown_input;
    bit together;
    int track [STREAMS];
    logic [31:0] value;

    reset_cycles = 8;
    cfg_reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    unknown_input = $test$plusargs("unknown_input");
    together = $test$plusargs("together");
    for (int i = 0; i < STREAMS; i++) begin
      smp_data[i] = '0;
      track[i] = 0;
    end

    // Resets at their minimum length, with no valid sample. By default the configuration reset acts
    // first and the core reset lies inside it. With +together both start at once, so the core leaves its
    // reset before the configuration side has cleared its request register.
    if (together) begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (reset_cycles) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          repeat (cfg_reset_cycles) @(posedge cfg_clk);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join
    end else begin
      rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
      if (reset_cycles > 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      repeat (cfg_reset_cycles > 3 ? cfg_reset_cycles - 3 : 0) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    checking = 1'b1;
    repeat (64) @(posedge clk);

    // a run with samples on every stream
    transfer(1'b1, 8'h00, 32'h1, value);
    transfer(1'b0, 8'h01, 32'h0, value);
    if (value !== 32'h1) begin
      failures++;
      $display("ERROR: STATUS reads %h after the run bit is set", value);
    end
    repeat (1200) begin
      @(posedge clk);
      for (int i = 0; i < STREAMS; i++) begin
        smp_valid[i] <= unknown_input && i == 0 ? 1'bx : 1'b1;
        smp_data[i] <= {1'b0, 2'(track[i]), 10'($urandom)};
        track[i] = (track[i] + 1) % 4;
      end
    end
    @(posedge clk);
    smp_valid <= '0;
    repeat (200) @(posedge clk);
    transfer(1'b0, 8'h0A, 32'h0, value);
    if ($isunknown(value)) begin
      failures++;
      $display("ERROR: FREQ reads %h", value);
    end

    if (words == 0) begin
      failures++;
      $display("ERROR: no detector word was transferred");
    end
    $display("%0d detector words, %0d unknown outputs", words, failures);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
