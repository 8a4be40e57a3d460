// APB registers with a synchronized mirror of core status and the BIST command handshake.
module fmc_apb (
  // APB DOMAIN
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CORE DOMAIN
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [4:0]   bist_engine_fail,
  input  logic [14:0]  bist_engine_sram,
  input  logic         sd_busy,
  input  logic         command_allowed,
  output logic         command
);

  localparam logic [31:0] IDENTIFIER = 32'h464D4301;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST = 10'h003;
  localparam logic [9:0] WORD_BISTTOP = 10'h004;

  // CORE SIDE OF THE HANDSHAKE
  logic        request_core;
  logic        acknowledge;
  logic        drop;

  // APB SIDE
  logic        request;
  logic        ready_q;
  logic        acknowledge_apb;
  logic        acknowledge_seen;
  logic        drop_held;
  logic [5:0]  status_sync;
  logic        core_in_reset;
  logic        core_ready_apb;
  logic        running_apb;
  logic        done_apb;
  logic        done_seen;      // results captured
  logic        sd_busy_apb;
  logic [4:0]  result_fail;
  logic [14:0] result_sram;
  logic        dropped;
  logic        handover_busy;
  logic        access_write;
  logic        command_write;
  logic        command_refused;
  logic [31:0] status_word;
  logic [31:0] bist_word;
  logic [31:0] bisttop_word;
  logic [31:0] read_value;
  logic        mapped;

  // COMMAND ACKNOWLEDGE
  // These flops have no reset, so a core reset never leaves the APB side
  // waiting. A command that arrives while the core is in reset or busy is
  // answered with drop set.
  fmc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
    if (request_core && !acknowledge)
      drop <= !(core_rst_n && command_allowed);
  end

  assign command = core_rst_n && command_allowed && request_core && !acknowledge;

  // STATUS SYNCHRONIZERS
  fmc_sync #(
    .WIDTH(6)
  ) u_status_sync (
    .clk(apb_pclk),
    .d  ({sd_busy, bist_done, bist_running, core_ready, core_rst_n, acknowledge}),
    .q  (status_sync)
  );

  assign acknowledge_apb = status_sync[0];
  assign core_in_reset = !status_sync[1];
  assign core_ready_apb = status_sync[2];
  assign running_apb = status_sync[3];
  assign done_apb = status_sync[4];
  assign sd_busy_apb = status_sync[5];

  // COMMAND ANSWER
  // The core holds drop still while its acknowledge is high, so it is taken
  // under the synchronized acknowledge and used one cycle later.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n)
      acknowledge_seen <= 1'b0;
    else
      acknowledge_seen <= acknowledge_apb;
  end

  always_ff @(posedge apb_pclk) begin
    if (acknowledge_apb)
      drop_held <= drop;
  end

  // BIST RESULTS
  // The core clears bist_done and the results at one edge, and the
  // synchronized flag stays high for two more cycles, so the results are
  // captured only at its rise, while the core holds them still. They are
  // shown from the next cycle. These copies of core state are not cleared
  // by the APB reset.
  always_ff @(posedge apb_pclk) begin
    done_seen <= done_apb;
    if (done_apb && !done_seen) begin
      result_fail <= bist_engine_fail;
      result_sram <= bist_engine_sram;
    end
  end

  assign bist_word = done_seen ? {1'b0, result_sram[11:9], 1'b0, result_sram[8:6], 1'b0, result_sram[5:3], 1'b0, result_sram[2:0], 3'b000, result_fail, 3'b000, 5'b11111} : '0;
  assign bisttop_word = done_seen ? {29'd0, result_sram[14:12]} : '0;
  assign status_word = {25'd0, sd_busy_apb, dropped, done_seen && result_fail != '0, done_seen, running_apb, core_ready_apb, core_in_reset};

  // REGISTER ACCESS
  // Read data is registered while psel is high, so it is ready in the access
  // phase with no wait state. pready is gated with the reset so that it falls
  // in the first reset cycle, before its flop has seen the reset, and no
  // transfer completes into registers that are being cleared.
  assign apb_pready = ready_q && apb_rst_n;
  assign access_write = apb_psel && apb_penable && apb_pwrite && apb_pready;
  assign command_write = access_write && apb_paddr[11:2] == WORD_CTRL && apb_pwdata[0];
  assign handover_busy = request || acknowledge_apb || acknowledge_seen;
  assign command_refused = handover_busy || core_in_reset || !core_ready_apb || running_apb;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (apb_paddr[11:2])
      WORD_ID:
        read_value = IDENTIFIER;
      WORD_CTRL:
        read_value = '0;
      WORD_STATUS:
        read_value = status_word;
      WORD_BIST:
        read_value = bist_word;
      WORD_BISTTOP:
        read_value = bisttop_word;
      default:
        mapped = 1'b0;
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      request <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      ready_q <= 1'b1;

      if (apb_psel) begin
        apb_prdata <= read_value;
        apb_pslverr <= !mapped;
      end

      // handshake
      if (command_write && !command_refused)
        request <= 1'b1;
      else if (request && acknowledge_seen)
        request <= 1'b0;

      if ((command_write && command_refused) || (request && acknowledge_seen && drop_held))
        dropped <= 1'b1;
      else if (access_write && apb_paddr[11:2] == WORD_STATUS && apb_pwdata[5])
        dropped <= 1'b0;
    end
  end

endmodule
