// Behavioural single-port SRAM shared by the fakeram simulation models.
module fmc_ram_model #(
  parameter int WIDTH     = 128,
  parameter int ADDR_BITS = 8
) (
  output logic [WIDTH-1:0]     rd_out,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic                 we_in,
  input  logic [WIDTH-1:0]     wd_in,
  input  logic                 clk,
  input  logic                 ce_in
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] fault_mask = '0;

  // FAULT INJECTION
  // +fmc_sram_fault=TEXT sticks bit 0 of every word read at 1 in each
  // instance whose path contains TEXT.
  string path = $sformatf("%m");
  string pattern;

  initial begin
    if ($value$plusargs("fmc_sram_fault=%s", pattern) && pattern.len() > 0)
      for (int first = 0; first + pattern.len() <= path.len(); first++)
        if (path.substr(first, first + pattern.len() - 1) == pattern)
          fault_mask[0] = 1'b1;
    if (fault_mask[0])
      $display("%s: bit 0 stuck at 1", path);
  end

  // ACCESS
  // Read data is unknown after a cycle without ce_in, as in the kit's
  // model, so logic must take it in the cycle after the read.
  always @(posedge clk) begin
    if (ce_in === 1'b0)
      rd_out <= 'x;
    else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in | fault_mask;
      end
      else
        rd_out <= memory[addr_in] | fault_mask;
    end
    else begin
      // unknown control spoils every word
      for (int word = 0; word < DEPTH; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
