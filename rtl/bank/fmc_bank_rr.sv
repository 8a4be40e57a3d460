// In-order remote queue for fetches and write-throughs of one bank.
module fmc_bank_rr #(
  // The top holds at most 16 writes per bank between its host port and its
  // remote port. A write at issue then meets at most 15 other writes and 2
  // fetches (one per fill buffer) here, and a fetch meets at most 16 writes
  // and 1 fetch. The space check asks for two free entries, so 16 + 3
  // entries let no write or fetch wait here while the remote port is stalled.
  parameter int ENTRIES = 19            // output register included
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,           // write issued, pushes at the end of its tag stage
  input  logic        unreserve,         // write cancelled in its tag stage
  input  logic        push_valid,
  input  logic        push_write,
  input  logic [31:0] push_line,
  input  logic        push_beat,
  input  logic        push_buf,
  input  logic [9:0]  push_tag,
  input  logic [31:0] push_wmask,
  input  logic [5:0]  push_wbuf,
  output logic        space,             // room for a reservation and a fetch together
  output logic [$clog2(ENTRIES+1)-1:0] used,

  output logic        rr_valid,
  input  logic        rr_ready,
  output logic        rr_write,
  output logic [31:0] rr_line,
  output logic        rr_beat,
  output logic        rr_buf,
  output logic [9:0]  rr_tag,
  output logic [31:0] rr_wmask,
  output logic [5:0]  rr_wbuf,
  output logic        leave
);

  localparam int DEPTH = ENTRIES - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int WIDTH = 32 + 1 + 1 + 10 + 32 + 6;

  logic [WIDTH:0]            queue [DEPTH];
  logic [INDEX_BITS-1:0]     read_index;
  logic [INDEX_BITS-1:0]     write_index;
  logic [COUNT_BITS-1:0]     count;
  logic [WIDTH:0]            push_entry;
  logic                      output_free;
  logic                      load;
  logic [COUNT_BITS-1:0]     count_added;
  logic [COUNT_BITS-1:0]     used_kept;     // before an entry leaves

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  assign push_entry = {push_write, push_line, push_beat, push_buf, push_tag, push_wmask, push_wbuf};

  // Pushes always enter the queue, and one that goes straight to the output
  // register is skipped on the read side, so rr_ready reaches only the
  // output register enable and the pointers.
  assign leave = rr_valid && rr_ready;
  assign output_free = !rr_valid || rr_ready;
  assign load = output_free && (count != '0 || push_valid);
  assign count_added = count + COUNT_BITS'(push_valid);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      rr_write <= 1'b0;
    end
    else if (output_free) begin
      rr_valid <= count != '0 || push_valid;
      if (load)
        rr_write <= count != '0 ? queue[read_index][WIDTH] : push_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      {rr_line, rr_beat, rr_buf, rr_tag, rr_wmask, rr_wbuf} <= count != '0 ? queue[read_index][WIDTH-1:0]
                                                                           : push_entry[WIDTH-1:0];
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (push_valid)
      queue[write_index] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end
    else begin
      if (load)
        read_index <= next_index(read_index);
      if (push_valid)
        write_index <= next_index(write_index);
      count <= load ? count_added - 1'b1 : count_added;
    end
  end

  // SPACE ACCOUNTING
  // A write counts from its issue and a fetch from its push. Both can be
  // added at one edge, so either caller needs two free entries. rr_ready
  // arrives late, so it only picks between two sums.
  assign used_kept = used + COUNT_BITS'(reserve) + COUNT_BITS'(push_valid && !push_write) - COUNT_BITS'(unreserve);

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= leave ? used_kept - 1'b1 : used_kept;
  end

  assign space = used <= COUNT_BITS'(ENTRIES - 2);

  // CHECKS
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the checks wait until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen)
      assert (used <= COUNT_BITS'(ENTRIES));
  end

endmodule
