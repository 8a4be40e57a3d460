// Simulation model of the fakeram7_128x64 single-port SRAM.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  fmc_ram_model #(.WIDTH(64), .ADDR_BITS(7)) u_array (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
