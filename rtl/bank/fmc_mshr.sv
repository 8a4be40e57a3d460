// Miss table of one bank: waiting reads, missed lines without a buffer, and replies.
module fmc_mshr #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // Waiting read from the end of the tag stage
  input  logic          entry_write,
  input  logic [9:0]    entry_tag,
  input  logic          entry_beat,
  input  logic          entry_to_buffer,
  input  logic          entry_buffer,
  input  logic          entry_to_pending,
  input  logic [1:0]    entry_pending,
  input  logic [31:0]   entry_line,        // new pending line when neither link is set
  input  logic [1:0]    entry_victim,

  output logic          entry_room_one,
  output logic          entry_room_two,
  output logic          pending_room_one,
  output logic          pending_room_two,
  output logic [3:0]    pending_valid,
  output logic [127:0]  pending_lines,
  output logic [7:0]    pending_victims,
  output logic          pending_waiting,

  // Buffer allocation and fetch
  input  logic          free_valid,
  input  logic          free_buffer,
  input  logic          rr_space,
  input  logic          tag_holds_write,
  output logic          alloc_valid,
  output logic          alloc_buffer,
  output logic [31:0]   alloc_line,
  output logic          alloc_critical,
  output logic [1:0]    alloc_victim,

  // Replies
  input  logic [3:0]    buffer_beat_valid,
  input  logic          hit_ahead,         // hit beats go to the response queue in the next cycle
  input  logic          reply_space,
  output logic          reserve_reply,
  output logic          reply_valid,
  output logic          reply_buffer,
  output logic          reply_beat,
  output logic [9:0]    reply_tag,
  output logic          reply_last,
  output logic          reply_wait,

  output logic [1:0]    linked,
  output logic          empty
);

  // Miss entries
  logic [MISS_ENTRIES-1:0] valid;
  logic [9:0]              tag [MISS_ENTRIES];
  logic                    beat [MISS_ENTRIES];
  logic                    buffered [MISS_ENTRIES];   // link names a buffer, else a pending line
  logic [1:0]              link [MISS_ENTRIES];
  logic                    first_sent [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] free_first;                // lowest free entry, one-hot
  logic [MISS_ENTRIES-1:0] free_rest;

  // Pending lines
  logic [31:0]             pending_line [4];
  logic                    pending_critical [4];
  logic [1:0]              pending_victim [4];
  logic [1:0]              pending_read;
  logic [1:0]              pending_write;
  logic                    push_pending;

  // Reply pick
  logic [MISS_ENTRIES-1:0] ready;
  logic [MISS_ENTRIES-1:0] ready_after;
  logic [MISS_ENTRIES-1:0] after_last;                // entries above the last pick
  logic [MISS_ENTRIES-1:0] grant;
  logic                    pick_found;
  logic                    pick;
  logic                    new_link_buffered;
  logic [1:0]              new_link;

  // Lowest set bit, one-hot
  function automatic logic [MISS_ENTRIES-1:0] lowest(input logic [MISS_ENTRIES-1:0] vector);
    logic [MISS_ENTRIES-1:0] result;
    logic                    seen;
    seen = 1'b0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      result[index] = vector[index] && !seen;
      seen = seen || vector[index];
    end
    return result;
  endfunction

  // Bits above the lowest set bit
  function automatic logic [MISS_ENTRIES-1:0] above(input logic [MISS_ENTRIES-1:0] vector);
    logic [MISS_ENTRIES-1:0] result;
    logic                    seen;
    seen = 1'b0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      result[index] = seen;
      seen = seen || vector[index];
    end
    return result;
  endfunction

  // FREE ENTRY
  // The free entry is kept one-hot, so no index is encoded and decoded again.
  assign free_first = lowest(~valid);
  assign free_rest = ~valid & ~free_first;
  assign entry_room_one = free_first != '0;
  assign entry_room_two = free_rest != '0;

  // PENDING LINES
  // Room is read from the valid bits, so the late push from the tag compare
  // only reaches single flops.
  assign pending_room_one = pending_valid != 4'b1111;
  assign pending_room_two = !(pending_valid[0] && pending_valid[1] && pending_valid[2])
                            && !(pending_valid[0] && pending_valid[1] && pending_valid[3])
                            && !(pending_valid[0] && pending_valid[2] && pending_valid[3])
                            && !(pending_valid[1] && pending_valid[2] && pending_valid[3]);
  assign pending_waiting = pending_valid != 4'b0000;
  assign push_pending = entry_write && !entry_to_buffer && !entry_to_pending;

  for (genvar index = 0; index < 4; index++) begin : g_pending
    assign pending_lines[32*index +: 32] = pending_line[index];
    assign pending_victims[2*index +: 2] = pending_victim[index];
  end

  // ALLOCATION
  // Only one rr push per edge, and a write in the tag stage pushes at the
  // end of it, so allocation waits for that cycle to pass.
  assign alloc_valid = pending_waiting && free_valid && rr_space && !tag_holds_write;
  assign alloc_buffer = free_buffer;
  assign alloc_line = pending_line[pending_read];
  assign alloc_critical = pending_critical[pending_read];
  assign alloc_victim = pending_victim[pending_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
      pending_read <= 2'd0;
      pending_write <= 2'd0;
    end
    else begin
      if (alloc_valid) begin
        pending_valid[pending_read] <= 1'b0;
        pending_read <= pending_read + 2'd1;
      end
      if (push_pending) begin
        pending_valid[pending_write] <= 1'b1;
        pending_write <= pending_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_pending) begin
      pending_line[pending_write] <= entry_line;
      pending_critical[pending_write] <= entry_beat;
      pending_victim[pending_write] <= entry_victim;
    end
  end

  // NEW ENTRY LINK
  // A read that saw its pending line in the tag stage while that line gets
  // its buffer at this edge is linked to the buffer straight away.
  always_comb begin
    new_link_buffered = entry_to_buffer;
    new_link = {1'b0, entry_buffer};
    if (entry_to_pending) begin
      new_link = entry_pending;
      if (alloc_valid && entry_pending == pending_read) begin
        new_link_buffered = 1'b1;
        new_link = {1'b0, alloc_buffer};
      end
    end
    else if (!entry_to_buffer)
      new_link = pending_write;
  end

  // REPLY PICK
  // Round robin from the entry after the last pick. Picks wait while the
  // data stage holds a hit, whose beats would need the same queue edge.
  always_comb begin
    for (int index = 0; index < MISS_ENTRIES; index++)
      ready[index] = valid[index] && buffered[index]
                     && buffer_beat_valid[{link[index][0], first_sent[index] ? !beat[index] : beat[index]}];
  end

  assign ready_after = ready & after_last;
  assign grant = ready_after != '0 ? lowest(ready_after) : lowest(ready);
  assign pick_found = ready != '0;
  assign pick = pick_found && !hit_ahead && reply_space;
  assign reserve_reply = pick;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      after_last <= '0;
      reply_wait <= 1'b0;
      reply_valid <= 1'b0;
    end
    else begin
      reply_wait <= pick_found && !pick;
      reply_valid <= pick;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        if (pick && grant[index] && first_sent[index])
          valid[index] <= 1'b0;
        if (entry_write && free_first[index])
          valid[index] <= 1'b1;
      end
      if (pick)
        after_last <= above(grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      if (alloc_valid && valid[index] && !buffered[index] && link[index] == pending_read) begin
        buffered[index] <= 1'b1;
        link[index] <= {1'b0, alloc_buffer};
      end
      if (pick && grant[index])
        first_sent[index] <= 1'b1;
      if (entry_write && free_first[index]) begin
        tag[index] <= entry_tag;
        beat[index] <= entry_beat;
        buffered[index] <= new_link_buffered;
        link[index] <= new_link;
        first_sent[index] <= 1'b0;
      end
    end
  end

  // REPLY REGISTER
  always_ff @(posedge clk) begin
    if (pick) begin
      reply_buffer <= 1'b0;
      reply_beat <= 1'b0;
      reply_tag <= 10'd0;
      reply_last <= 1'b0;
      for (int index = 0; index < MISS_ENTRIES; index++)
        if (grant[index]) begin
          reply_buffer <= link[index][0];
          reply_beat <= first_sent[index] ? !beat[index] : beat[index];
          reply_tag <= tag[index];
          reply_last <= first_sent[index];
        end
    end
  end

  // LINKS PER BUFFER
  always_comb begin
    linked = 2'b00;
    for (int index = 0; index < MISS_ENTRIES; index++)
      if (valid[index] && buffered[index])
        linked[link[index][0]] = 1'b1;
    if (reply_valid)
      linked[reply_buffer] = 1'b1;
  end

  assign empty = valid == '0 && !pending_waiting && !reply_valid;

  // CHECKS
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the checks wait until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!entry_write || entry_room_one);
      assert (!push_pending || pending_room_one);
    end
  end

endmodule
