// Link-side frame lock, CRC check and buffer write.
// We capture rx_data on the falling edge of rx_clk and retime it on the rising edge, then hunt
// for the sync pattern and lock after three good headers (three bad ones drop the lock). Every
// locked frame goes to the buffer word by word, tagged with a first bit on word 0 and the CRC
// result on word 7. A word that finds the buffer full drops the rest of its frame.

module tpg_lane_align (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        write_full,
  output logic        write_valid,
  output logic [65:0] write_word,
  output logic        locked
);

  localparam logic [7:0] SYNC_PATTERN = 8'hBC;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } lock_state_t;

  function automatic logic [15:0] crc_update(logic [15:0] crc_in, logic [63:0] data);
    logic [15:0] value;
    value = crc_in;
    for (int i = 63; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? CRC_POLY : 16'h0000);
    end
    return value;
  endfunction

  // capture and retime
  logic [63:0] capture_word;
  logic [63:0] retime_word;

  always_ff @(negedge rx_clk) begin
    capture_word <= rx_data;
  end

  always_ff @(posedge rx_clk) begin
    retime_word <= capture_word;
  end

  // lock state machine
  lock_state_t state;
  lock_state_t state_next;
  logic [2:0] position;
  logic [2:0] position_next;
  logic [1:0] good_count;
  logic [1:0] good_count_next;
  logic [1:0] bad_count;
  logic [1:0] bad_count_next;
  logic       header_good;
  logic       at_header;
  logic       frame_start;

  assign header_good = retime_word[63:56] == SYNC_PATTERN;
  assign at_header = position == 3'd0;
  assign frame_start = at_header & header_good & ((state == LOCK) | ((state == VERIFY) & (good_count == 2'd2)));

  always_comb begin
    state_next = state;
    position_next = position + 3'd1;
    good_count_next = good_count;
    bad_count_next = bad_count;

    case (state)
      HUNT: begin
        if (header_good) begin
          state_next = VERIFY;
          position_next = 3'd1;
          good_count_next = 2'd1;
        end
      end

      VERIFY: begin
        if (at_header) begin
          if (!header_good) begin
            state_next = HUNT;
          end else if (good_count == 2'd2) begin
            state_next = LOCK;
            bad_count_next = 2'd0;
          end else begin
            good_count_next = good_count + 2'd1;
          end
        end
      end

      LOCK: begin
        if (at_header) begin
          if (header_good) begin
            bad_count_next = 2'd0;
          end else if (bad_count == 2'd2) begin
            state_next = HUNT;
          end else begin
            bad_count_next = bad_count + 2'd1;
          end
        end
      end

      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      state <= HUNT;
      position <= 3'd0;
      good_count <= 2'd0;
      bad_count <= 2'd0;
      locked <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      good_count <= good_count_next;
      bad_count <= bad_count_next;
      locked <= state_next == LOCK;
    end
  end

  // frame tracking
  logic frame_open;
  logic word_in_frame;

  assign word_in_frame = frame_start | (frame_open & !at_header);

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      frame_open <= 1'b0;
    end else if (at_header) begin
      frame_open <= frame_start;
    end
  end

  // CRC over the frame
  // A CRC with no reflection and no final XOR leaves zero after the message and its own CRC,
  // so word 7 is checked by running all 64 bits through and testing for zero.
  logic [15:0] crc;
  logic [15:0] crc_next;

  assign crc_next = crc_update(at_header ? CRC_INIT : crc, retime_word);

  always_ff @(posedge rx_clk) begin
    crc <= crc_next;
  end

  // write stage
  logic        stage_valid;
  logic        stage_first;
  logic        stage_error;
  logic [63:0] stage_data;
  logic        dropping;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_error <= 1'b0;
    end else begin
      stage_valid <= word_in_frame;
      stage_first <= at_header;
      stage_error <= (position == 3'd7) & (crc_next != 16'h0000);
    end
  end

  always_ff @(posedge rx_clk) begin
    stage_data <= retime_word;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      dropping <= 1'b0;
    end else if (stage_valid) begin
      dropping <= write_full | (dropping & !stage_first);
    end
  end

  assign write_valid = stage_valid & !write_full & (stage_first | !dropping);
  assign write_word = {stage_first, stage_error, stage_data};

endmodule
