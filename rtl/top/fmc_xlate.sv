// Translation cache, linked translation miss table and walk port.
module fmc_xlate (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_ahead_n,    // rst_n one edge early
  input  logic                 test_enable,
  input  logic                 generation,

  // LOOKUPS FROM THE HOST INPUT
  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  logic                 lookup_write,
  input  logic [45:5]          lookup_addr,
  input  logic [9:0]           lookup_tag,
  input  logic [31:0]          lookup_wmask,
  input  logic [5:0]           lookup_wbuf,

  // TO DISTRIBUTION
  output logic                 dist_valid,
  input  logic                 dist_ready,
  output logic [1:0]           dist_op,
  output logic [31:0]          dist_line,
  output logic                 dist_beat,
  output logic [9:0]           dist_tag,
  output logic [31:0]          dist_wmask,
  output logic [5:0]           dist_wbuf,
  output logic [1:0]           dist_bank,
  output logic                 dist_broadcast,

  // WALK PORT
  output logic                 walk_req_valid,
  input  logic                 walk_req_ready,
  output logic [3:0]           walk_req_id,
  output logic [24:0]          walk_req_page,
  input  logic                 walk_rsp_valid,
  output logic                 walk_rsp_ready,
  input  logic [3:0]           walk_rsp_id,
  input  logic [18:0]          walk_rsp_page,
  input  logic                 walk_rsp_fault,

  // FAULT BEATS AND RELEASES
  output logic                 fault_valid,
  output logic [9:0]           fault_tag,
  input  logic                 fault_taken,
  output logic                 release_valid,
  output logic [5:0]           release_entry,
  output logic [1:0]           release_bank,

  // SHOOTDOWN
  input  logic                 sd_start,
  input  logic [24:0]          sd_host_page,
  input  logic [18:0]          sd_pool_page,
  output logic                 sd_invalidated,
  output logic                 sd_marker_sent,

  output logic                 init_done,
  output logic                 idle,

  // BIST
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_wbit,
  input  logic                 bist_cmp,
  input  logic                 bist_expect,
  output logic [3:0]           bist_fail
);

  localparam int ENTRIES = 8;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_MARKER = 2'd2;

  typedef enum logic [2:0] {SD_IDLE, SD_HOLD, SD_READ, SD_WRITE, SD_MARKER} sd_phase_t;

  // INIT
  logic [6:0]           init_index;

  // TRANSLATION SRAMS
  logic [3:0]           tlb_ce;
  logic                 tlb_we;
  logic [6:0]           tlb_addr;
  logic [63:0]          tlb_wdata;
  logic [63:0]          tlb_rdata [4];
  logic [1:0]           victim;

  // LOOKUP STAGE
  logic                 stage_valid;
  logic                 stage_write;
  logic [45:5]          stage_addr;
  logic [9:0]           stage_tag;
  logic [31:0]          stage_wmask;
  logic [5:0]           stage_wbuf;
  logic                 stage_fresh;       // SRAM read data belongs to this request
  logic                 stage_stale;       // a translation was written after its lookup
  logic                 stage_hit_held;
  logic [18:0]          stage_page_held;
  logic [3:0]           way_hit;
  logic                 hit_live;
  logic [18:0]          page_live;
  logic                 stage_hit;
  logic [18:0]          stage_page;

  // MISS TABLE
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_replay;   // result in, list being replayed
  logic [ENTRIES-1:0]   entry_fault;
  logic [ENTRIES-1:0]   entry_sent;     // walk request issued
  logic [ENTRIES-1:0]   entry_reissue;  // drop the next result and walk again
  logic [ENTRIES-1:0]   entry_closed;   // shot down while replaying
  logic [ENTRIES-1:0]   entry_youngest; // list allocated last
  logic [24:0]          entry_page [ENTRIES];
  logic [18:0]          entry_pool [ENTRIES];
  logic [SLOT_BITS-1:0] entry_head [ENTRIES];
  logic [SLOT_BITS-1:0] entry_tail [ENTRIES];
  logic [ENTRIES-1:0]   entry_match;
  logic                 match_any;
  logic [2:0]           match_index;
  logic [2:0]           free_entry;
  logic                 entry_free_any;
  logic                 table_empty;
  logic [ENTRIES-1:0]   lookup_match;
  logic [ENTRIES-1:0]   stage_lists;    // lists that matched the request on its way in
  logic                 order_hold;

  // REQUEST STORE
  logic [SLOTS-1:0]     slot_valid;
  logic                 slot_write [SLOTS];
  logic [20:5]          slot_offset [SLOTS];
  logic [9:0]           slot_tag [SLOTS];
  logic [31:0]          slot_wmask [SLOTS];
  logic [5:0]           slot_wbuf [SLOTS];
  logic [SLOT_BITS-1:0] slot_next [SLOTS];
  logic [SLOT_BITS-1:0] free_slot;
  logic                 slot_free_any;
  logic                 slot_clock [SLOTS];
  logic                 stage_clock;

  // REPLAY
  logic [2:0]           replay_queue [ENTRIES];
  logic [2:0]           replay_head;
  logic [2:0]           replay_tail;
  logic [3:0]           replay_count;
  logic                 replay_active;
  logic [2:0]           replay_entry;   // registered copy of the queue head
  logic                 replay_advance;
  logic [2:0]           replay_head_next;
  logic [2:0]           replay_entry_same;
  logic [2:0]           replay_entry_next;
  logic [SLOT_BITS-1:0] replay_slot;
  logic                 replay_last;
  logic                 replay_to_dist;
  logic                 replay_pop;
  logic                 replay_push;

  // WALKS
  logic                 walk_generation;
  logic [2:0]           walk_entry;
  logic [ENTRIES-1:0]   walk_waiting;
  logic [2:0]           walk_pick;
  logic                 walk_pick_valid;
  logic                 walk_load;
  logic                 rsp_ready_q;
  logic                 rsp_accept;
  logic                 result_valid;
  logic [2:0]           result_entry;
  logic [18:0]          result_page;
  logic                 result_fault;
  logic                 result_applies;
  logic                 result_fill;
  logic                 result_looked;  // the set of the fill was read in the cycle before
  logic                 result_done;
  logic [3:0]           way_empty;
  logic [3:0]           fill_way;

  // SHOOTDOWN
  sd_phase_t            sd_phase;
  logic [3:0]           sd_way_match;
  logic                 closed_any;
  logic                 marker_ready;
  logic                 marker_go;

  // PORT OWNERS
  logic                 op_init;
  logic                 op_sd_read;
  logic                 op_sd_write;
  logic                 op_result;
  logic                 op_refresh;
  logic                 result_writes;
  logic                 tlb_written;

  // DECISIONS
  logic                 can_move;
  logic                 refresh_needed;
  logic                 stage_moves;
  logic                 stage_append;
  logic                 stage_allocate;
  logic                 stage_to_dist;
  logic                 fault_free;

  // PRIORITY ENCODER
  function automatic logic [2:0] first_of_eight(logic [7:0] bits);
    logic [2:0] half;
    first_of_eight[2] = bits[3:0] == 4'b0000;
    half = first_of_eight[2] ? bits[6:4] : bits[2:0];
    first_of_eight[1] = half[1:0] == 2'b00;
    first_of_eight[0] = first_of_eight[1] ? !half[2] : !half[0];
  endfunction

  // INIT WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done <= 1'b0;
    end
    else if (!init_done) begin
      init_index <= init_index + 7'd1;
      if (init_index == 7'd127)
        init_done <= 1'b1;
    end
  end

  // LOOKUP COMPARE
  // Only a compare and a way mux follow the SRAM read. The held copy keeps the
  // result while the stage waits and the SRAM port is used for other work.
  always_comb begin
    page_live = '0;
    for (int way = 0; way < 4; way++) begin
      way_hit[way] = tlb_rdata[way][0] && tlb_rdata[way][18:1] == stage_addr[45:28];
      if (way_hit[way])
        page_live = page_live | tlb_rdata[way][37:19];
    end
  end

  assign hit_live = |way_hit;
  assign stage_hit = stage_fresh ? hit_live : stage_hit_held;
  assign stage_page = stage_fresh ? page_live : stage_page_held;

  // TABLE COMPARE
  // The table is compared as it stands in the lookup stage, so an entry
  // allocated by the request just ahead is seen and a page never gets a
  // second list.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_match[entry] = entry_valid[entry] && !entry_closed[entry] && entry_page[entry] == stage_addr[45:21];
  end

  assign match_index = first_of_eight(entry_match);

  // ORDER HOLD
  // A request must not join a list that has a younger list behind it, since
  // it would pass that list's requests, which can reach the same pool line.
  // The incoming page is compared one cycle early, so the hold is a few
  // gates on registers. While the stage is full no other list is made.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      lookup_match[entry] = entry_valid[entry] && !entry_closed[entry] && entry_page[entry] == lookup_addr[45:21];
  end

  assign order_hold = (stage_lists & entry_valid & ~entry_youngest) != '0;

  assign match_any = |entry_match;

  assign free_entry = first_of_eight(~entry_valid);

  assign entry_free_any = entry_valid != '1;

  assign table_empty = entry_valid == '0;

  assign free_slot = first_of_eight(~slot_valid);

  assign slot_free_any = slot_valid != '1;

  // REPLAY HEAD
  assign replay_active = replay_count != 4'd0 && entry_replay[replay_entry];
  assign replay_slot = entry_head[replay_entry];
  assign replay_last = replay_slot == entry_tail[replay_entry];
  assign replay_to_dist = replay_active && !entry_fault[replay_entry];
  assign fault_free = !fault_valid;
  assign replay_pop = replay_active && (entry_fault[replay_entry] ? fault_free : dist_ready);

  // SHOOTDOWN MARKER
  assign closed_any = (entry_valid & entry_closed) != '0;
  assign marker_ready = sd_phase == SD_MARKER && !closed_any;
  assign marker_go = marker_ready && !replay_to_dist && dist_ready;
  assign sd_marker_sent = marker_go;
  assign sd_invalidated = sd_phase == SD_WRITE;

  // LOOKUP STAGE DECISION
  // The stage stalls on any full table even for a hit, so the decision does
  // not wait for the SRAM compare. Replayed lists go ahead of it. A hit goes
  // straight out only while no list waits. Otherwise it takes a list of its
  // own with the translation already in, so it leaves in acceptance order.
  assign can_move = stage_valid && !replay_active && !marker_ready && dist_ready && slot_free_any && entry_free_any;
  assign refresh_needed = stage_valid && stage_stale && !stage_hit_held;
  assign stage_moves = can_move && !refresh_needed && !order_hold;
  assign stage_append = stage_moves && match_any;
  assign stage_to_dist = stage_moves && !match_any && stage_hit && table_empty;
  assign stage_allocate = stage_moves && !match_any && !(stage_hit && table_empty);

  // SRAM PORT OWNER
  assign op_init = !init_done;
  assign op_sd_read = !op_init && sd_phase == SD_READ;
  assign op_sd_write = !op_init && sd_phase == SD_WRITE;
  assign op_result = !op_init && !op_sd_read && !op_sd_write && !sd_start && result_valid;
  assign op_refresh = !op_init && !op_sd_read && !op_sd_write && !result_valid && refresh_needed;

  // A fill reads its set first and writes in the next cycle, into an empty
  // way if the set has one. The valid bits come straight from the SRAM, so
  // only a priority pick lies between the read data and the enables.
  assign result_applies = entry_valid[result_entry] && !entry_replay[result_entry] && entry_sent[result_entry];
  assign result_fill = result_applies && !entry_reissue[result_entry] && !result_fault;
  assign result_done = op_result && (!result_fill || result_looked);
  assign result_writes = result_done && result_fill;

  assign lookup_ready = init_done && (sd_phase == SD_IDLE || sd_phase == SD_MARKER) && !result_valid && !refresh_needed && (!stage_valid || stage_moves);

  always_comb begin
    for (int way = 0; way < 4; way++)
      sd_way_match[way] = tlb_rdata[way][0] && tlb_rdata[way][18:1] == sd_host_page[24:7];
  end

  always_comb begin
    tlb_ce = 4'b0000;
    tlb_we = 1'b0;
    tlb_addr = lookup_addr[27:21];
    tlb_wdata = '0;
    if (op_init) begin
      tlb_ce = 4'b1111;
      tlb_we = 1'b1;
      tlb_addr = init_index;
    end
    else if (op_sd_read) begin
      tlb_ce = 4'b1111;
      tlb_addr = sd_host_page[6:0];
    end
    else if (op_sd_write) begin
      tlb_ce = sd_way_match;
      tlb_we = 1'b1;
      tlb_addr = sd_host_page[6:0];
    end
    else if (op_result) begin
      tlb_ce = result_writes ? fill_way : result_fill ? 4'b1111 : 4'b0000;
      tlb_we = result_looked;
      tlb_addr = entry_page[result_entry][6:0];
      tlb_wdata = {26'd0, result_page, entry_page[result_entry][24:7], 1'b1};
    end
    else if (op_refresh) begin
      tlb_ce = 4'b1111;
      tlb_addr = stage_addr[27:21];
    end
    else if (lookup_valid)
      tlb_ce = 4'b1111;
  end

  assign tlb_written = tlb_we && tlb_ce != 4'b0000;

  // FILL WAY
  always_comb begin
    for (int way = 0; way < 4; way++)
      way_empty[way] = !tlb_rdata[way][0];
    if (way_empty[0])
      fill_way = 4'b0001;
    else if (way_empty[1])
      fill_way = 4'b0010;
    else if (way_empty[2])
      fill_way = 4'b0100;
    else if (way_empty[3])
      fill_way = 4'b1000;
    else
      fill_way = 4'b0001 << victim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= 2'd0;
      result_looked <= 1'b0;
    end
    else begin
      result_looked <= op_result && result_fill && !result_looked;
      if (result_writes && way_empty == 4'b0000)
        victim <= victim + 2'd1;
    end
  end

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      stage_stale <= 1'b0;
    end
    else if (lookup_valid) begin
      stage_valid <= 1'b1;
      stage_fresh <= 1'b1;
      stage_stale <= 1'b0;
    end
    else if (stage_moves)
      stage_valid <= 1'b0;
    else if (op_refresh) begin
      stage_fresh <= 1'b1;
      stage_stale <= 1'b0;
    end
    else begin
      stage_fresh <= 1'b0;
      if (tlb_written)
        stage_stale <= 1'b1;
    end
  end

  fmc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gclk       (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_lists <= lookup_match;
    stage_write <= lookup_write;
    stage_addr <= lookup_addr;
    stage_tag <= lookup_tag;
    stage_wmask <= lookup_wmask;
    stage_wbuf <= lookup_wbuf;
  end

  always_ff @(posedge clk) begin
    if (stage_fresh) begin
      stage_hit_held <= hit_live;
      stage_page_held <= page_live;
    end
  end

  // DISTRIBUTION OUTPUT
  always_comb begin
    dist_valid = 1'b0;
    dist_op = OP_READ;
    dist_line = '0;
    dist_beat = 1'b0;
    dist_tag = '0;
    dist_wmask = '0;
    dist_wbuf = '0;
    dist_bank = '0;
    dist_broadcast = 1'b0;
    if (replay_to_dist) begin
      dist_valid = 1'b1;
      dist_op = slot_write[replay_slot] ? OP_WRITE : OP_READ;
      dist_line = {entry_pool[replay_entry], slot_offset[replay_slot][20:8]};
      dist_beat = slot_offset[replay_slot][5];
      dist_tag = slot_tag[replay_slot];
      dist_wmask = slot_wmask[replay_slot];
      dist_wbuf = slot_wbuf[replay_slot];
      dist_bank = slot_offset[replay_slot][7:6];
    end
    else if (marker_ready) begin
      dist_valid = 1'b1;
      dist_op = OP_MARKER;
      dist_line = {sd_pool_page, 13'd0};
      dist_broadcast = 1'b1;
    end
    else begin
      dist_valid = stage_to_dist;
      dist_op = stage_write ? OP_WRITE : OP_READ;
      dist_line = {stage_page, stage_addr[20:8]};
      dist_beat = stage_addr[5];
      dist_tag = stage_tag;
      dist_wmask = stage_wmask;
      dist_wbuf = stage_wbuf;
      dist_bank = stage_addr[7:6];
    end
  end

  // MISS TABLE AND STORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_replay <= '0;
      entry_fault <= '0;
      entry_sent <= '0;
      entry_reissue <= '0;
      entry_closed <= '0;
      entry_youngest <= '0;
      slot_valid <= '0;
    end
    else begin
      // new list, ready at once for a hit
      if (stage_allocate) begin
        entry_valid[free_entry] <= 1'b1;
        entry_replay[free_entry] <= stage_hit;
        entry_fault[free_entry] <= 1'b0;
        entry_sent[free_entry] <= 1'b0;
        entry_reissue[free_entry] <= 1'b0;
        entry_closed[free_entry] <= 1'b0;
        entry_youngest <= ENTRIES'(1) << free_entry;
      end

      if (stage_append || stage_allocate)
        slot_valid[free_slot] <= 1'b1;

      // replay
      if (replay_pop) begin
        slot_valid[replay_slot] <= 1'b0;
        if (replay_last)
          entry_valid[replay_entry] <= 1'b0;
      end

      // walk issue
      if (walk_load)
        entry_sent[walk_pick] <= 1'b1;

      // walk result
      if (result_done && result_applies) begin
        if (entry_reissue[result_entry]) begin
          entry_sent[result_entry] <= 1'b0;
          entry_reissue[result_entry] <= 1'b0;
        end
        else begin
          entry_replay[result_entry] <= 1'b1;
          entry_fault[result_entry] <= result_fault;
        end
      end

      // A walk of the page sent before the shootdown is dropped and walked
      // again. It is marked in the cycle of the start, in which no result is
      // written, so a result taken at the transfer or later is never used.
      if (sd_start) begin
        for (int entry = 0; entry < ENTRIES; entry++)
          if (entry_valid[entry] && !entry_replay[entry] && entry_sent[entry] && entry_page[entry] == sd_host_page)
            entry_reissue[entry] <= 1'b1;
      end

      // A list whose result is in keeps its translation and is closed, so
      // the marker can wait for it.
      if (op_sd_read) begin
        for (int entry = 0; entry < ENTRIES; entry++)
          if (entry_valid[entry] && entry_replay[entry] && entry_page[entry] == sd_host_page)
            entry_closed[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_allocate) begin
      entry_page[free_entry] <= stage_addr[45:21];
      entry_head[free_entry] <= free_slot;
      entry_tail[free_entry] <= free_slot;
    end

    if (stage_append) begin
      entry_tail[match_index] <= free_slot;
      slot_next[entry_tail[match_index]] <= free_slot;
    end

    if (replay_pop && !replay_last)
      entry_head[replay_entry] <= slot_next[replay_slot];

    if (stage_allocate)
      entry_pool[free_entry] <= stage_page;

    if (result_done && result_applies && !entry_reissue[result_entry])
      entry_pool[result_entry] <= result_page;
  end

  // REQUEST STORE PAYLOAD
  // A free slot takes the request whenever the lookup stage moves, so the
  // clock gate enable does not wait for the translation compare. Only
  // slot_valid says whether the slot holds a list element.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    fmc_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_moves && free_slot == SLOT_BITS'(slot)),
      .test_enable(test_enable),
      .gclk       (slot_clock[slot])
    );

    logic        write_q;
    logic [20:5] offset_q;
    logic [9:0]  tag_q;
    logic [31:0] wmask_q;
    logic [5:0]  wbuf_q;

    always_ff @(posedge slot_clock[slot]) begin
      write_q <= stage_write;
      offset_q <= stage_addr[20:5];
      tag_q <= stage_tag;
      wmask_q <= stage_wmask;
      wbuf_q <= stage_wbuf;
    end

    assign slot_write[slot] = write_q;
    assign slot_offset[slot] = offset_q;
    assign slot_tag[slot] = tag_q;
    assign slot_wmask[slot] = wmask_q;
    assign slot_wbuf[slot] = wbuf_q;
  end

  // REPLAY QUEUE
  // Lists are queued as they are made and replay in that order, each once
  // its result is in.
  assign replay_push = stage_allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_head <= '0;
      replay_tail <= '0;
      replay_count <= '0;
    end
    else begin
      if (replay_push)
        replay_tail <= replay_tail + 3'd1;
      if (replay_pop && replay_last)
        replay_head <= replay_head + 3'd1;
      replay_count <= replay_count + {3'd0, replay_push} - {3'd0, replay_pop && replay_last};
    end
  end

  always_ff @(posedge clk) begin
    if (replay_push)
      replay_queue[replay_tail] <= free_entry;
  end

  // The head entry is held in a register of its own, so that the replayed
  // request is read through two selections and not three. Both candidates
  // are formed from registers, and the late pop only picks between them. An
  // entry pushed in the same cycle is taken directly when it becomes the head.
  assign replay_advance = replay_pop && replay_last;
  assign replay_head_next = replay_head + 3'd1;
  assign replay_entry_same = replay_push && replay_tail == replay_head ? free_entry : replay_queue[replay_head];
  assign replay_entry_next = replay_push && replay_tail == replay_head_next ? free_entry : replay_queue[replay_head_next];

  always_ff @(posedge clk) begin
    replay_entry <= replay_advance ? replay_entry_next : replay_entry_same;
  end

  // FAULT BEATS
  assign release_valid = replay_pop && entry_fault[replay_entry] && slot_write[replay_slot];
  assign release_entry = slot_wbuf[replay_slot];
  assign release_bank = slot_offset[replay_slot][7:6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fault_valid <= 1'b0;
    else if (replay_pop && entry_fault[replay_entry])
      fault_valid <= 1'b1;
    else if (fault_taken)
      fault_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_pop && entry_fault[replay_entry])
      fault_tag <= slot_tag[replay_slot];
  end

  // WALK REQUESTS
  assign walk_waiting = entry_valid & ~entry_replay & ~entry_sent;
  assign walk_pick = first_of_eight(walk_waiting);
  assign walk_pick_valid = walk_waiting != '0;

  assign walk_load = !walk_req_valid && walk_pick_valid;
  assign walk_req_id = {walk_generation, walk_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
      walk_generation <= 1'b0;
      walk_entry <= '0;
    end
    else if (walk_load) begin
      walk_req_valid <= 1'b1;
      walk_generation <= generation;
      walk_entry <= walk_pick;
    end
    else if (walk_req_ready)
      walk_req_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (walk_load)
      walk_req_page <= entry_page[walk_pick];
  end

  // WALK RESULTS
  // Results of the other generation answer walks from before a core reset and
  // are taken and dropped.
  assign walk_rsp_ready = rsp_ready_q;
  assign rsp_accept = walk_rsp_valid && walk_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      rsp_ready_q <= rst_ahead_n && init_done && !(result_valid && !result_done) && !rsp_accept;
      if (rsp_accept && walk_rsp_id[3] == generation)
        result_valid <= 1'b1;
      else if (result_done)
        result_valid <= 1'b0;
    end
  end

  // The result registers load while the port is ready, which implies that
  // they hold no result, so walk_rsp_valid reaches only result_valid.
  always_ff @(posedge clk) begin
    if (rsp_ready_q) begin
      result_entry <= walk_rsp_id[2:0];
      result_page <= walk_rsp_page;
      result_fault <= walk_rsp_fault;
    end
  end

  // SHOOTDOWN PHASES
  always_ff @(posedge clk) begin
    if (!rst_n)
      sd_phase <= SD_IDLE;
    else begin
      case (sd_phase)
        SD_IDLE:
          if (sd_start)
            sd_phase <= SD_HOLD;
        SD_HOLD:
          if (!stage_valid)
            sd_phase <= SD_READ;
        SD_READ:
          sd_phase <= SD_WRITE;
        SD_WRITE:
          sd_phase <= SD_MARKER;
        default:
          if (marker_go)
            sd_phase <= SD_IDLE;
      endcase
    end
  end

  assign idle = init_done && !stage_valid && entry_valid == '0 && !result_valid && !walk_req_valid && !fault_valid && sd_phase == SD_IDLE;

  // TRANSLATION WAYS
  for (genvar way = 0; way < 4; way++) begin : gen_way
    logic        ram_ce;
    logic        ram_we;
    logic [6:0]  ram_addr;
    logic [63:0] ram_wdata;

    fmc_collar #(
      .WIDTH         (64),
      .ADDR_BITS     (7),
      .BIST_ADDR_BITS(7)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_ce    (tlb_ce[way]),
      .func_we    (tlb_we),
      .func_addr  (tlb_addr),
      .func_wdata (tlb_wdata),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_expect(bist_expect),
      .bist_fail  (bist_fail[way]),
      .ram_ce     (ram_ce),
      .ram_we     (ram_we),
      .ram_addr   (ram_addr),
      .ram_wdata  (ram_wdata),
      .ram_rdata  (tlb_rdata[way])
    );

    fmc_sram_128x64 u_sram (
      .clk  (clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(ram_wdata),
      .rdata(tlb_rdata[way])
    );
  end

endmodule
