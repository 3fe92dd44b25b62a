// Packing registers of one buffer, one per track. Each holds the first five
// samples of its track's word, shifted in from the top so that the oldest ends
// in the low bits, with the position and direction of a slip. The sixth sample
// completes the word straight from the capture register.
module gtr_top_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [1:0]  sample_track,
  input  logic [9:0]  sample_value,
  input  logic        sample_slip,
  input  logic        sample_slip_direction,
  output logic        word_complete,
  output logic [63:0] word
);

  logic [2:0]  count [4];
  logic [49:0] samples [4];
  logic [2:0]  position_next [4];
  logic        direction_next [4];

  for (genvar t = 0; t < 4; t++) begin : gen_track
    logic        load;
    logic        track_clk;
    logic [2:0]  track_count;
    logic [49:0] track_samples;
    logic [2:0]  slip_position;
    logic        slip_direction;

    assign load = sample_valid && sample_track == 2'(t);

    // slip flags of the word so far
    always_comb begin
      if (sample_slip) begin
        position_next[t] = track_count + 3'd1;
        direction_next[t] = sample_slip_direction;
      end else if (track_count == 3'd0) begin
        position_next[t] = 3'd0;
        direction_next[t] = 1'b0;
      end else begin
        position_next[t] = slip_position;
        direction_next[t] = slip_direction;
      end
    end

    gtr_clock_gate u_gate (
      .clk(clk),
      .enable(load || !reset_n),
      .test_enable(scan_en),
      .gated_clk(track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (!reset_n) begin
        track_count <= 3'd0;
      end else if (track_count == 3'd5) begin
        track_count <= 3'd0;
      end else begin
        track_count <= track_count + 3'd1;
      end
    end

    always_ff @(posedge track_clk) begin
      track_samples <= {sample_value, track_samples[49:10]};
      slip_position <= position_next[t];
      slip_direction <= direction_next[t];
    end

    assign count[t] = track_count;
    assign samples[t] = track_samples;
  end

  // completed word
  assign word_complete = sample_valid && count[sample_track] == 3'd5;
  assign word = {position_next[sample_track], direction_next[sample_track], sample_value, samples[sample_track]};

endmodule
