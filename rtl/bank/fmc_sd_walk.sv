// Shootdown walk of one bank and the wait for its completion.
module fmc_sd_walk #(
  parameter int RR_ENTRIES = 19
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,              // marker at the end of its tag stage
  input  logic [18:0]     start_page,
  input  logic            read_issued,        // walk read of next_set took a slot
  input  logic            walk_in_tag,        // tag stage holds a walk read

  input  logic [$clog2(RR_ENTRIES+1)-1:0] rr_used,
  input  logic            rr_leave,
  input  logic [3:0]      pending_valid,
  input  logic [127:0]    pending_lines,
  input  logic [1:0]      buffer_busy,
  input  logic [63:0]     buffer_lines,

  output logic            active,
  output logic [18:0]     page,
  output logic            reading,            // sets still to read
  output logic [5:0]      next_set,
  output logic            sd_done
);

  localparam int COUNT_BITS = $clog2(RR_ENTRIES + 1);

  logic [COUNT_BITS-1:0] writes_ahead;        // rr entries queued before the marker
  logic                  page_in_pending;
  logic                  page_in_buffer;
  logic                  finished;

  // LINES OF THE PAGE STILL HELD
  always_comb begin
    page_in_pending = 1'b0;
    for (int index = 0; index < 4; index++)
      if (pending_valid[index] && pending_lines[32*index+13 +: 19] == page)
        page_in_pending = 1'b1;
  end

  always_comb begin
    page_in_buffer = 1'b0;
    for (int index = 0; index < 2; index++)
      if (buffer_busy[index] && buffer_lines[32*index+13 +: 19] == page)
        page_in_buffer = 1'b1;
  end

  assign finished = active && !reading && !walk_in_tag && !page_in_pending && !page_in_buffer
                    && writes_ahead == '0;

  // WALK STATE
  // The read of set 0 is forced at the edge that ends the marker's tag
  // stage, so the walk continues from set 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      next_set <= 6'd0;
      writes_ahead <= '0;
      sd_done <= 1'b0;
    end
    else begin
      sd_done <= finished;
      if (start) begin
        active <= 1'b1;
        reading <= 1'b1;
        next_set <= 6'd1;
        writes_ahead <= rr_used - COUNT_BITS'(rr_leave);
      end
      else begin
        if (finished)
          active <= 1'b0;
        if (read_issued) begin
          next_set <= next_set + 6'd1;
          if (next_set == 6'd63)
            reading <= 1'b0;
        end
        if (rr_leave && writes_ahead != '0)
          writes_ahead <= writes_ahead - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      page <= start_page;
  end

endmodule
