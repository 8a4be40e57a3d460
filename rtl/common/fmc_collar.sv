// BIST collar that hands one SRAM to the March engine and checks its reads.
module fmc_collar #(
  parameter int WIDTH          = 128,
  parameter int ADDR_BITS      = 8,
  parameter int BIST_ADDR_BITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // FUNCTIONAL SIDE
  input  logic                      func_ce,
  input  logic                      func_we,
  input  logic [ADDR_BITS-1:0]      func_addr,
  input  logic [WIDTH-1:0]          func_wdata,

  // ENGINE SIDE
  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_wbit,
  input  logic                      bist_cmp,
  input  logic                      bist_expect,
  output logic                      bist_fail,

  // SRAM SIDE
  output logic                      ram_ce,
  output logic                      ram_we,
  output logic [ADDR_BITS-1:0]      ram_addr,
  output logic [WIDTH-1:0]          ram_wdata,
  input  logic [WIDTH-1:0]          ram_rdata
);

  logic in_range;
  logic read_in_range;     // last engine read reached this SRAM
  logic mismatch;

  // A smaller SRAM sits out the engine addresses above its own top word.
  if (BIST_ADDR_BITS > ADDR_BITS) begin : upper
    assign in_range = bist_addr[BIST_ADDR_BITS-1:ADDR_BITS] == '0;
  end
  else begin : full
    assign in_range = 1'b1;
  end

  // INPUT MUXES
  assign ram_ce    = bist_sel ? bist_ce && in_range : func_ce;
  assign ram_we    = bist_sel ? bist_we : func_we;
  assign ram_addr  = bist_sel ? bist_addr[ADDR_BITS-1:0] : func_addr;
  assign ram_wdata = bist_sel ? {WIDTH{bist_wbit}} : func_wdata;

  // READ CHECK
  assign mismatch = ram_rdata != {WIDTH{bist_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_sel) begin
      read_in_range <= 1'b0;
      bist_fail <= 1'b0;
    end
    else begin
      read_in_range <= in_range;
      if (bist_cmp && read_in_range && mismatch)
        bist_fail <= 1'b1;
    end
  end

endmodule
