// Core-side frame reader with two frame banks.
// We load the idle bank word by word as soon as the buffer has words, and the frame becomes
// valid when word 7 arrives without a CRC error. Each release compares the idle frame's tag
// with the released one, swaps an equal frame in, drops an older one and keeps a newer one.
// Between releases a frame that is not newer than the last released tag is dropped at once.
// Before the first release after a core reset the held frame is dropped whenever the buffer
// is nearly full, so the frame met by that release is never more than a few crossings old.

module tpg_lane_reader (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         core_link_rst_n,

  input  logic         rel_valid,
  input  logic [7:0]   rel_tag,

  input  logic         read_valid,
  input  logic         read_nearly_full,
  input  logic [65:0]  read_word,
  output logic         read_enable,

  output logic         crossing_start,
  output logic         crossing_valid,
  output logic [479:0] frame_fields,

  output logic         event_crc_error,
  output logic         event_partial_frame,
  output logic         event_missing_frame,
  output logic         event_stale_frame
);

  function automatic logic tag_newer(logic [7:0] tag, logic [7:0] reference);
    logic [7:0] distance;
    distance = tag - reference;
    return (distance != 8'd0) && (distance <= 8'd128);
  endfunction

  // release input register
  logic       release_valid;
  logic [7:0] release_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_valid <= 1'b0;
      release_tag <= 8'd0;
    end else begin
      release_valid <= rel_valid;
      release_tag <= rel_tag;
    end
  end

  // word decode
  logic        word_first;
  logic        word_error;
  logic [63:0] word_data;
  logic        read_fire;
  logic        store;
  logic [2:0]  store_position;
  logic        load_complete;
  logic        load_open;
  logic [2:0]  load_position;
  logic        idle_valid;

  assign word_first = read_word[65];
  assign word_error = read_word[64];
  assign word_data = read_word[63:0];

  assign read_enable = !idle_valid;
  assign read_fire = read_enable & read_valid;
  assign store = read_fire & (word_first | load_open);
  assign store_position = word_first ? 3'd0 : load_position;
  assign load_complete = store & (store_position == 3'd7);

  // frame banks
  // Frame bits F[503:16] are kept, which holds the tag and the 24 channel fields but not the
  // sync pattern or the CRC. Bank bit i holds F[i + 16], so that each bank register is named
  // from bit 0 in synthesis and in the reference read alike.
  logic [1:0][487:0] bank_frame;
  logic          active_bank;

  // Each word of each bank has its own clock gate, opened by the store that fills it.
  logic [7:0] word_clk [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar position = 0; position < 8; position++) begin : g_word
      tpg_clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      (store && active_bank != 1'(b) && store_position == 3'(position)),
        .test_enable (test_mode),
        .gated_clk   (word_clk[b][position])
      );
    end

    always_ff @(posedge word_clk[b][0]) begin
      bank_frame[b][487:432] <= word_data[55:0];
    end

    for (genvar position = 1; position < 7; position++) begin : g_middle
      always_ff @(posedge word_clk[b][position]) begin
        bank_frame[b][495 - 64 * position -: 64] <= word_data;
      end
    end

    always_ff @(posedge word_clk[b][7]) begin
      bank_frame[b][47:0] <= word_data[63:16];
    end
  end

  logic [495:16] active_frame;
  logic [7:0]    idle_tag;

  assign active_frame = bank_frame[active_bank][479:0];
  assign idle_tag = bank_frame[!active_bank][487:480];

  for (genvar c = 0; c < 24; c++) begin : field_map
    assign frame_fields[20 * c +: 20] = active_frame[495 - 20 * c -: 20];
  end

  // load state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_link_rst_n) begin
      load_open <= 1'b0;
      load_position <= 3'd0;
    end else if (store) begin
      load_open <= store_position != 3'd7;
      load_position <= store_position + 3'd1;
    end
  end

  // release decision
  logic       idle_match;
  logic       idle_older;
  logic       idle_stale;
  logic [7:0] last_tag;
  logic       last_tag_valid;

  assign idle_match = idle_valid & (idle_tag == release_tag);
  assign idle_older = idle_valid & (idle_tag != release_tag) & !tag_newer(idle_tag, release_tag);
  assign idle_stale = idle_valid & (last_tag_valid ? !tag_newer(idle_tag, last_tag) : read_nearly_full);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_bank <= 1'b0;
      idle_valid <= 1'b0;
      last_tag <= 8'd0;
      last_tag_valid <= 1'b0;
      crossing_start <= 1'b0;
      crossing_valid <= 1'b0;
    end else begin
      crossing_start <= release_valid;

      if (release_valid) begin
        last_tag <= release_tag;
        last_tag_valid <= 1'b1;
        crossing_valid <= idle_match;
      end

      if (release_valid && idle_match) begin
        active_bank <= !active_bank;
      end

      if (release_valid) begin
        if (idle_match || idle_older) begin
          idle_valid <= 1'b0;
        end else if (load_complete && !word_error) begin
          idle_valid <= 1'b1;
        end
      end else if (idle_stale) begin
        idle_valid <= 1'b0;
      end else if (load_complete && !word_error) begin
        idle_valid <= 1'b1;
      end
    end
  end

  // event pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_crc_error <= 1'b0;
      event_partial_frame <= 1'b0;
      event_missing_frame <= 1'b0;
      event_stale_frame <= 1'b0;
    end else begin
      event_crc_error <= load_complete & word_error;
      event_partial_frame <= read_fire & word_first & load_open;
      event_missing_frame <= release_valid & !idle_match;
      event_stale_frame <= release_valid ? idle_older : idle_stale;
    end
  end

  // load checks
  // The word count is kept for the assertion only.
`ifndef SYNTHESIS
  logic [3:0] words_loaded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_link_rst_n) begin
      words_loaded <= 4'd0;
    end else if (read_fire) begin
      words_loaded <= word_first ? 4'd1 : words_loaded + 4'd1;
    end
  end

  frame_eight_words: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    load_complete |-> (words_loaded == 4'd7) && !word_first
  );
`endif

  no_read_into_full_bank: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    read_fire |-> !idle_valid && core_link_rst_n
  );

endmodule
