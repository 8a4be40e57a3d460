// Tag arrays of one bank, the slot choice in front of them and the compare after them.
module fmc_tag (
  input  logic              clk,
  input  logic              rst_n,

  // Head of the request queue
  input  logic              head_valid,
  input  logic [1:0]        head_op,
  input  logic [31:0]       head_line,
  input  logic              head_beat,
  input  logic [9:0]        head_tag,
  input  logic [31:0]       head_wmask,
  input  logic [5:0]        head_wbuf,
  output logic              head_take,          // head leaves the request queue

  input  logic              hold,               // BIST engine owns the arrays

  // Room elsewhere
  input  logic              read_space,
  input  logic              entry_room_one,
  input  logic              entry_room_two,
  input  logic              pending_room_one,
  input  logic              pending_room_two,
  input  logic              reply_wait,
  input  logic              rr_space,
  input  logic [3:0]        pending_valid,
  input  logic [127:0]      pending_lines,
  input  logic [7:0]        pending_victims,
  input  logic              head_room,          // fewer than four new lines of the head's set in flight
  output logic [6:0]        flight_valid,
  output logic [41:0]       flight_sets,

  // Fill buffers
  input  logic [1:0]        buffer_busy,
  input  logic [1:0]        buffer_stale,
  input  logic [1:0]        buffer_installing,
  input  logic [1:0]        buffer_full,
  input  logic [63:0]       buffer_lines,
  input  logic [3:0]        buffer_victims,
  input  logic              install_request,
  input  logic              install_request_buffer,

  // Shootdown walk
  input  logic              sd_active,
  input  logic [18:0]       sd_page,
  input  logic              sd_reading,
  input  logic [5:0]        sd_next_set,

  output logic              init_active,
  output logic              busy,
  output logic              holds_write,

  // Slot bookkeeping
  output logic              reserve_read,
  output logic              release_read,
  output logic              rr_reserve,
  output logic              rr_unreserve,
  output logic              write_push,
  output logic [31:0]       write_line,
  output logic              write_beat,
  output logic [9:0]        write_tag,
  output logic [31:0]       write_wmask,
  output logic [5:0]        write_wbuf,
  output logic              page_mark,
  output logic [18:0]       mark_page,
  output logic              walk_read_issued,
  output logic              walk_in_tag,
  output logic              install_start,
  output logic              install_start_buffer,
  output logic              install_done,
  output logic              install_done_buffer,

  // Data arrays
  output logic              read_enable,
  output logic [5:0]        read_set,
  output logic [1:0]        read_way,
  output logic              install_enable,
  output logic [5:0]        install_set,
  output logic [1:0]        install_way,
  output logic              install_buffer,
  output logic              answer_valid,
  output logic              answer_from_buffer,
  output logic              answer_buffer,
  output logic              answer_beat,
  output logic [9:0]        answer_tag,

  // Miss table
  output logic              entry_write,
  output logic [9:0]        entry_tag,
  output logic              entry_beat,
  output logic              entry_to_buffer,
  output logic              entry_buffer,
  output logic              entry_to_pending,
  output logic [1:0]        entry_pending,
  output logic [31:0]       entry_line,
  output logic [1:0]        entry_victim,

  // BIST
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_cmp,
  input  logic              bist_expect,
  output logic [3:0]        ram_fail
);

  // Op 3 is not sent, and the bank takes it as a marker.
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  typedef enum logic [2:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_MARKER,
    KIND_INSTALL,
    KIND_WALK
  } kind_t;

  // Tag stage register
  logic        stage_valid;
  kind_t       stage_kind;
  logic [31:0] stage_line;                   // the set alone for a walk read
  logic        stage_beat;
  logic [9:0]  stage_tag;
  logic [31:0] stage_wmask;
  logic [5:0]  stage_wbuf;
  logic        stage_buffer;
  logic [1:0]  stage_victim;

  // Slot choice
  logic        forced_invalidate;
  logic        forced_walk_first;
  logic        forced_walk_write;
  logic        slot_free;
  logic        do_init;
  logic        do_install;
  logic        do_walk;
  logic        head_slot;
  logic        issue_head;
  logic        read_ok;
  logic        head_ok;
  logic        write_cancel;
  logic        holds_read;
  logic [5:0]  init_set;

  // Tag array ports
  logic [3:0]        tag_ce;
  logic              tag_we;
  logic [5:0]        tag_address;
  logic [27:0]       tag_word;
  logic [27:0]       tag_rdata [4];

  // Compare
  logic [3:0]  way_hit;
  logic        array_hit;
  logic [1:0]  hit_way;
  logic [3:0]  walk_match;
  logic [1:0]  buffer_match;
  logic        buffer_hit;
  logic        match_buffer;
  logic [3:0]  pending_match;
  logic        pending_hit;
  logic [1:0]  match_pending;
  logic        answered;

  // Victim choice
  logic [1:0]  victim_counter;
  logic [3:0]  excluded;
  logic [3:0]  invalid_way;
  logic        invalid_found;
  logic [1:0]  invalid_choice;
  logic [1:0]  counter_choice;
  logic        take_counter;

  // Pending lines and buffers by index
  logic [31:0] pending_line [4];
  logic [1:0]  pending_victim [4];
  logic [31:0] buffer_line [2];
  logic [1:0]  buffer_victim [2];

  for (genvar index = 0; index < 4; index++) begin : g_pending
    assign pending_line[index] = pending_lines[32*index +: 32];
    assign pending_victim[index] = pending_victims[2*index +: 2];
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    assign buffer_line[index] = buffer_lines[32*index +: 32];
    assign buffer_victim[index] = buffer_victims[2*index +: 2];
  end

  // SLOT CHOICE
  // A write's invalidation, the first walk read after a marker and a walk
  // write after its read own the next slot whatever else is waiting.
  assign forced_invalidate = stage_valid && stage_kind == KIND_WRITE;
  assign forced_walk_first = stage_valid && stage_kind == KIND_MARKER;
  assign forced_walk_write = stage_valid && stage_kind == KIND_WALK;

  assign slot_free = !forced_invalidate && !forced_walk_first && !forced_walk_write && !hold;
  assign do_init = slot_free && init_active;
  assign do_install = slot_free && !init_active && install_request;
  assign do_walk = slot_free && !init_active && !install_request && sd_reading;
  assign head_slot = slot_free && !init_active && !install_request && !sd_reading;

  assign holds_read = stage_valid && stage_kind == KIND_READ;
  assign holds_write = stage_valid && stage_kind == KIND_WRITE;

  // A read waits at the head while four new lines of its set are in flight,
  // counting a read in the tag stage, so that each of them keeps a way of
  // its own. The request queue counts them for the head (head_room).
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      flight_valid[index] = buffer_busy[index] && !buffer_stale[index];
      flight_sets[6*index +: 6] = buffer_line[index][5:0];
    end
    for (int index = 0; index < 4; index++) begin
      flight_valid[2 + index] = pending_valid[index];
      flight_sets[6*(2 + index) +: 6] = pending_line[index][5:0];
    end
    flight_valid[6] = holds_read;
    flight_sets[36 +: 6] = stage_line[5:0];
  end

  // A read in the tag stage may still claim an entry and a pending line.
  assign read_ok = read_space && !reply_wait && head_room
                   && (holds_read ? entry_room_two : entry_room_one)
                   && (holds_read ? pending_room_two : pending_room_one);

  always_comb begin
    case (head_op)
      OP_READ:  head_ok = read_ok;
      OP_WRITE: head_ok = rr_space;
      default:  head_ok = !sd_active;
    endcase
  end

  // A write leaves the request queue only when its tag stage commits it.
  assign issue_head = head_slot && head_valid && head_ok;
  assign head_take = (issue_head && head_op != OP_WRITE) || write_push;
  assign reserve_read = issue_head && head_op == OP_READ;
  assign rr_reserve = issue_head && head_op == OP_WRITE;
  assign rr_unreserve = write_cancel;
  assign walk_read_issued = do_walk;
  assign install_start = do_install;
  assign install_start_buffer = install_request_buffer;

  // TAG ARRAY PORTS
  always_comb begin
    tag_ce = 4'b0000;
    tag_we = 1'b0;
    tag_address = head_line[5:0];
    tag_word = 28'd0;
    if (forced_invalidate) begin
      tag_ce = write_cancel ? 4'b0000 : way_hit;
      tag_we = 1'b1;
      tag_address = stage_line[5:0];
    end
    else if (forced_walk_write) begin
      tag_ce = walk_match;
      tag_we = 1'b1;
      tag_address = stage_line[5:0];
    end
    else if (forced_walk_first) begin
      tag_ce = 4'b1111;
      tag_address = 6'd0;
    end
    else if (do_init) begin
      tag_ce = 4'b1111;
      tag_we = 1'b1;
      tag_address = init_set;
    end
    else if (do_install) begin
      tag_ce[buffer_victim[install_request_buffer]] = 1'b1;
      tag_we = 1'b1;
      tag_address = buffer_line[install_request_buffer][5:0];
      tag_word = {1'b0, 1'b1, buffer_line[install_request_buffer][31:6]};
    end
    else if (do_walk) begin
      tag_ce = 4'b1111;
      tag_address = sd_next_set;
    end
    else if (issue_head && (head_op == OP_READ || head_op == OP_WRITE))
      tag_ce = 4'b1111;
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic        ram_ce;
    logic        ram_we;
    logic [5:0]  ram_addr;
    logic [27:0] ram_wdata;

    fmc_collar #(
      .WIDTH         (28),
      .ADDR_BITS     (6),
      .BIST_ADDR_BITS(8)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_ce    (tag_ce[way]),
      .func_we    (tag_we),
      .func_addr  (tag_address),
      .func_wdata (tag_word),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_expect(bist_expect),
      .bist_fail  (ram_fail[way]),
      .ram_ce     (ram_ce),
      .ram_we     (ram_we),
      .ram_addr   (ram_addr),
      .ram_wdata  (ram_wdata),
      .ram_rdata  (tag_rdata[way])
    );

    fmc_sram_64x28 u_sram (
      .clk  (clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(ram_wdata),
      .rdata(tag_rdata[way])
    );

    // Word layout: bit 27 reserved, bit 26 valid, bits 25:0 line tag.
    assign way_hit[way] = tag_rdata[way][26] && tag_rdata[way][25:0] == stage_line[31:6];
    assign walk_match[way] = tag_rdata[way][26] && tag_rdata[way][25:7] == sd_page;
    assign invalid_way[way] = !tag_rdata[way][26];
  end

  // INIT WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set <= 6'd0;
    end
    else if (do_init) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63)
        init_active <= 1'b0;
    end
  end

  // TAG STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= forced_walk_first || do_install || do_walk || issue_head;
  end

  always_ff @(posedge clk) begin
    if (forced_walk_first) begin
      stage_kind <= KIND_WALK;
      stage_line <= 32'd0;
    end
    else if (do_install) begin
      stage_kind <= KIND_INSTALL;
      stage_line <= buffer_line[install_request_buffer];
      stage_buffer <= install_request_buffer;
      stage_victim <= buffer_victim[install_request_buffer];
    end
    else if (do_walk) begin
      stage_kind <= KIND_WALK;
      stage_line <= {26'd0, sd_next_set};
    end
    else if (issue_head) begin
      case (head_op)
        OP_READ:  stage_kind <= KIND_READ;
        OP_WRITE: stage_kind <= KIND_WRITE;
        default:  stage_kind <= KIND_MARKER;
      endcase
      stage_line <= head_line;
      stage_beat <= head_beat;
      stage_tag <= head_tag;
      stage_wmask <= head_wmask;
      stage_wbuf <= head_wbuf;
    end
  end

  assign busy = stage_valid;
  assign walk_in_tag = stage_valid && stage_kind == KIND_WALK;

  // COMPARE
  assign array_hit = way_hit != 4'b0000;

  // A line sits in one way at most, so the way encode is two OR gates.
  assign hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};

  always_comb begin
    for (int index = 0; index < 2; index++)
      buffer_match[index] = buffer_busy[index] && !buffer_stale[index] && !buffer_installing[index]
                            && buffer_line[index] == stage_line;
  end

  assign buffer_hit = buffer_match != 2'b00;
  assign match_buffer = !buffer_match[0];

  always_comb begin
    pending_hit = 1'b0;
    match_pending = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      pending_match[index] = pending_valid[index] && pending_line[index] == stage_line;
      if (pending_match[index]) begin
        pending_hit = 1'b1;
        match_pending = 2'(index);
      end
    end
  end

  assign answered = array_hit || (buffer_hit && buffer_full[match_buffer]);

  // READ RESULT
  // This is the one-cycle tag path: the hit way goes from the tag SRAM
  // outputs straight to the data SRAM address. ce and the set bits come
  // from the stage register, so a miss reads a line that nobody uses.
  assign read_enable = holds_read;
  assign read_set = stage_line[5:0];
  assign read_way = hit_way;

  assign answer_valid = holds_read && answered;
  assign answer_from_buffer = !array_hit;
  assign answer_buffer = match_buffer;
  assign answer_beat = stage_beat;
  assign answer_tag = stage_tag;

  assign release_read = holds_read && !answered;
  assign entry_write = holds_read && !answered;
  assign entry_tag = stage_tag;
  assign entry_beat = stage_beat;
  assign entry_to_buffer = buffer_hit;
  assign entry_buffer = match_buffer;
  assign entry_to_pending = !buffer_hit && pending_hit;
  assign entry_pending = match_pending;
  assign entry_line = stage_line;
  assign entry_victim = take_counter ? counter_choice : invalid_choice;

  // VICTIM CHOICE
  // Ways held by a pending line or a non-stale buffer of the same set are
  // skipped, so two lines in flight for one set never share a way.
  always_comb begin
    excluded = 4'b0000;
    for (int index = 0; index < 2; index++)
      if (buffer_busy[index] && !buffer_stale[index] && buffer_line[index][5:0] == stage_line[5:0])
        excluded[buffer_victim[index]] = 1'b1;
    for (int index = 0; index < 4; index++)
      if (pending_valid[index] && pending_line[index][5:0] == stage_line[5:0])
        excluded[pending_victim[index]] = 1'b1;
  end

  always_comb begin
    invalid_found = 1'b0;
    invalid_choice = 2'd0;
    for (int way = 3; way >= 0; way--)
      if (invalid_way[way] && !excluded[way]) begin
        invalid_found = 1'b1;
        invalid_choice = 2'(way);
      end
  end

  always_comb begin
    counter_choice = victim_counter;
    for (int step = 3; step >= 0; step--)
      if (!excluded[2'(victim_counter + 2'(step))])
        counter_choice = victim_counter + 2'(step);
  end

  assign take_counter = !invalid_found;

  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_counter <= 2'd0;
    else if (entry_write && !buffer_hit && !pending_hit && take_counter)
      victim_counter <= counter_choice + 2'd1;
  end

  // WRITE RESULT
  // A write whose line still waits for a buffer is cancelled here and issued
  // again, so its write-through always follows that line's fetch. The
  // pending lines are registers, and a read one cycle ahead has already
  // pushed its line, so the check is exact.
  always_comb begin
    write_cancel = 1'b0;
    for (int index = 0; index < 4; index++)
      if (holds_write && pending_valid[index] && pending_line[index] == stage_line)
        write_cancel = 1'b1;
  end

  assign write_push = holds_write && !write_cancel;
  assign write_line = stage_line;
  assign write_beat = stage_beat;
  assign write_tag = stage_tag;
  assign write_wmask = stage_wmask;
  assign write_wbuf = stage_wbuf;

  // MARKER AND INSTALL
  assign page_mark = stage_valid && stage_kind == KIND_MARKER;
  assign mark_page = stage_line[31:13];

  assign install_enable = stage_valid && stage_kind == KIND_INSTALL;
  assign install_set = stage_line[5:0];
  assign install_way = stage_victim;
  assign install_buffer = stage_buffer;
  assign install_done = install_enable;
  assign install_done_buffer = stage_buffer;

  // CHECKS
  // A line is in one way at most, and never both in the array and in a
  // live fill buffer.
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the checks wait until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && (holds_read || holds_write)) begin
      assert ((way_hit & (way_hit - 4'd1)) == 4'd0);
      assert (!(array_hit && buffer_hit));
    end
  end

endmodule
