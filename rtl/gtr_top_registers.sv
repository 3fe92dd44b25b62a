// Core side of the register port: settings, status and the read mux. A
// request is taken when its synchronized level is high and the acknowledge is
// low, outside reset and after a hold-off of 64 cycles that follows it. The
// acknowledge and the read-data holding register have no reset, so a transfer
// already taken completes through a core reset.
module gtr_top_registers (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               request_level,
  input  logic [7:0]         address,
  input  logic               write_enable,
  input  logic [31:0]        write_data,
  output logic               acknowledge,
  output logic [31:0]        read_data,
  input  logic [7:0]         track_error,
  input  logic [7:0]         overflow,
  input  logic [31:0]        weight_zero,
  input  logic [31:0]        drops [8],
  input  logic signed [22:0] frequency,
  output logic               run,
  output logic [31:0]        track_enable,
  output logic [9:0]         slice_level,
  output logic [3:0]         track_kp,
  output logic [3:0]         track_ki,
  output logic [3:0]         global_kp,
  output logic [3:0]         global_ki,
  output logic [3:0]         average_shift,
  output logic [3:0]         weight_shift,
  output logic [21:0]        threshold,
  output logic [23:0]        frequency_init,
  output logic [15:0]        coast_length,
  output logic [15:0]        reacquire_length
);

  localparam logic [7:0]  ADDRESS_CTRL = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h01;
  localparam logic [7:0]  ADDRESS_TRACK_ENABLE = 8'h02;
  localparam logic [7:0]  ADDRESS_SLICE_LEVEL = 8'h03;
  localparam logic [7:0]  ADDRESS_TRACK_LOOP = 8'h04;
  localparam logic [7:0]  ADDRESS_GLOBAL_LOOP = 8'h05;
  localparam logic [7:0]  ADDRESS_RELIABILITY = 8'h06;
  localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h07;
  localparam logic [7:0]  ADDRESS_FREQ_INIT = 8'h08;
  localparam logic [7:0]  ADDRESS_COAST = 8'h09;
  localparam logic [7:0]  ADDRESS_FREQ = 8'h0A;
  localparam logic [7:0]  ADDRESS_WEIGHT_ZERO = 8'h0B;
  localparam logic [7:0]  ADDRESS_ID = 8'h0C;
  localparam logic [31:0] BLOCK_ID = 32'h47545201;

  // hold-off after reset
  logic [5:0] holdoff_count;
  logic       holdoff_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff_count <= 6'd0;
      holdoff_done <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 6'd1;
      holdoff_done <= holdoff_count == 6'd63;
    end
  end

  // request and acknowledge
  logic request_seen;
  logic accept;
  logic taking;

  gtr_sync u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  assign taking = reset_n && holdoff_done;
  assign accept = request_seen && !acknowledge && taking;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen && (acknowledge || taking);
  end

  // write decode
  logic write_access;
  logic setting_address;
  logic setting_write;
  logic write_refused;
  logic status_clear;

  assign write_access = accept && write_enable;
  assign setting_address = address >= ADDRESS_TRACK_ENABLE && address <= ADDRESS_COAST;
  assign setting_write = write_access && setting_address && !run;
  assign write_refused = write_access && setting_address && run;
  assign status_clear = write_access && address == ADDRESS_STATUS;

  // run bit and sticky status
  logic write_error;
  logic track_error_seen;
  logic overflow_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      write_error <= 1'b0;
      track_error_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      if (write_access && address == ADDRESS_CTRL) begin
        run <= write_data[0];
      end
      write_error <= (write_error && !(status_clear && write_data[1])) || write_refused;
      track_error_seen <= (track_error_seen && !(status_clear && write_data[2])) || track_error != 8'd0;
      overflow_seen <= (overflow_seen && !(status_clear && write_data[3])) || overflow != 8'd0;
    end
  end

  // settings
  gtr_top_setting #(
    .WIDTH(32),
    .DEFAULT(32'hFFFFFFFF)
  ) u_track_enable (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_TRACK_ENABLE),
    .value(write_data),
    .setting(track_enable)
  );

  gtr_top_setting #(
    .WIDTH(10),
    .DEFAULT(10'd200)
  ) u_slice_level (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_SLICE_LEVEL),
    .value(write_data[9:0]),
    .setting(slice_level)
  );

  gtr_top_setting #(
    .WIDTH(8),
    .DEFAULT({4'd15, 4'd8})
  ) u_track_loop (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_TRACK_LOOP),
    .value(write_data[7:0]),
    .setting({track_ki, track_kp})
  );

  gtr_top_setting #(
    .WIDTH(8),
    .DEFAULT({4'd8, 4'd2})
  ) u_global_loop (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_GLOBAL_LOOP),
    .value(write_data[7:0]),
    .setting({global_ki, global_kp})
  );

  gtr_top_setting #(
    .WIDTH(8),
    .DEFAULT({4'd5, 4'd4})
  ) u_reliability (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_RELIABILITY),
    .value(write_data[7:0]),
    .setting({weight_shift, average_shift})
  );

  gtr_top_setting #(
    .WIDTH(22),
    .DEFAULT(22'd8192)
  ) u_threshold (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_THRESHOLD),
    .value(write_data[21:0]),
    .setting(threshold)
  );

  gtr_top_setting #(
    .WIDTH(24),
    .DEFAULT(24'd0)
  ) u_frequency_init (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_FREQ_INIT),
    .value(write_data[23:0]),
    .setting(frequency_init)
  );

  gtr_top_setting #(
    .WIDTH(32),
    .DEFAULT({16'd64, 16'd1024})
  ) u_coast (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(setting_write && address == ADDRESS_COAST),
    .value(write_data),
    .setting({reacquire_length, coast_length})
  );

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDRESS_CTRL: read_value = {31'd0, run};
      ADDRESS_STATUS: read_value = {28'd0, overflow_seen, track_error_seen, write_error, run};
      ADDRESS_TRACK_ENABLE: read_value = track_enable;
      ADDRESS_SLICE_LEVEL: read_value = {22'd0, slice_level};
      ADDRESS_TRACK_LOOP: read_value = {24'd0, track_ki, track_kp};
      ADDRESS_GLOBAL_LOOP: read_value = {24'd0, global_ki, global_kp};
      ADDRESS_RELIABILITY: read_value = {24'd0, weight_shift, average_shift};
      ADDRESS_THRESHOLD: read_value = {10'd0, threshold};
      ADDRESS_FREQ_INIT: read_value = {8'd0, frequency_init};
      ADDRESS_COAST: read_value = {reacquire_length, coast_length};
      ADDRESS_FREQ: read_value = 32'(frequency);
      ADDRESS_WEIGHT_ZERO: read_value = weight_zero;
      ADDRESS_ID: read_value = BLOCK_ID;
      default: begin
        if (address[7:3] == 5'b00010) begin
          read_value = drops[address[2:0]];
        end
      end
    endcase
  end

  // read-data holding register
  logic holding_clk;

  gtr_clock_gate u_holding_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    read_data <= read_value;
  end

endmodule
