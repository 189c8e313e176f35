// APB slave and register file of the top.
// The APB side holds each transfer's address, data and direction and raises req. The
// core side sees req through tpg_sync, does the access on a top register, a lane's
// configuration bus or a template port, and answers with ack, which returns through two
// synchronizer stages and two more registers. The core-in-reset flag reaches the APB state
// machine in fewer stages than ack, so a transfer caught by a core reset ends with PSLVERR.

module tpg_apb_regs (
  // APB side
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              test_mode,
  input  logic              core_active_n,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic [11:0]       release_delay,
  input  logic [7:0]        lane_lock,
  input  logic [7:0]        lane_error,
  input  logic              aligned,
  input  logic [3:0]        metal_revision,

  // lane configuration buses
  output logic [7:0]        cfg_valid,
  output logic              cfg_write,
  output logic [6:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [7:0]        cfg_ready,
  input  logic [7:0][31:0]  cfg_rdata,

  // template ports
  output logic [7:0]        tpl_access_valid,
  output logic              tpl_access_write,
  output logic [7:0]        tpl_access_addr,
  output logic [31:0]       tpl_access_wdata,
  input  logic [7:0]        tpl_access_done,
  input  logic [7:0][31:0]  tpl_access_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5450_4731;

  logic        req;
  logic        ack;
  logic [31:0] core_rdata;

  // core reset flag
  // Plain registers on purpose: the flag is already held asserted by its reset synchronizer.
  logic core_active_stage1;
  logic core_active_stage2;
  logic core_in_reset;

  always_ff @(posedge apb_clk) begin
    core_active_stage1 <= core_active_n;
    core_active_stage2 <= core_active_stage1;
  end

  assign core_in_reset = ~core_active_stage2;

  // acknowledge stages
  // They reset to "acknowledge seen", so after an APB reset no request starts before
  // the core side has dropped ack.
  logic ack_sync;
  logic ack_stage3;
  logic ack_stage4;

  tpg_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (apb_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ack_stage3 <= 1'b1;
      ack_stage4 <= 1'b1;
    end else begin
      ack_stage3 <= ack_sync;
      ack_stage4 <= ack_stage3;
    end
  end

  // transfer hold registers, loaded in the setup phase
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;

  logic hold_clk;

  tpg_clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (apb_psel && !apb_penable),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= apb_paddr[15:2];
    hold_wdata <= apb_pwdata;
    hold_write <= apb_pwrite;
  end

  // APB state machine
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  apb_state_t apb_state;
  logic       access_phase;

  assign access_phase = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      case (apb_state)
        APB_IDLE: begin
          if (access_phase && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access_phase && !ack_stage4) begin
            req <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (core_in_reset) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_RELEASE;
          end else if (ack_stage4) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= hold_write ? 32'd0 : core_rdata;
            apb_state <= APB_RELEASE;
          end
        end
        APB_RELEASE: begin
          if (!ack_stage4) begin
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // request synchronizer
  logic req_sync;

  tpg_sync #(.WIDTH(1)) u_req_sync (
    .clk      (core_clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // command registers
  // They take the held APB fields only when a new request is seen, which keeps the
  // crossing qualified by req.
  logic [15:2] command_addr;
  logic [31:0] command_wdata;
  logic        command_write;
  logic        command_load;

  logic command_clk;

  tpg_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (command_load),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_addr <= hold_addr;
    command_wdata <= hold_wdata;
    command_write <= hold_write;
  end

  // address decode
  logic       select_top;
  logic       select_lane;
  logic       select_template;
  logic [2:0] decode_lane;

  assign select_top = command_addr[15:12] == 4'h0;
  assign select_lane = command_addr[15:12] == 4'h1;
  assign select_template = command_addr[15:13] == 3'b010;
  assign decode_lane = select_lane ? command_addr[11:9] : command_addr[12:10];

  // top register read
  logic [31:0] top_rdata;

  always_comb begin
    case (command_addr[11:2])
      10'd0: top_rdata = BLOCK_ID;
      10'd1: top_rdata = {20'd0, release_delay};
      10'd2: top_rdata = {15'd0, aligned, lane_error, lane_lock};
      10'd3: top_rdata = {28'd0, metal_revision};
      default: top_rdata = 32'd0;
    endcase
  end

  // shared lane and template fields
  assign cfg_write = command_write;
  assign cfg_addr = command_addr[8:2];
  assign cfg_wdata = command_wdata;
  assign tpl_access_write = command_write;
  assign tpl_access_addr = command_addr[9:2];
  assign tpl_access_wdata = command_wdata;

  // core state machine
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_LANE,
    CORE_TEMPLATE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        req_seen;
  logic [2:0]  access_lane;

  assign command_load = (core_state == CORE_IDLE) & req_sync & ~req_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      req_seen <= 1'b1;
      ack <= 1'b0;
      cfg_valid <= 8'd0;
      tpl_access_valid <= 8'd0;
      release_delay <= 12'd0;
    end else begin
      cfg_valid <= 8'd0;
      tpl_access_valid <= 8'd0;
      case (core_state)
        CORE_IDLE: begin
          if (command_load) begin
            req_seen <= 1'b1;
            core_state <= CORE_DECODE;
          end else if (!req_sync) begin
            req_seen <= 1'b0;
          end
        end
        CORE_DECODE: begin
          if (select_lane) begin
            cfg_valid[decode_lane] <= 1'b1;
            core_state <= CORE_LANE;
          end else if (select_template) begin
            tpl_access_valid[decode_lane] <= 1'b1;
            core_state <= CORE_TEMPLATE;
          end else begin
            if (select_top && command_write && command_addr[11:2] == 10'd1) begin
              release_delay <= command_wdata[11:0];
            end
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_LANE: begin
          if (cfg_ready[access_lane]) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_TEMPLATE: begin
          if (tpl_access_done[access_lane]) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            req_seen <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE) begin
      access_lane <= decode_lane;
    end
  end

  // read data
  // No reset here: an answer that the core finished just before its own reset must
  // still reach the bus intact.
  logic read_clk;

  tpg_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (core_state inside {CORE_DECODE, CORE_LANE, CORE_TEMPLATE}),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_state == CORE_DECODE) begin
      core_rdata <= select_top ? top_rdata : 32'd0;
    end else if (core_state == CORE_LANE) begin
      core_rdata <= cfg_rdata[access_lane];
    end else begin
      core_rdata <= tpl_access_rdata[access_lane];
    end
  end

endmodule
