// Configuration-clock side of the register port. A request is taken only when
// the previous handshake has fully ended (cfg_ack and the synchronized core
// acknowledge both low); its address, write enable and write data are loaded
// then and held, unreset, until the next request. cfg_ack follows the core's
// acknowledge, and cfg_rdata loads from the core's holding register as it rises.
module gtr_top_config_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic [7:0]  address,
  output logic        write_enable,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic reset_n;
  logic acknowledge_seen;
  logic accept;
  logic answer;

  gtr_sync u_reset_sync (
    .clk(cfg_clk),
    .async_in(cfg_rst_n),
    .sync_out(reset_n)
  );

  gtr_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  assign accept = cfg_req && !request && !cfg_ack && !acknowledge_seen && reset_n;
  assign answer = request && acknowledge_seen && !cfg_ack;

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      // The request falls whenever cfg_req is low, so one that powered up set is gone at the
      // first edge, well before the core's hold-off ends, even if cfg_rst_n comes late.
      if (accept) begin
        request <= 1'b1;
      end else if (!cfg_req) begin
        request <= 1'b0;
      end
      cfg_ack <= acknowledge_seen && ((request && cfg_req) || cfg_ack);
    end
  end

  // request registers, held for the core
  logic request_clk;

  gtr_clock_gate u_request_gate (
    .clk(cfg_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= cfg_addr;
    write_enable <= cfg_we;
    write_data <= cfg_wdata;
  end

  // read data
  logic answer_clk;

  gtr_clock_gate u_answer_gate (
    .clk(cfg_clk),
    .enable(answer || !reset_n),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!reset_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
