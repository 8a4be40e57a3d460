// One line-interleaved bank of the line cache, with its miss handling and BIST.
module fmc_bank #(
  parameter int MISS_ENTRIES = 8        // nearest the cell target, from trial synthesis
) (
  input  logic         clk,
  input  logic         rst_n,

  // Requests from the distribution bus
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [31:0]  req_line,
  input  logic         req_beat,
  input  logic [9:0]   req_tag,
  input  logic [31:0]  req_wmask,
  input  logic [5:0]   req_wbuf,

  // Responses to the merge
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [9:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         rsp_last,

  // Remote queue
  output logic         rr_valid,
  input  logic         rr_ready,
  output logic         rr_write,
  output logic [31:0]  rr_line,
  output logic         rr_beat,
  output logic         rr_buf,
  output logic [9:0]   rr_tag,
  output logic [31:0]  rr_wmask,
  output logic [5:0]   rr_wbuf,

  // Fill beats
  input  logic         fill_valid,
  input  logic         fill_buf,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  output logic         sd_done,

  // BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_sram,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // PARAMETER CHECK
  // An illegal size stops elaboration on a module that does not exist.
  if (MISS_ENTRIES < 8 || MISS_ENTRIES > 24) begin : g_illegal_miss_entries
    fmc_bank_miss_entries_must_be_8_to_24 u_stop ();
  end

  // REMOTE QUEUE SIZE
  localparam int RR_ENTRIES = 16 + 3;               // write quota, two fetches, one spare
  localparam int RR_COUNT_BITS = $clog2(RR_ENTRIES + 1);

  // REQUEST INPUT
  logic        head_valid;
  logic [1:0]  head_op;
  logic [31:0] head_line;
  logic        head_beat;
  logic [9:0]  head_tag;
  logic [31:0] head_wmask;
  logic [5:0]  head_wbuf;
  logic        head_take;
  logic        input_empty;
  logic        input_open;

  // Tag stage
  logic        init_active;
  logic        tag_busy;
  logic        tag_holds_write;
  logic        reserve_read;
  logic        release_read;
  logic        rr_reserve;
  logic        rr_unreserve;
  logic        write_push;
  logic [31:0] write_line;
  logic        write_beat;
  logic [9:0]  write_tag;
  logic [31:0] write_wmask;
  logic [5:0]  write_wbuf;
  logic        page_mark;
  logic [18:0] mark_page;
  logic        install_start;
  logic        install_start_buffer;
  logic        install_done;
  logic        install_done_buffer;
  logic        walk_read_issued;
  logic        walk_in_tag;

  // Tag stage to data stage
  logic        read_enable;
  logic [5:0]  read_set;
  logic [1:0]  read_way;
  logic        install_enable;
  logic [5:0]  install_set;
  logic [1:0]  install_way;
  logic        install_buffer;
  logic        answer_valid;
  logic        answer_from_buffer;
  logic        answer_buffer;
  logic        answer_beat;
  logic [9:0]  answer_tag;

  // Tag stage to miss table
  logic        entry_write;
  logic [9:0]  entry_tag;
  logic        entry_beat;
  logic        entry_to_buffer;
  logic        entry_buffer;
  logic        entry_to_pending;
  logic [1:0]  entry_pending;
  logic [31:0] entry_line;
  logic [1:0]  entry_victim;

  // Miss table
  logic        entry_room_one;
  logic        entry_room_two;
  logic        pending_room_one;
  logic        pending_room_two;
  logic [3:0]  pending_valid;
  logic [127:0] pending_lines;
  logic [7:0]  pending_victims;
  logic        head_room;
  logic [6:0]  flight_valid;
  logic [41:0] flight_sets;
  logic        pending_waiting;
  logic        alloc_valid;
  logic        alloc_buffer;
  logic [31:0] alloc_line;
  logic        alloc_critical;
  logic [1:0]  alloc_victim;
  logic        reserve_reply;
  logic        reply_valid;
  logic        reply_buffer;
  logic        reply_beat;
  logic [9:0]  reply_tag;
  logic        reply_last;
  logic        reply_wait;
  logic [1:0]  buffer_linked;
  logic        miss_empty;

  // Fill buffers
  logic [1:0]        buffer_busy;
  logic [1:0]        buffer_stale;
  logic [1:0]        buffer_installing;
  logic [1:0]        buffer_full;
  logic [3:0]        buffer_beat_valid;
  logic [63:0]       buffer_lines;
  logic [3:0]        buffer_victims;
  logic [1023:0]     buffer_data;
  logic              free_valid;
  logic              free_buffer;
  logic              install_request;
  logic              install_request_buffer;
  logic [255:0]      reply_data;

  // Response and remote queues
  logic         read_space;
  logic         reply_space;
  logic         hit_ahead;
  logic         hit_valid;
  logic [9:0]   hit_tag;
  logic [255:0] hit_first;
  logic [255:0] hit_second;
  logic         rr_space;
  logic [RR_COUNT_BITS-1:0] rr_used;
  logic         rr_leave;
  logic         push_valid;
  logic         push_write;
  logic [31:0]  push_line;
  logic         push_beat;
  logic         push_buf;
  logic [9:0]   push_tag;
  logic [31:0]  push_wmask;
  logic [5:0]   push_wbuf;

  // Shootdown
  logic        sd_active;
  logic [18:0] sd_page;
  logic        sd_reading;
  logic [5:0]  sd_next_set;

  // Reset
  logic        bank_rst_n;            // boundary copy of rst_n

  // BIST
  logic        bist_start_seen;
  logic        bist_run;
  logic        drained;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_cmp;
  logic        bist_expect;
  logic [7:0]  ram_fail;

  // INPUT
  assign input_open = !init_active && !bist_start_seen;

  fmc_bank_in u_in (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_op    (req_op),
    .req_line  (req_line),
    .req_beat  (req_beat),
    .req_tag   (req_tag),
    .req_wmask (req_wmask),
    .req_wbuf  (req_wbuf),
    .open      (input_open),
    .head_take (head_take),
    .flight_valid(flight_valid),
    .flight_sets(flight_sets),
    .head_room (head_room),
    .head_valid(head_valid),
    .head_op   (head_op),
    .head_line (head_line),
    .head_beat (head_beat),
    .head_tag  (head_tag),
    .head_wmask(head_wmask),
    .head_wbuf (head_wbuf),
    .empty     (input_empty)
  );

  // TAG STAGE
  fmc_tag u_tag (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .head_valid            (head_valid),
    .head_op               (head_op),
    .head_line             (head_line),
    .head_beat             (head_beat),
    .head_tag              (head_tag),
    .head_wmask            (head_wmask),
    .head_wbuf             (head_wbuf),
    .head_take             (head_take),
    .hold                  (bist_run),
    .read_space            (read_space),
    .entry_room_one        (entry_room_one),
    .entry_room_two        (entry_room_two),
    .pending_room_one      (pending_room_one),
    .pending_room_two      (pending_room_two),
    .reply_wait            (reply_wait),
    .rr_space              (rr_space),
    .pending_valid         (pending_valid),
    .pending_lines         (pending_lines),
    .pending_victims       (pending_victims),
    .head_room             (head_room),
    .flight_valid          (flight_valid),
    .flight_sets           (flight_sets),
    .buffer_busy           (buffer_busy),
    .buffer_stale          (buffer_stale),
    .buffer_installing     (buffer_installing),
    .buffer_full           (buffer_full),
    .buffer_lines          (buffer_lines),
    .buffer_victims        (buffer_victims),
    .install_request       (install_request),
    .install_request_buffer(install_request_buffer),
    .sd_active             (sd_active),
    .sd_page               (sd_page),
    .sd_reading            (sd_reading),
    .sd_next_set           (sd_next_set),
    .init_active           (init_active),
    .busy                  (tag_busy),
    .holds_write           (tag_holds_write),
    .reserve_read          (reserve_read),
    .release_read          (release_read),
    .rr_reserve            (rr_reserve),
    .rr_unreserve          (rr_unreserve),
    .write_push            (write_push),
    .write_line            (write_line),
    .write_beat            (write_beat),
    .write_tag             (write_tag),
    .write_wmask           (write_wmask),
    .write_wbuf            (write_wbuf),
    .page_mark             (page_mark),
    .mark_page             (mark_page),
    .walk_read_issued      (walk_read_issued),
    .walk_in_tag           (walk_in_tag),
    .install_start         (install_start),
    .install_start_buffer  (install_start_buffer),
    .install_done          (install_done),
    .install_done_buffer   (install_done_buffer),
    .read_enable           (read_enable),
    .read_set              (read_set),
    .read_way              (read_way),
    .install_enable        (install_enable),
    .install_set           (install_set),
    .install_way           (install_way),
    .install_buffer        (install_buffer),
    .answer_valid          (answer_valid),
    .answer_from_buffer    (answer_from_buffer),
    .answer_buffer         (answer_buffer),
    .answer_beat           (answer_beat),
    .answer_tag            (answer_tag),
    .entry_write           (entry_write),
    .entry_tag             (entry_tag),
    .entry_beat            (entry_beat),
    .entry_to_buffer       (entry_to_buffer),
    .entry_buffer          (entry_buffer),
    .entry_to_pending      (entry_to_pending),
    .entry_pending         (entry_pending),
    .entry_line            (entry_line),
    .entry_victim          (entry_victim),
    .bist_sel              (bist_sel),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_addr             (bist_addr),
    .bist_wbit             (bist_wbit),
    .bist_cmp              (bist_cmp),
    .bist_expect           (bist_expect),
    .ram_fail              (ram_fail[7:4])
  );

  // DATA STAGE
  fmc_data u_data (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .read_enable       (read_enable),
    .read_set          (read_set),
    .read_way          (read_way),
    .install_enable    (install_enable),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_buffer    (install_buffer),
    .answer_valid      (answer_valid),
    .answer_from_buffer(answer_from_buffer),
    .answer_buffer     (answer_buffer),
    .answer_beat       (answer_beat),
    .answer_tag        (answer_tag),
    .buffer_data       (buffer_data),
    .hit_ahead         (hit_ahead),
    .hit_valid         (hit_valid),
    .hit_tag           (hit_tag),
    .hit_first         (hit_first),
    .hit_second        (hit_second),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wbit         (bist_wbit),
    .bist_cmp          (bist_cmp),
    .bist_expect       (bist_expect),
    .ram_fail          (ram_fail[3:0])
  );

  // FILL BUFFERS
  fmc_fill u_fill (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .fill_valid            (fill_valid),
    .fill_buf              (fill_buf),
    .fill_last             (fill_last),
    .fill_data             (fill_data),
    .alloc_valid           (alloc_valid),
    .alloc_buffer          (alloc_buffer),
    .alloc_line            (alloc_line),
    .alloc_critical        (alloc_critical),
    .alloc_victim          (alloc_victim),
    .write_mark            (write_push),
    .write_line            (write_line),
    .page_mark             (page_mark),
    .mark_page             (mark_page),
    .stale_all             (bist_start_seen),
    .sd_active             (sd_active),
    .sd_page               (sd_page),
    .install_start         (install_start),
    .install_start_buffer  (install_start_buffer),
    .install_done          (install_done),
    .install_done_buffer   (install_done_buffer),
    .linked                (buffer_linked),
    .pending_waiting       (pending_waiting),
    .reply_buffer          (reply_buffer),
    .reply_beat            (reply_beat),
    .reply_data            (reply_data),
    .busy                  (buffer_busy),
    .stale                 (buffer_stale),
    .installing            (buffer_installing),
    .full                  (buffer_full),
    .beat_valid            (buffer_beat_valid),
    .lines                 (buffer_lines),
    .victims               (buffer_victims),
    .data                  (buffer_data),
    .free_valid            (free_valid),
    .free_buffer           (free_buffer),
    .install_request       (install_request),
    .install_request_buffer(install_request_buffer)
  );

  // MISS TABLE
  fmc_mshr #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_mshr (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .entry_write      (entry_write),
    .entry_tag        (entry_tag),
    .entry_beat       (entry_beat),
    .entry_to_buffer  (entry_to_buffer),
    .entry_buffer     (entry_buffer),
    .entry_to_pending (entry_to_pending),
    .entry_pending    (entry_pending),
    .entry_line       (entry_line),
    .entry_victim     (entry_victim),
    .entry_room_one   (entry_room_one),
    .entry_room_two   (entry_room_two),
    .pending_room_one (pending_room_one),
    .pending_room_two (pending_room_two),
    .pending_valid    (pending_valid),
    .pending_lines    (pending_lines),
    .pending_victims  (pending_victims),
    .pending_waiting  (pending_waiting),
    .free_valid       (free_valid),
    .free_buffer      (free_buffer),
    .rr_space         (rr_space),
    .tag_holds_write  (tag_holds_write),
    .alloc_valid      (alloc_valid),
    .alloc_buffer     (alloc_buffer),
    .alloc_line       (alloc_line),
    .alloc_critical   (alloc_critical),
    .alloc_victim     (alloc_victim),
    .buffer_beat_valid(buffer_beat_valid),
    .hit_ahead        (hit_ahead),
    .reply_space      (reply_space),
    .reserve_reply    (reserve_reply),
    .reply_valid      (reply_valid),
    .reply_buffer     (reply_buffer),
    .reply_beat       (reply_beat),
    .reply_tag        (reply_tag),
    .reply_last       (reply_last),
    .reply_wait       (reply_wait),
    .linked           (buffer_linked),
    .empty            (miss_empty)
  );

  // RESPONSE QUEUE
  fmc_bank_rsp u_rsp (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .reserve_read (reserve_read),
    .release_read (release_read),
    .reserve_reply(reserve_reply),
    .read_space   (read_space),
    .reply_space  (reply_space),
    .hit_valid    (hit_valid),
    .hit_tag      (hit_tag),
    .hit_first    (hit_first),
    .hit_second   (hit_second),
    .reply_valid  (reply_valid),
    .reply_tag    (reply_tag),
    .reply_data   (reply_data),
    .reply_last   (reply_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last)
  );

  // REMOTE QUEUE
  // Write-throughs leave the tag stage and fetches leave the miss table.
  // The miss table never allocates while the tag stage holds a write.
  assign push_valid = write_push || alloc_valid;
  assign push_write = write_push;
  assign push_line = write_push ? write_line : alloc_line;
  assign push_beat = write_push ? write_beat : alloc_critical;
  assign push_buf = write_push ? 1'b0 : alloc_buffer;
  assign push_tag = write_push ? write_tag : 10'd0;
  assign push_wmask = write_push ? write_wmask : 32'd0;
  assign push_wbuf = write_push ? write_wbuf : 6'd0;

  fmc_bank_rr #(
    .ENTRIES(RR_ENTRIES)
  ) u_rr (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .reserve   (rr_reserve),
    .unreserve (rr_unreserve),
    .push_valid(push_valid),
    .push_write(push_write),
    .push_line (push_line),
    .push_beat (push_beat),
    .push_buf  (push_buf),
    .push_tag  (push_tag),
    .push_wmask(push_wmask),
    .push_wbuf (push_wbuf),
    .space     (rr_space),
    .used      (rr_used),
    .rr_valid  (rr_valid),
    .rr_ready  (rr_ready),
    .rr_write  (rr_write),
    .rr_line   (rr_line),
    .rr_beat   (rr_beat),
    .rr_buf    (rr_buf),
    .rr_tag    (rr_tag),
    .rr_wmask  (rr_wmask),
    .rr_wbuf   (rr_wbuf),
    .leave     (rr_leave)
  );

  // SHOOTDOWN
  fmc_sd_walk #(
    .RR_ENTRIES(RR_ENTRIES)
  ) u_sd_walk (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .start        (page_mark),
    .start_page   (mark_page),
    .read_issued  (walk_read_issued),
    .walk_in_tag  (walk_in_tag),
    .rr_used      (rr_used),
    .rr_leave     (rr_leave),
    .pending_valid(pending_valid),
    .pending_lines(pending_lines),
    .buffer_busy  (buffer_busy),
    .buffer_lines (buffer_lines),
    .active       (sd_active),
    .page         (sd_page),
    .reading      (sd_reading),
    .next_set     (sd_next_set),
    .sd_done      (sd_done)
  );

  // BIST DRAIN
  // RESET BOUNDARY
  // rst_n is registered at the pin like the other inputs, so that its fan-out
  // to every flop of the bank has a whole cycle. The bank enters and leaves
  // reset one edge after the top.
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // The engine starts only once every table, queue and buffer that can
  // touch an array is empty. The response queue may still hold beats.
  assign drained = input_empty && !tag_busy && !hit_ahead && !hit_valid && miss_empty && buffer_busy == 2'b00
                   && rr_used == '0 && !sd_active && !init_active;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bist_start_seen <= 1'b0;
      bist_run <= 1'b0;
    end
    else begin
      bist_start_seen <= bist_start;
      bist_run <= bist_start_seen && (bist_run || drained);
    end
  end

  fmc_march #(
    .ADDR_BITS(8),
    .RAMS     (8)
  ) u_march (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .start      (bist_run),
    .ram_fail   (ram_fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_sram  (bist_fail_sram)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 8'd0;

endmodule
