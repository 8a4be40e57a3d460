// Registered broadcast of requests and shootdown markers to the four banks.
module fmc_dist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // FROM TRANSLATION
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_op,
  input  logic [31:0]          in_line,
  input  logic                 in_beat,
  input  logic [9:0]           in_tag,
  input  logic [31:0]          in_wmask,
  input  logic [5:0]           in_wbuf,
  input  logic [1:0]           in_bank,
  input  logic                 in_broadcast,   // marker for every bank

  // TO THE BANKS
  output logic [3:0]           req_valid,
  input  logic [3:0]           req_ready,
  output logic [1:0]           req_op,
  output logic [31:0]          req_line,
  output logic                 req_beat,
  output logic [9:0]           req_tag,
  output logic [31:0]          req_wmask,
  output logic [5:0]           req_wbuf,

  output logic                 empty
);

  logic [3:0] remaining;
  logic [3:0] target;
  logic       load;
  logic       payload_clock;

  // A marker stays in the register until the last bank has taken it, so
  // every bank sees it behind the same requests.
  assign remaining = req_valid & ~req_ready;
  assign in_ready = remaining == 4'b0000;
  assign empty = req_valid == 4'b0000;

  assign target = in_broadcast ? 4'b1111 : 4'b0001 << in_bank;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 4'b0000;
    else if (load)
      req_valid <= target;
    else
      req_valid <= remaining;
  end

  // The payload loads whenever the register is free, valid or not, which
  // keeps the translation compare off the clock gate enable.
  fmc_clock_gate u_gate (
    .clk        (clk),
    .enable     (in_ready),
    .test_enable(test_enable),
    .gclk       (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    req_op <= in_op;
    req_line <= in_line;
    req_beat <= in_beat;
    req_tag <= in_tag;
    req_wmask <= in_wmask;
    req_wbuf <= in_wbuf;
  end

endmodule
