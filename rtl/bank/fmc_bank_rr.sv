// In-order remote queue for fetches and write-throughs of one bank.
module fmc_bank_rr (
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
  output logic [3:0]  used,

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

  // Eight entries in all, the output register included. While the bank
  // holds at most five writes that have not left on rr, a write or fetch
  // never waits for room here (two fetches at most, one push per edge), so a
  // stalled remote port holds up no read hit. The top keeps to that limit.
  localparam int ENTRIES = 8;
  localparam int DEPTH = ENTRIES - 1;
  localparam int WIDTH = 32 + 1 + 1 + 10 + 32 + 6;

  logic [WIDTH:0]   queue [DEPTH];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [2:0]       count;
  logic [WIDTH:0]   push_entry;
  logic             output_free;
  logic             load;
  logic [2:0]       count_added;
  logic [3:0]       used_kept;            // before an entry leaves

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == 3'(DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  assign push_entry = {push_write, push_line, push_beat, push_buf, push_tag, push_wmask, push_wbuf};

  // Pushes always enter the queue, and one that goes straight to the output
  // register is skipped on the read side, so rr_ready reaches only the
  // output register enable and the pointers.
  assign leave = rr_valid && rr_ready;
  assign output_free = !rr_valid || rr_ready;
  assign load = output_free && (count != 3'd0 || push_valid);
  assign count_added = count + 3'(push_valid);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      rr_write <= 1'b0;
    end
    else if (output_free) begin
      rr_valid <= count != 3'd0 || push_valid;
      if (load)
        rr_write <= count != 3'd0 ? queue[read_index][WIDTH] : push_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      {rr_line, rr_beat, rr_buf, rr_tag, rr_wmask, rr_wbuf} <= count != 3'd0 ? queue[read_index][WIDTH-1:0]
                                                                              : push_entry[WIDTH-1:0];
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (push_valid)
      queue[write_index] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 3'd0;
      write_index <= 3'd0;
      count <= 3'd0;
    end
    else begin
      if (load)
        read_index <= next_index(read_index);
      if (push_valid)
        write_index <= next_index(write_index);
      count <= load ? count_added - 3'd1 : count_added;
    end
  end

  // SPACE ACCOUNTING
  // A write counts from its issue. A fetch counts from its push, which is
  // why both callers ask for two free entries. rr_ready arrives late, so it
  // only picks between two sums.
  assign used_kept = used + 4'(reserve) + 4'(push_valid && !push_write) - 4'(unreserve);

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= 4'd0;
    else
      used <= leave ? used_kept - 4'd1 : used_kept;
  end

  assign space = used <= 4'(ENTRIES - 2);

  // CHECKS
  always @(posedge clk)
    if (rst_n)
      assert (used <= 4'(ENTRIES));

endmodule
