// Two fill buffers that collect fetched lines and hold them until reuse.
module fmc_fill (
  input  logic          clk,
  input  logic          rst_n,

  // Fill beats from the top
  input  logic          fill_valid,
  input  logic          fill_buf,
  input  logic          fill_last,
  input  logic [255:0]  fill_data,

  // Allocation by the miss table
  input  logic          alloc_valid,
  input  logic          alloc_buffer,
  input  logic [31:0]   alloc_line,
  input  logic          alloc_critical,
  input  logic [1:0]    alloc_victim,

  // Stale marking
  input  logic          write_mark,        // write at the end of its tag stage
  input  logic [31:0]   write_line,
  input  logic          page_mark,         // shootdown marker at the end of its tag stage
  input  logic [18:0]   mark_page,
  input  logic          sd_active,
  input  logic [18:0]   sd_page,
  input  logic          stale_all,         // BIST drain

  // Install
  input  logic          install_start,     // tag write of the install
  input  logic          install_start_buffer,
  input  logic          install_done,      // data write of the install
  input  logic          install_done_buffer,

  input  logic [1:0]    linked,            // a waiting read or reply still uses the buffer
  input  logic          pending_waiting,   // a missed line waits for a buffer

  // Reply read port
  input  logic          reply_buffer,
  input  logic          reply_beat,
  output logic [255:0]  reply_data,

  // Buffer state, buffer 1 in the upper part of each vector
  output logic [1:0]    busy,
  output logic [1:0]    stale,
  output logic [1:0]    installing,
  output logic [1:0]    full,
  output logic [3:0]    beat_valid,
  output logic [63:0]   lines,
  output logic [3:0]    victims,
  output logic [1023:0] data,              // beat 1 above beat 0 in each line

  output logic          free_valid,
  output logic          free_buffer,
  output logic          install_request,
  output logic          install_request_buffer
);

  logic         fill_seen_valid;
  logic         fill_seen_buf;
  logic         fill_seen_last;
  logic [255:0] fill_seen_data;
  logic         alloc_stale;
  logic [1:0]   can_install;
  logic         request_seen;
  logic         request_seen_buffer;

  // FILL BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_seen_valid <= 1'b0;
    else
      fill_seen_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_seen_buf <= fill_buf;
      fill_seen_last <= fill_last;
      fill_seen_data <= fill_data;
    end
  end

  // A buffer allocated during a shootdown of its page is stale at once. One
  // allocated at the edge that ends the marker's tag stage does not yet see
  // the shootdown as active, so the marker's own page is checked too.
  assign alloc_stale = (sd_active && alloc_line[31:13] == sd_page)
                       || (page_mark && alloc_line[31:13] == mark_page);

  // BUFFERS
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic [31:0]  line;
    logic         critical;
    logic [1:0]   victim;
    logic [1:0]   beats;
    logic [255:0] beat_data [2];
    logic         stale_free;
    logic         fill_here;
    logic         fill_slot;
    logic         write_hit;
    logic         page_hit;
    logic         allocated;

    assign allocated = alloc_valid && alloc_buffer == 1'(index);
    assign full[index] = beats == 2'b11;

    // A stale buffer leaves once its beats are in and its reads answered,
    // so it never waits for a later miss to push it out.
    assign stale_free = busy[index] && stale[index] && full[index] && !installing[index] && !linked[index];
    assign can_install[index] = busy[index] && !stale[index] && full[index] && !installing[index] && !linked[index];

    assign fill_here = fill_seen_valid && fill_seen_buf == 1'(index) && busy[index] && !installing[index];
    assign fill_slot = fill_seen_last ? !critical : critical;
    assign write_hit = write_mark && line == write_line;
    assign page_hit = page_mark && line[31:13] == mark_page;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[index] <= 1'b0;
        stale[index] <= 1'b0;
        installing[index] <= 1'b0;
        beats <= 2'b00;
      end
      else if (allocated) begin
        busy[index] <= 1'b1;
        stale[index] <= alloc_stale;
        installing[index] <= 1'b0;
        beats <= 2'b00;
      end
      else if (install_done && install_done_buffer == 1'(index)) begin
        busy[index] <= 1'b0;
        installing[index] <= 1'b0;
      end
      else if (stale_free)
        busy[index] <= 1'b0;
      else begin
        if (install_start && install_start_buffer == 1'(index))
          installing[index] <= 1'b1;
        if (busy[index] && (write_hit || page_hit || stale_all))
          stale[index] <= 1'b1;
        if (fill_here)
          beats[fill_slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        line <= alloc_line;
        critical <= alloc_critical;
        victim <= alloc_victim;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here)
        beat_data[fill_slot] <= fill_seen_data;
    end

    assign beat_valid[2*index +: 2] = beats;
    assign lines[32*index +: 32] = line;
    assign victims[2*index +: 2] = victim;
    assign data[512*index +: 512] = {beat_data[1], beat_data[0]};
  end

  // FREE AND INSTALL CHOICE
  assign free_valid = busy != 2'b11;
  assign free_buffer = busy[0];

  // Only one install at a time, and only when a missed line needs the buffer.
  // The choice is registered and checked again when it is used: a write or
  // marker may have made the buffer stale, or an install may have started.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= pending_waiting && !free_valid && can_install != 2'b00;
  end

  always_ff @(posedge clk) begin
    request_seen_buffer <= !can_install[0];
  end

  assign install_request_buffer = request_seen_buffer;
  assign install_request = request_seen && busy[request_seen_buffer] && !stale[request_seen_buffer]
                           && installing == 2'b00;

  // REPLY READ PORT
  assign reply_data = data[512*reply_buffer + 256*reply_beat +: 256];

  // CHECKS
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the checks wait until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen)
      assert (!fill_seen_valid || (busy[fill_seen_buf] && !installing[fill_seen_buf]));
  end

endmodule
