// Bank response queue, fed by hit beats and miss replies.
module fmc_bank_rsp (
  input  logic         clk,
  input  logic         rst_n,

  // Slot accounting
  input  logic         reserve_read,      // read issued, 2 beats
  input  logic         release_read,      // read missed, 2 beats back
  input  logic         reserve_reply,     // reply picked, 1 beat
  output logic         read_space,
  output logic         reply_space,

  // Hit beats, both in one cycle
  input  logic         hit_valid,
  input  logic [9:0]   hit_tag,
  input  logic [255:0] hit_first,
  input  logic [255:0] hit_second,

  // Miss reply beat
  input  logic         reply_valid,
  input  logic [9:0]   reply_tag,
  input  logic [255:0] reply_data,
  input  logic         reply_last,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [9:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         rsp_last
);

  // Six beats in all, the output register included. A beat that leaves is
  // refilled by a new hit four edges later, so hits to one bank alone fill
  // its link in about four cycles of five. Seven beats would keep one beat
  // per cycle, which the hit rate over all banks does not need.
  localparam int BEATS = 6;
  localparam int DEPTH = BEATS - 1;
  localparam int WIDTH = 10 + 256 + 1;

  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [2:0]       second_index;
  logic [2:0]       count;
  logic [3:0]       used;
  logic [3:0]       used_kept;            // reservations added, nothing released
  logic [WIDTH-1:0] input_first;
  logic [WIDTH-1:0] input_second;
  logic [1:0]       inputs;
  logic             output_free;
  logic             load;
  logic             leave;
  logic [2:0]       count_added;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == 3'(DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  // INPUT ORDER
  assign input_first = hit_valid ? {hit_tag, hit_first, 1'b0} : {reply_tag, reply_data, reply_last};
  assign input_second = {hit_tag, hit_second, 1'b1};
  assign inputs = hit_valid ? 2'd2 : (reply_valid ? 2'd1 : 2'd0);
  assign second_index = next_index(write_index);

  // Every beat is written into the queue whatever rsp_ready does, and a
  // beat that goes straight to the output register is skipped over on the
  // read side. rsp_ready then only reaches the output register enable and
  // the pointers, which keeps the pin-to-flop path short.
  assign leave = rsp_valid && rsp_ready;
  assign output_free = !rsp_valid || rsp_ready;
  assign load = output_free && (count != 3'd0 || inputs != 2'd0);
  assign count_added = count + 3'(inputs);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else if (output_free)
      rsp_valid <= count != 3'd0 || inputs != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_last <= 1'b0;
    else if (load)
      rsp_last <= count != 3'd0 ? queue[read_index][0] : input_first[0];
  end

  always_ff @(posedge clk) begin
    if (load)
      {rsp_tag, rsp_data} <= count != 3'd0 ? queue[read_index][WIDTH-1:1] : input_first[WIDTH-1:1];
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (inputs != 2'd0)
      queue[write_index] <= input_first;
    if (inputs == 2'd2)
      queue[second_index] <= input_second;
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
      if (inputs == 2'd1)
        write_index <= second_index;
      else if (inputs == 2'd2)
        write_index <= next_index(second_index);
      count <= load ? count_added - 3'd1 : count_added;
    end
  end

  // SLOT ACCOUNTING
  // Beats are counted from reservation until they leave, so a read issues
  // only when its two beats will find room four cycles later.
  // rsp_ready and the release of a missed read (from the tag compare)
  // arrive late, so they only pick among four sums.
  assign used_kept = used + (reserve_read ? 4'd2 : 4'd0) + 4'(reserve_reply);

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= 4'd0;
    else
      case ({release_read, leave})
        2'b00:   used <= used_kept;
        2'b01:   used <= used_kept - 4'd1;
        2'b10:   used <= used_kept - 4'd2;
        default: used <= used_kept - 4'd3;
      endcase
  end

  // One beat is kept back for replies, so hits cannot lock them out.
  assign read_space = used <= 4'(BEATS - 3);
  assign reply_space = used <= 4'(BEATS - 1);

  // CHECKS
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the checks wait until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (used <= 4'(BEATS));
      assert (!(hit_valid && reply_valid));
    end
  end

endmodule
