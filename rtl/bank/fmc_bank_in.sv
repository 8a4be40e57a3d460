// Bank request boundary register and the short queue behind it.
module fmc_bank_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [31:0] req_line,
  input  logic        req_beat,
  input  logic [9:0]  req_tag,
  input  logic [31:0] req_wmask,
  input  logic [5:0]  req_wbuf,

  input  logic        open,              // not in init or BIST
  input  logic        head_take,         // head leaves the queue
  input  logic [6:0]  flight_valid,      // new lines in flight, a read in the tag stage last
  input  logic [41:0] flight_sets,

  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [31:0] head_line,
  output logic        head_beat,
  output logic [9:0]  head_tag,
  output logic [31:0] head_wmask,
  output logic [5:0]  head_wbuf,
  output logic        head_room,         // fewer than four new lines of the head's set in flight
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 2 + 32 + 1 + 10 + 32 + 6;
  localparam int SET_LOW = 1 + 10 + 32 + 6;   // line bits [5:0] within an entry

  logic             boundary_valid;
  logic [WIDTH-1:0] boundary;
  logic [WIDTH-1:0] queue [DEPTH];
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             pop;
  logic             push;
  logic [WIDTH-1:0] head;

  // BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      boundary_valid <= 1'b0;
    else
      boundary_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) begin
    if (req_ready)
      boundary <= {req_op, req_line, req_beat, req_tag, req_wmask, req_wbuf};
  end

  // HEAD SELECT
  assign head_valid = count != 3'd0 || boundary_valid;
  assign head = count != 3'd0 ? queue[read_index] : boundary;

  // SET ROOM
  // The lines in flight are compared with every entry's set in parallel
  // with the head select, and the head's result is picked after it, so the
  // count does not follow the select on the issue path.
  function automatic logic room_for(input logic [5:0] set);
    logic [2:0] lines;
    lines = 3'd0;
    for (int index = 0; index < 7; index++)
      if (flight_valid[index] && flight_sets[6*index +: 6] == set)
        lines = lines + 3'd1;
    return lines < 3'd4;
  endfunction

  always_comb begin
    head_room = room_for(boundary[SET_LOW +: 6]);
    for (int index = 0; index < DEPTH; index++)
      if (count != 3'd0 && read_index == 2'(index))
        head_room = room_for(queue[index][SET_LOW +: 6]);
  end
  assign {head_op, head_line, head_beat, head_tag, head_wmask, head_wbuf} = head;

  // The boundary entry is always written into the queue, and skipped on the
  // read side when it leaves at once. The queue data then never waits for
  // the issue decision.
  assign push = boundary_valid;
  assign pop = head_take;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 3'd1;
    else if (pop && !push)
      count_next = count - 3'd1;
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      count <= 3'd0;
    end
    else begin
      count <= count_next;
      if (pop)
        read_index <= read_index + 2'd1;
      if (push)
        write_index <= write_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[write_index] <= boundary;
  end

  // READY
  // Ready comes from a flop, so two free places are kept: one for the
  // boundary entry and one for a request that arrives as ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= open && count_next <= 3'(DEPTH - 2);
  end

  assign empty = !head_valid;

endmodule
