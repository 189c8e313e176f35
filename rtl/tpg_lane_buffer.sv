// Dual-clock elastic buffer between the link and core domains.
// Each pointer counts through the middle 2 x BUFFER_DEPTH codes of the 6-bit reflected Gray
// code, so every step, the wrap included, changes one bit, and crosses in Gray code through
// tpg_sync. Each side holds its pointer at the first code while its own domain or the other
// side is in reset, so both come out of any reset with the buffer empty. Each word has its
// own clock gate, opened by the write that addresses it.

module tpg_lane_buffer #(
  parameter int BUFFER_DEPTH = 30
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_core_rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [65:0] write_word,
  output logic        write_full,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,
  input  logic        read_enable,
  output logic        read_valid,
  output logic        read_nearly_full,
  output logic [65:0] read_word
);

  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH);
  localparam logic [5:0] POINTER_FIRST = 6'(32 - BUFFER_DEPTH);
  localparam logic [5:0] POINTER_LAST = 6'(31 + BUFFER_DEPTH);
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = ADDRESS_BITS'(BUFFER_DEPTH - 1);
  localparam logic [6:0] LAP_AHEAD = 7'(BUFFER_DEPTH);
  localparam logic [6:0] LAP_BEHIND = 7'(128 - BUFFER_DEPTH);
  // Up to three more words arrive before the link side sees a word that the reader frees on
  // nearly full, and a lane at the largest skew holds BUFFER_DEPTH - 4 words at its first
  // release, so nearly full begins at BUFFER_DEPTH - 3.
  localparam logic [6:0] NEAR_AHEAD = 7'(BUFFER_DEPTH - 3);
  localparam logic [6:0] NEAR_BEHIND = 7'(125 - BUFFER_DEPTH);

  if (BUFFER_DEPTH < 16 || BUFFER_DEPTH > 30) begin : depth_check
    $error("BUFFER_DEPTH must lie in 16 to 30");
  end

  function automatic logic [5:0] to_gray(logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  logic [BUFFER_DEPTH-1:0][65:0] storage;

  // pointers
  logic                    write_hold;
  logic [5:0]              write_pointer;
  logic [5:0]              write_pointer_next;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [5:0]              write_gray;
  logic [5:0]              write_gray_seen;
  logic [5:0]              write_pointer_seen;
  logic [6:0]              write_distance;

  logic                    read_hold;
  logic                    read_wait;
  logic                    read_stop;
  logic                    read_fire;
  logic [5:0]              read_pointer;
  logic [5:0]              read_pointer_next;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [5:0]              read_gray;
  logic [5:0]              read_gray_seen;
  logic [5:0]              read_pointer_seen;
  logic [6:0]              read_distance;

  // write side
  assign write_hold = !rx_rst_n | !rx_core_rst_n;
  assign write_pointer_next = (write_pointer == POINTER_LAST) ? POINTER_FIRST : write_pointer + 6'd1;

  always_ff @(posedge rx_clk) begin
    if (write_hold) begin
      write_pointer <= POINTER_FIRST;
      write_address <= '0;
      write_gray <= to_gray(POINTER_FIRST);
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_address <= (write_address == ADDRESS_LAST) ? '0 : write_address + 1'b1;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // storage words
  logic [BUFFER_DEPTH-1:0] word_clk;

  for (genvar word = 0; word < BUFFER_DEPTH; word++) begin : g_word
    tpg_clock_gate u_word_gate (
      .clk         (rx_clk),
      .enable      (write_valid && !write_hold && write_address == ADDRESS_BITS'(word)),
      .test_enable (test_mode),
      .gated_clk   (word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      storage[word] <= write_word;
    end
  end

  tpg_sync #(
    .WIDTH(6)
  ) u_read_gray_sync (
    .clk      (rx_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign read_pointer_seen = from_gray(read_gray_seen);
  assign write_distance = {1'b0, write_pointer} - {1'b0, read_pointer_seen};
  assign write_full = write_hold | (write_distance == LAP_AHEAD) | (write_distance == LAP_BEHIND);

  // read side
  // The link side clears its pointer only on rx_clk edges, so after either reset the read
  // side waits until it sees the write pointer at the first code. Until then a stopped link
  // clock leaves the pointer from before the reset, and the words behind it are old.
  assign read_hold = !core_rst_n | !core_link_rst_n;

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_wait <= 1'b1;
    end else if (write_gray_seen == to_gray(POINTER_FIRST)) begin
      read_wait <= 1'b0;
    end
  end

  assign read_stop = read_hold | read_wait;
  assign read_pointer_next = (read_pointer == POINTER_LAST) ? POINTER_FIRST : read_pointer + 6'd1;

  tpg_sync #(
    .WIDTH(6)
  ) u_write_gray_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign write_pointer_seen = from_gray(write_gray_seen);
  assign read_valid = !read_stop & (read_pointer != write_pointer_seen);
  assign read_fire = read_enable & read_valid;

  // nearly full, as the read side sees it
  assign read_distance = {1'b0, write_pointer_seen} - {1'b0, read_pointer};

  always_ff @(posedge core_clk) begin
    if (read_stop) begin
      read_nearly_full <= 1'b0;
    end else begin
      read_nearly_full <= (read_distance >= NEAR_AHEAD && read_distance <= LAP_AHEAD) | (read_distance >= NEAR_BEHIND && read_distance <= LAP_BEHIND);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_pointer <= POINTER_FIRST;
      read_address <= '0;
      read_gray <= to_gray(POINTER_FIRST);
    end else if (read_fire) begin
      read_pointer <= read_pointer_next;
      read_address <= (read_address == ADDRESS_LAST) ? '0 : read_address + 1'b1;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  // Addresses past the last word read 0, so simulation and netlist agree there.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_address == ADDRESS_BITS'(i)) begin
        read_word = storage[i];
      end
    end
  end

  // pointer checks
  // A step is judged only from a consistent pointer pair, so a random power-up state
  // before the first reset is not taken for a coding fault.
  write_gray_step: assert property (
    @(posedge rx_clk) !$past(write_hold) && $past(write_pointer) >= POINTER_FIRST && $past(write_pointer) <= POINTER_LAST && $past(write_gray) == to_gray($past(write_pointer)) && (write_gray != $past(write_gray)) |-> $onehot(write_gray ^ $past(write_gray))
  );

  read_gray_step: assert property (
    @(posedge core_clk) !$past(read_hold) && $past(read_pointer) >= POINTER_FIRST && $past(read_pointer) <= POINTER_LAST && $past(read_gray) == to_gray($past(read_pointer)) && (read_gray != $past(read_gray)) |-> $onehot(read_gray ^ $past(read_gray))
  );

  write_not_full: assert property (
    @(posedge rx_clk) write_valid |-> !write_full
  );

endmodule
