// Reset synchronizer for one clock domain.
module fmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized as well as release, so the reset reaches the
  // logic two edges after the pin falls and clk must run during reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Scan takes the reset straight from the pin so that the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
