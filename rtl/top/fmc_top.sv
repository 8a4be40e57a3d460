// Far-memory translation and line-cache front end, top level with four cache banks.
module fmc_top (
  input  logic         clk,
  input  logic         rst_n,

  // HOST REQUEST
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [45:0]  host_req_addr,
  input  logic [9:0]   host_req_tag,
  input  logic [255:0] host_req_wdata,
  input  logic [31:0]  host_req_wmask,

  // HOST RESPONSE
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [9:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic         host_rsp_error,

  // WALK
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [3:0]   walk_req_id,
  output logic [24:0]  walk_req_page,
  input  logic         walk_rsp_valid,
  output logic         walk_rsp_ready,
  input  logic [3:0]   walk_rsp_id,
  input  logic [18:0]  walk_rsp_page,
  input  logic         walk_rsp_fault,

  // SHOOTDOWN
  input  logic         sd_req_valid,
  output logic         sd_req_ready,
  input  logic [24:0]  sd_req_host_page,
  input  logic [18:0]  sd_req_pool_page,
  output logic         sd_ack_valid,
  input  logic         sd_ack_ready,

  // REMOTE REQUEST
  output logic         rf_req_valid,
  input  logic         rf_req_ready,
  output logic         rf_req_write,
  output logic [39:0]  rf_req_addr,
  output logic [3:0]   rf_req_id,
  output logic [255:0] rf_req_wdata,
  output logic [31:0]  rf_req_wmask,

  // REMOTE FILL
  input  logic         rf_fill_valid,
  output logic         rf_fill_ready,
  input  logic [3:0]   rf_fill_id,
  input  logic         rf_fill_last,
  input  logic [255:0] rf_fill_data,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS
  logic               core_rst_n;
  logic               core_rst_ahead_n;
  logic               apb_rst_n;
  logic               apb_reset_core;
  logic               core_rst_n_delayed;
  logic               generation;

  // HOST INPUT
  logic               host_in_empty;
  logic               lookup_valid;
  logic               lookup_ready;
  logic               lookup_write;
  logic [45:5]        lookup_addr;
  logic [9:0]         lookup_tag;
  logic [31:0]        lookup_wmask;
  logic [5:0]         lookup_wbuf;

  // WRITE-DATA BUFFER
  logic               entry_take;
  logic [1:0]         entry_take_bank;
  logic [5:0]         entry_id;
  logic [63:0]        wdb_busy_map;
  logic               wdb_all_free;
  logic [3:0]         wdb_space_next;
  logic               wdb_write_request;
  logic [5:0]         wdb_write_entry;
  logic [255:0]       wdb_write_data;
  logic               wdb_write_grant;
  logic               wdb_read_request;
  logic [5:0]         wdb_read_entry;
  logic               wdb_read_grant;
  logic [255:0]       wdb_read_data;
  logic               release_sent;
  logic [5:0]         release_sent_entry;
  logic [1:0]         release_sent_bank;
  logic               release_fault;
  logic [5:0]         release_fault_entry;
  logic [1:0]         release_fault_bank;

  // TRANSLATION
  logic               xlate_init_done;
  logic               xlate_idle;
  logic               fault_valid;
  logic [9:0]         fault_tag;
  logic               fault_taken;
  logic               xlate_dist_valid;
  logic               xlate_dist_ready;
  logic [1:0]         xlate_dist_op;
  logic [31:0]        xlate_dist_line;
  logic               xlate_dist_beat;
  logic [9:0]         xlate_dist_tag;
  logic [31:0]        xlate_dist_wmask;
  logic [5:0]         xlate_dist_wbuf;
  logic [1:0]         xlate_dist_bank;
  logic               xlate_dist_broadcast;

  // DISTRIBUTION
  logic [3:0]         bank_req_valid;
  logic [3:0]         bank_req_ready;
  logic [1:0]         bank_req_op;
  logic [31:0]        bank_req_line;
  logic               bank_req_beat;
  logic [9:0]         bank_req_tag;
  logic [31:0]        bank_req_wmask;
  logic [5:0]         bank_req_wbuf;
  logic               dist_empty;

  // BANK RESPONSES
  logic [3:0]         bank_rsp_valid;
  logic [3:0]         bank_rsp_ready;
  logic [3:0][9:0]    bank_rsp_tag;
  logic [3:0][255:0]  bank_rsp_data;
  logic [3:0]         bank_rsp_last;
  logic               done_valid;
  logic [9:0]         done_tag;
  logic               done_taken;

  // BANK REMOTE QUEUES AND FILLS
  logic [3:0]         bank_rr_valid;
  logic [3:0]         bank_rr_ready;
  logic [3:0]         bank_rr_write;
  logic [3:0][31:0]   bank_rr_line;
  logic [3:0]         bank_rr_beat;
  logic [3:0]         bank_rr_buf;
  logic [3:0][9:0]    bank_rr_tag;
  logic [3:0][31:0]   bank_rr_wmask;
  logic [3:0][5:0]    bank_rr_wbuf;
  logic [3:0]         fill_valid;
  logic               fill_buf;
  logic               fill_last;
  logic [255:0]       fill_data;
  logic               rarb_idle;

  // SHOOTDOWN
  logic               sd_start;
  logic [24:0]        sd_host_page;
  logic [18:0]        sd_pool_page;
  logic               sd_invalidated;
  logic               sd_marker_sent;
  logic [3:0]         bank_sd_done;
  logic               sd_busy_early;
  logic               sd_busy;         // crosses to apb_pclk
  logic               sd_quiet;

  // BIST
  logic               bist_close;
  logic               bist_command;
  logic               bist_command_allowed;
  logic               bist_running;
  logic               bist_done;
  logic [4:0]         bist_engine_fail;
  logic [14:0]        bist_engine_sram;
  logic               bank_bist_start;
  logic [3:0]         bank_bist_done;
  logic [3:0]         bank_bist_fail;
  logic [3:0][2:0]    bank_bist_fail_sram;
  logic               march_start;
  logic               march_done;
  logic               march_fail;
  logic [2:0]         march_fail_sram;
  logic               bist_sel;
  logic               bist_ce;
  logic               bist_we;
  logic [6:0]         bist_addr;
  logic               bist_wbit;
  logic               bist_cmp;
  logic               bist_expect;
  logic [3:0]         tlb_bist_fail;
  logic               wdb_bist_fail;
  logic               port_open;

  // RESET SYNCHRONIZERS
  // The core's ready flops take the reset one edge ahead of the core, so
  // that each can stand beside its pin and still close the port at the edge
  // at which the core enters reset.
  fmc_reset_sync #(.AHEAD(1'b1)) u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_ahead(core_rst_ahead_n)
  );

  fmc_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n_in   (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .rst_n_ahead()
  );

  fmc_sync u_apb_reset_core_sync (
    .clk(clk),
    .d  (apb_rst_n),
    .q  (apb_reset_core)
  );

  // GENERATION
  // The bit inverts as the core reset asserts and is cleared while both
  // resets are asserted, so it is known after power-on and survives a core
  // reset alone. It therefore cannot use the core reset itself.
  always_ff @(posedge clk) begin
    core_rst_n_delayed <= core_rst_n;
    if (!core_rst_n && !apb_reset_core)
      generation <= 1'b0;
    else if (!core_rst_n && core_rst_n_delayed)
      generation <= !generation;
  end

  assign port_open = xlate_init_done && !bist_close;

  // HOST INPUT
  fmc_host_in u_host_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_ahead_n    (core_rst_ahead_n),
    .test_enable    (scan_en),
    .port_open      (port_open),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_wdata (host_req_wdata),
    .host_req_wmask (host_req_wmask),
    .entry_id       (entry_id),
    .space_next     (wdb_space_next),
    .entry_take     (entry_take),
    .entry_take_bank(entry_take_bank),
    .write_request  (wdb_write_request),
    .write_entry    (wdb_write_entry),
    .write_data     (wdb_write_data),
    .write_grant    (wdb_write_grant),
    .lookup_ready   (lookup_ready),
    .lookup_valid   (lookup_valid),
    .lookup_write   (lookup_write),
    .lookup_addr    (lookup_addr),
    .lookup_tag     (lookup_tag),
    .lookup_wmask   (lookup_wmask),
    .lookup_entry   (lookup_wbuf),
    .empty          (host_in_empty)
  );

  // WRITE-DATA BUFFER
  fmc_wdb u_wdb (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .take               (entry_take),
    .take_bank          (entry_take_bank),
    .entry_id           (entry_id),
    .busy_map           (wdb_busy_map),
    .all_free           (wdb_all_free),
    .space_next         (wdb_space_next),
    .write_request      (wdb_write_request),
    .write_entry        (wdb_write_entry),
    .write_data         (wdb_write_data),
    .write_grant        (wdb_write_grant),
    .read_request       (wdb_read_request),
    .read_entry         (wdb_read_entry),
    .read_grant         (wdb_read_grant),
    .read_data          (wdb_read_data),
    .release_sent       (release_sent),
    .release_sent_entry (release_sent_entry),
    .release_sent_bank  (release_sent_bank),
    .release_fault      (release_fault),
    .release_fault_entry(release_fault_entry),
    .release_fault_bank (release_fault_bank),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_fail          (wdb_bist_fail)
  );

  // TRANSLATION
  fmc_xlate u_xlate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_ahead_n   (core_rst_ahead_n),
    .test_enable   (scan_en),
    .generation    (generation),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_write  (lookup_write),
    .lookup_addr   (lookup_addr),
    .lookup_tag    (lookup_tag),
    .lookup_wmask  (lookup_wmask),
    .lookup_wbuf   (lookup_wbuf),
    .dist_valid    (xlate_dist_valid),
    .dist_ready    (xlate_dist_ready),
    .dist_op       (xlate_dist_op),
    .dist_line     (xlate_dist_line),
    .dist_beat     (xlate_dist_beat),
    .dist_tag      (xlate_dist_tag),
    .dist_wmask    (xlate_dist_wmask),
    .dist_wbuf     (xlate_dist_wbuf),
    .dist_bank     (xlate_dist_bank),
    .dist_broadcast(xlate_dist_broadcast),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_id   (walk_req_id),
    .walk_req_page (walk_req_page),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id   (walk_rsp_id),
    .walk_rsp_page (walk_rsp_page),
    .walk_rsp_fault(walk_rsp_fault),
    .fault_valid   (fault_valid),
    .fault_tag     (fault_tag),
    .fault_taken   (fault_taken),
    .release_valid (release_fault),
    .release_entry (release_fault_entry),
    .release_bank  (release_fault_bank),
    .sd_start      (sd_start),
    .sd_host_page  (sd_host_page),
    .sd_pool_page  (sd_pool_page),
    .sd_invalidated(sd_invalidated),
    .sd_marker_sent(sd_marker_sent),
    .init_done     (xlate_init_done),
    .idle          (xlate_idle),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_fail     (tlb_bist_fail)
  );

  // DISTRIBUTION
  fmc_dist u_dist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (xlate_dist_valid),
    .in_ready    (xlate_dist_ready),
    .in_op       (xlate_dist_op),
    .in_line     (xlate_dist_line),
    .in_beat     (xlate_dist_beat),
    .in_tag      (xlate_dist_tag),
    .in_wmask    (xlate_dist_wmask),
    .in_wbuf     (xlate_dist_wbuf),
    .in_bank     (xlate_dist_bank),
    .in_broadcast(xlate_dist_broadcast),
    .req_valid   (bank_req_valid),
    .req_ready   (bank_req_ready),
    .req_op      (bank_req_op),
    .req_line    (bank_req_line),
    .req_beat    (bank_req_beat),
    .req_tag     (bank_req_tag),
    .req_wmask   (bank_req_wmask),
    .req_wbuf    (bank_req_wbuf),
    .empty       (dist_empty)
  );

  // RESPONSE MERGE
  fmc_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .rsp_valid     (bank_rsp_valid),
    .rsp_ready     (bank_rsp_ready),
    .rsp_tag       (bank_rsp_tag),
    .rsp_data      (bank_rsp_data),
    .rsp_last      (bank_rsp_last),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .done_taken    (done_taken),
    .fault_valid   (fault_valid),
    .fault_tag     (fault_tag),
    .fault_taken   (fault_taken),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag  (host_rsp_tag),
    .host_rsp_data (host_rsp_data),
    .host_rsp_last (host_rsp_last),
    .host_rsp_error(host_rsp_error)
  );

  // REMOTE ARBITER
  fmc_rarb u_rarb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_ahead_n  (core_rst_ahead_n),
    .test_enable  (scan_en),
    .generation   (generation),
    .fill_open    (xlate_init_done),
    .rr_valid     (bank_rr_valid),
    .rr_ready     (bank_rr_ready),
    .rr_write     (bank_rr_write),
    .rr_line      (bank_rr_line),
    .rr_beat      (bank_rr_beat),
    .rr_buf       (bank_rr_buf),
    .rr_tag       (bank_rr_tag),
    .rr_wmask     (bank_rr_wmask),
    .rr_wbuf      (bank_rr_wbuf),
    .read_request (wdb_read_request),
    .read_entry   (wdb_read_entry),
    .read_grant   (wdb_read_grant),
    .read_data    (wdb_read_data),
    .release_valid(release_sent),
    .release_entry(release_sent_entry),
    .release_bank (release_sent_bank),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_taken   (done_taken),
    .rf_req_valid (rf_req_valid),
    .rf_req_ready (rf_req_ready),
    .rf_req_write (rf_req_write),
    .rf_req_addr  (rf_req_addr),
    .rf_req_id    (rf_req_id),
    .rf_req_wdata (rf_req_wdata),
    .rf_req_wmask (rf_req_wmask),
    .rf_fill_valid(rf_fill_valid),
    .rf_fill_ready(rf_fill_ready),
    .rf_fill_id   (rf_fill_id),
    .rf_fill_last (rf_fill_last),
    .rf_fill_data (rf_fill_data),
    .fill_valid   (fill_valid),
    .fill_buf     (fill_buf),
    .fill_last    (fill_last),
    .fill_data    (fill_data),
    .idle         (rarb_idle)
  );

  // SHOOTDOWN
  fmc_shootdown u_shootdown (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_ahead_n     (core_rst_ahead_n),
    .test_enable     (scan_en),
    .port_open       (port_open),
    .sd_req_valid    (sd_req_valid),
    .sd_req_ready    (sd_req_ready),
    .sd_req_host_page(sd_req_host_page),
    .sd_req_pool_page(sd_req_pool_page),
    .sd_ack_valid    (sd_ack_valid),
    .sd_ack_ready    (sd_ack_ready),
    .start           (sd_start),
    .host_page       (sd_host_page),
    .pool_page       (sd_pool_page),
    .invalidated     (sd_invalidated),
    .marker_sent     (sd_marker_sent),
    .bank_done       (bank_sd_done),
    .busy_map        (wdb_busy_map),
    .busy            (sd_busy_early),
    .quiet           (sd_quiet)
  );

  // The shootdown's busy is an OR of two registers, which can glitch as one
  // falls and the other rises, so the APB side samples a register of its own.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sd_busy <= 1'b0;
    else
      sd_busy <= sd_busy_early;
  end

  // REGISTERS
  fmc_apb u_apb (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (xlate_init_done),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_engine_fail(bist_engine_fail),
    .bist_engine_sram(bist_engine_sram),
    .sd_busy         (sd_busy),
    .command_allowed (bist_command_allowed),
    .command         (bist_command)
  );

  // BIST
  fmc_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (xlate_init_done),
    .command        (bist_command),
    .command_allowed(bist_command_allowed),
    .close          (bist_close),
    .host_in_empty  (host_in_empty),
    .xlate_idle     (xlate_idle),
    .dist_empty     (dist_empty),
    .shootdown_quiet(sd_quiet),
    .wdb_all_free   (wdb_all_free),
    .rarb_idle      (rarb_idle),
    .bank_start     (bank_bist_start),
    .bank_done      (bank_bist_done),
    .bank_fail      (bank_bist_fail),
    .bank_fail_sram (bank_bist_fail_sram),
    .march_start    (march_start),
    .march_done     (march_done),
    .march_fail     (march_fail),
    .march_fail_sram(march_fail_sram),
    .running        (bist_running),
    .done           (bist_done),
    .engine_fail    (bist_engine_fail),
    .engine_sram    (bist_engine_sram)
  );

  fmc_march #(
    .ADDR_BITS(7),
    .RAMS     (5)
  ) u_march (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (march_start),
    .ram_fail   ({wdb_bist_fail, tlb_bist_fail}),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .done       (march_done),
    .fail       (march_fail),
    .fail_sram  (march_fail_sram)
  );

  // TOP SCAN CHAINS
  // The top's chains are stitched after placement.
  assign scan_out[7:0] = 8'd0;

  // BANKS
  fmc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (bank_req_valid[0]),
    .req_ready     (bank_req_ready[0]),
    .req_op        (bank_req_op),
    .req_line      (bank_req_line),
    .req_beat      (bank_req_beat),
    .req_tag       (bank_req_tag),
    .req_wmask     (bank_req_wmask),
    .req_wbuf      (bank_req_wbuf),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_ready     (bank_rsp_ready[0]),
    .rsp_tag       (bank_rsp_tag[0]),
    .rsp_data      (bank_rsp_data[0]),
    .rsp_last      (bank_rsp_last[0]),
    .rr_valid      (bank_rr_valid[0]),
    .rr_ready      (bank_rr_ready[0]),
    .rr_write      (bank_rr_write[0]),
    .rr_line       (bank_rr_line[0]),
    .rr_beat       (bank_rr_beat[0]),
    .rr_buf        (bank_rr_buf[0]),
    .rr_tag        (bank_rr_tag[0]),
    .rr_wmask      (bank_rr_wmask[0]),
    .rr_wbuf       (bank_rr_wbuf[0]),
    .fill_valid    (fill_valid[0]),
    .fill_buf      (fill_buf),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .sd_done       (bank_sd_done[0]),
    .bist_start    (bank_bist_start),
    .bist_done     (bank_bist_done[0]),
    .bist_fail     (bank_bist_fail[0]),
    .bist_fail_sram(bank_bist_fail_sram[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  fmc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (bank_req_valid[1]),
    .req_ready     (bank_req_ready[1]),
    .req_op        (bank_req_op),
    .req_line      (bank_req_line),
    .req_beat      (bank_req_beat),
    .req_tag       (bank_req_tag),
    .req_wmask     (bank_req_wmask),
    .req_wbuf      (bank_req_wbuf),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_ready     (bank_rsp_ready[1]),
    .rsp_tag       (bank_rsp_tag[1]),
    .rsp_data      (bank_rsp_data[1]),
    .rsp_last      (bank_rsp_last[1]),
    .rr_valid      (bank_rr_valid[1]),
    .rr_ready      (bank_rr_ready[1]),
    .rr_write      (bank_rr_write[1]),
    .rr_line       (bank_rr_line[1]),
    .rr_beat       (bank_rr_beat[1]),
    .rr_buf        (bank_rr_buf[1]),
    .rr_tag        (bank_rr_tag[1]),
    .rr_wmask      (bank_rr_wmask[1]),
    .rr_wbuf       (bank_rr_wbuf[1]),
    .fill_valid    (fill_valid[1]),
    .fill_buf      (fill_buf),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .sd_done       (bank_sd_done[1]),
    .bist_start    (bank_bist_start),
    .bist_done     (bank_bist_done[1]),
    .bist_fail     (bank_bist_fail[1]),
    .bist_fail_sram(bank_bist_fail_sram[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  fmc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (bank_req_valid[2]),
    .req_ready     (bank_req_ready[2]),
    .req_op        (bank_req_op),
    .req_line      (bank_req_line),
    .req_beat      (bank_req_beat),
    .req_tag       (bank_req_tag),
    .req_wmask     (bank_req_wmask),
    .req_wbuf      (bank_req_wbuf),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_ready     (bank_rsp_ready[2]),
    .rsp_tag       (bank_rsp_tag[2]),
    .rsp_data      (bank_rsp_data[2]),
    .rsp_last      (bank_rsp_last[2]),
    .rr_valid      (bank_rr_valid[2]),
    .rr_ready      (bank_rr_ready[2]),
    .rr_write      (bank_rr_write[2]),
    .rr_line       (bank_rr_line[2]),
    .rr_beat       (bank_rr_beat[2]),
    .rr_buf        (bank_rr_buf[2]),
    .rr_tag        (bank_rr_tag[2]),
    .rr_wmask      (bank_rr_wmask[2]),
    .rr_wbuf       (bank_rr_wbuf[2]),
    .fill_valid    (fill_valid[2]),
    .fill_buf      (fill_buf),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .sd_done       (bank_sd_done[2]),
    .bist_start    (bank_bist_start),
    .bist_done     (bank_bist_done[2]),
    .bist_fail     (bank_bist_fail[2]),
    .bist_fail_sram(bank_bist_fail_sram[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  fmc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (bank_req_valid[3]),
    .req_ready     (bank_req_ready[3]),
    .req_op        (bank_req_op),
    .req_line      (bank_req_line),
    .req_beat      (bank_req_beat),
    .req_tag       (bank_req_tag),
    .req_wmask     (bank_req_wmask),
    .req_wbuf      (bank_req_wbuf),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_ready     (bank_rsp_ready[3]),
    .rsp_tag       (bank_rsp_tag[3]),
    .rsp_data      (bank_rsp_data[3]),
    .rsp_last      (bank_rsp_last[3]),
    .rr_valid      (bank_rr_valid[3]),
    .rr_ready      (bank_rr_ready[3]),
    .rr_write      (bank_rr_write[3]),
    .rr_line       (bank_rr_line[3]),
    .rr_beat       (bank_rr_beat[3]),
    .rr_buf        (bank_rr_buf[3]),
    .rr_tag        (bank_rr_tag[3]),
    .rr_wmask      (bank_rr_wmask[3]),
    .rr_wbuf       (bank_rr_wbuf[3]),
    .fill_valid    (fill_valid[3]),
    .fill_buf      (fill_buf),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .sd_done       (bank_sd_done[3]),
    .bist_start    (bank_bist_start),
    .bist_done     (bank_bist_done[3]),
    .bist_fail     (bank_bist_fail[3]),
    .bist_fail_sram(bank_bist_fail_sram[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

endmodule
