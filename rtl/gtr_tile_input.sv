// Tile pin registers, sample acceptance and the expected-track counter.
// Every input port is registered here, the reset too. A registered sample is accepted when it
// is valid, the run bit is set and its track field matches the expected track, and the whole
// sample pipeline advances on that cycle only. The accept signal, or'ed with the reset, is
// the enable of every clock gate in the tile.
module gtr_tile_input (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                smp_valid,
  input  logic [12:0]         smp_data,
  input  logic [23:0]         frq_word,
  input  logic                frq_strobe,
  input  logic                set_run,
  input  logic [3:0]          set_enable,
  input  logic [9:0]          set_level,
  input  logic [3:0]          set_kp,
  input  logic [3:0]          set_ki,
  input  logic [3:0]          set_avg_shift,
  input  logic [3:0]          set_weight_shift,
  input  logic [21:0]         set_threshold,
  input  logic [15:0]         set_coast,
  input  logic [15:0]         set_reacq,
  output logic                reset,
  output logic                accept,
  output logic                advance,
  output logic [9:0]          sample,
  output logic                erasure,
  output logic [1:0]          track,
  output logic signed [23:0]  frequency,
  output logic                strobe,
  output logic [3:0]          enable,
  output logic [9:0]          level,
  output logic [3:0]          kp,
  output logic [3:0]          ki,
  output logic [3:0]          avg_shift,
  output logic [3:0]          weight_shift,
  output logic [21:0]         threshold,
  output logic [15:0]         coast_length,
  output logic [15:0]         reacq_length,
  output logic                sts_track_error
);

  logic       reset_n;
  logic       run;
  logic       valid;
  logic [1:0] expected;
  logic       match;

  // reset pin register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // control pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      valid <= 1'b0;
      strobe <= 1'b0;
      frequency <= '0;
    end else begin
      run <= set_run;
      valid <= smp_valid;
      strobe <= frq_strobe;
      frequency <= frq_word;
    end
  end

  // data and settings pin registers
  always_ff @(posedge clk) begin
    sample <= smp_data[9:0];
    track <= smp_data[11:10];
    erasure <= smp_data[12];
    enable <= set_enable;
    level <= set_level;
    kp <= set_kp;
    ki <= set_ki;
    avg_shift <= set_avg_shift;
    weight_shift <= set_weight_shift;
    threshold <= set_threshold;
    coast_length <= set_coast;
    reacq_length <= set_reacq;
  end

  // accept rule
  assign match = track == expected;
  assign accept = valid && run && match && !reset;
  assign advance = accept || reset;

  // expected track
  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= 2'd0;
    end else if (accept) begin
      expected <= expected + 2'd1;
    end
  end

  // discarded sample
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_track_error <= 1'b0;
    end else begin
      sts_track_error <= valid && run && !match;
    end
  end

endmodule
