// Sample buffer of one tile. Completed words go through a write register into
// a 256-word SRAM used as a FIFO, and reads take the cycles without a write.
// When the track-0 word of a group completes, the group of four words is
// written, dropped (fewer than four words free) or replaced by four marker
// words (after a drop), and the drop counter counts the words it lost.
module gtr_top_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [1:0]  sample_track,
  input  logic [9:0]  sample_value,
  input  logic        sample_slip,
  input  logic        sample_slip_direction,
  input  logic        det_ready,
  output logic        det_valid,
  output logic [63:0] det_data,
  output logic [31:0] drops,
  output logic        overflow
);

  localparam logic [63:0] MARKER_WORD = {3'd7, 61'd0};

  logic        word_complete;
  logic [63:0] word;

  gtr_top_packer u_packer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_track(sample_track),
    .sample_value(sample_value),
    .sample_slip(sample_slip),
    .sample_slip_direction(sample_slip_direction),
    .word_complete(word_complete),
    .word(word)
  );

  // group decision
  logic [8:0] level;
  logic       write_valid;
  logic       group_start;
  logic       group_drop;
  logic       group_marker;
  logic       drop;
  logic       marker;
  logic       marker_owed;
  logic       store;
  logic       lost;
  logic       full;

  assign group_start = word_complete && sample_track == 2'd0;

  always_comb begin
    if (group_start) begin
      drop = level > 9'd252;
      marker = level <= 9'd252 && marker_owed;
    end else begin
      drop = group_drop;
      marker = group_marker;
    end
  end

  assign store = word_complete && !drop;
  assign lost = group_start && (drop || marker);
  assign full = group_start && drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_drop <= 1'b0;
      group_marker <= 1'b0;
      marker_owed <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (group_start) begin
        group_drop <= drop;
        group_marker <= marker;
        marker_owed <= drop;
      end
      overflow <= full;
    end
  end

  // drop counter, four words a group
  logic [29:0] drop_groups;
  logic        drop_clk;

  gtr_clock_gate u_drop_gate (
    .clk(clk),
    .enable(lost || !reset_n),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!reset_n) begin
      drop_groups <= 30'd0;
    end else begin
      drop_groups <= drop_groups + 30'd1;
    end
  end

  assign drops = {drop_groups, 2'b00};

  // write register
  logic [63:0] write_data;
  logic        write_clk;

  gtr_clock_gate u_write_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (marker) begin
      write_data <= MARKER_WORD;
    end else begin
      write_data <= word;
    end
  end

  // FIFO control
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       read;
  logic       read_last;
  logic [1:0] occupancy;

  assign read = !write_valid && level != 9'd0 && (occupancy + {1'b0, read_last}) < 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_last <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
    end else begin
      write_valid <= store;
      read_last <= read;
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      level <= level + 9'(store) - 9'(read);
    end
  end

  // SRAM
  logic [63:0] read_data;

  gtr_sram_256x64 u_sram (
    .clk(clk),
    .access(write_valid || read),
    .write(write_valid),
    .address(write_valid ? write_pointer : read_pointer),
    .write_data(write_data),
    .read_data(read_data)
  );

  gtr_top_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .capture(read_last),
    .read_data(read_data),
    .det_ready(det_ready),
    .det_valid(det_valid),
    .det_data(det_data),
    .occupancy(occupancy)
  );

  // The level agrees with the pointers and never exceeds the SRAM. Checks start
  // after the first reset edge, because before it the state is arbitrary in
  // simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    assert (!(checks_armed && reset_n) || level <= 9'd256);
    assert (!(checks_armed && reset_n) || level[7:0] == write_pointer - read_pointer + 8'(write_valid));
  end

endmodule
