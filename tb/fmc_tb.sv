`timescale 1ns/1ps

module fmc_tb;
  import fmc_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic active = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, phase shifted against clk
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [45:0]  host_req_addr;
  logic [9:0]   host_req_tag;
  logic [255:0] host_req_wdata;
  logic [31:0]  host_req_wmask;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [9:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [3:0]   walk_req_id;
  logic [24:0]  walk_req_page;
  logic         walk_rsp_valid;
  logic         walk_rsp_ready;
  logic [3:0]   walk_rsp_id;
  logic [18:0]  walk_rsp_page;
  logic         walk_rsp_fault;
  logic         sd_req_valid;
  logic         sd_req_ready;
  logic [24:0]  sd_req_host_page;
  logic [18:0]  sd_req_pool_page;
  logic         sd_ack_valid;
  logic         sd_ack_ready;
  logic         rf_req_valid;
  logic         rf_req_ready;
  logic         rf_req_write;
  logic [39:0]  rf_req_addr;
  logic [3:0]   rf_req_id;
  logic [255:0] rf_req_wdata;
  logic [31:0]  rf_req_wmask;
  logic         rf_fill_valid;
  logic         rf_fill_ready;
  logic [3:0]   rf_fill_id;
  logic         rf_fill_last;
  logic [255:0] rf_fill_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  fmc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_tag     (host_req_tag),
    .host_req_wdata   (host_req_wdata),
    .host_req_wmask   (host_req_wmask),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_tag     (host_rsp_tag),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_last    (host_rsp_last),
    .host_rsp_error   (host_rsp_error),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_id      (walk_req_id),
    .walk_req_page    (walk_req_page),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready),
    .walk_rsp_id      (walk_rsp_id),
    .walk_rsp_page    (walk_rsp_page),
    .walk_rsp_fault   (walk_rsp_fault),
    .sd_req_valid     (sd_req_valid),
    .sd_req_ready     (sd_req_ready),
    .sd_req_host_page (sd_req_host_page),
    .sd_req_pool_page (sd_req_pool_page),
    .sd_ack_valid     (sd_ack_valid),
    .sd_ack_ready     (sd_ack_ready),
    .rf_req_valid     (rf_req_valid),
    .rf_req_ready     (rf_req_ready),
    .rf_req_write     (rf_req_write),
    .rf_req_addr      (rf_req_addr),
    .rf_req_id        (rf_req_id),
    .rf_req_wdata     (rf_req_wdata),
    .rf_req_wmask     (rf_req_wmask),
    .rf_fill_valid    (rf_fill_valid),
    .rf_fill_ready    (rf_fill_ready),
    .rf_fill_id       (rf_fill_id),
    .rf_fill_last     (rf_fill_last),
    .rf_fill_data     (rf_fill_data),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (40'd0),
    .scan_out         (scan_out)
  );

  // MODELS OF THE SURROUNDINGS
  fmc_tb_host host (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (active),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_wdata (host_req_wdata),
    .host_req_wmask (host_req_wmask),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error)
  );

  fmc_tb_fabric fabric (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_presetn   (apb_presetn),
    .active        (active),
    .rf_req_valid  (rf_req_valid),
    .rf_req_ready  (rf_req_ready),
    .rf_req_write  (rf_req_write),
    .rf_req_addr   (rf_req_addr),
    .rf_req_id     (rf_req_id),
    .rf_req_wdata  (rf_req_wdata),
    .rf_req_wmask  (rf_req_wmask),
    .rf_fill_valid (rf_fill_valid),
    .rf_fill_ready (rf_fill_ready),
    .rf_fill_id    (rf_fill_id),
    .rf_fill_last  (rf_fill_last),
    .rf_fill_data  (rf_fill_data)
  );

  fmc_tb_walker walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_presetn      (apb_presetn),
    .active           (active),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_id      (walk_req_id),
    .walk_req_page    (walk_req_page),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready),
    .walk_rsp_id      (walk_rsp_id),
    .walk_rsp_page    (walk_rsp_page),
    .walk_rsp_fault   (walk_rsp_fault),
    .sd_req_valid     (sd_req_valid),
    .sd_req_ready     (sd_req_ready),
    .sd_req_host_page (sd_req_host_page)
  );

  fmc_tb_shootdown requester (
    .clk              (clk),
    .rst_n            (rst_n),
    .active           (active),
    .sd_req_valid     (sd_req_valid),
    .sd_req_ready     (sd_req_ready),
    .sd_req_host_page (sd_req_host_page),
    .sd_req_pool_page (sd_req_pool_page),
    .sd_ack_valid     (sd_ack_valid),
    .sd_ack_ready     (sd_ack_ready)
  );

  fmc_tb_apb apb (
    .apb_pclk    (apb_pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CORE RESET RULES
  // R is the first edge that sees rst_n low and S the first that sees it high
  // again. Ready outputs are low at edges R+3 to S and valid outputs at edges
  // R+4 to S, and every ready output must have been high by edge S+140. After
  // the shortest reset S is R+4, so the count runs on through edge S. In test
  // mode the pin reaches the core directly, so both rules start at R+1.
  int     reset_edge = -1;
  bit     release_watch = 0;
  longint release_edge = 0;
  bit     [3:0] ready_seen = '0;
  bit     remote_required = 0;  // case asks for a request held on rf_req
  bit     remote_held = 0;

  always @(posedge clk) begin
    bit released;
    released = rst_n && reset_edge >= 0;
    if (!rst_n || released)
      reset_edge = reset_edge < 0 ? 0 : reset_edge + 1;

    // The valid rule only bites on a request that is still offered, so a case
    // that asks for one fails when nothing was waiting at the last edge before R.
    if (reset_edge == 0 && remote_required) begin
      if (!remote_held)
        bench_fail("no remote request held on rf_req when rst_n fell");
      remote_required = 0;
    end
    if (rst_n)
      remote_held = rf_req_valid && !rf_req_ready;

    if (active && reset_edge >= (test_mode ? 1 : 3)
        && (host_req_ready || walk_rsp_ready || sd_req_ready || rf_fill_ready))
      bench_fail($sformatf("ready high %0d edges into a core reset (host %b walk %b sd %b fill %b)", reset_edge,
                           host_req_ready, walk_rsp_ready, sd_req_ready, rf_fill_ready));
    if (active && reset_edge >= (test_mode ? 1 : 4)
        && (host_rsp_valid || walk_req_valid || sd_ack_valid || rf_req_valid))
      bench_fail($sformatf("valid high %0d edges into a core reset (host %b walk %b sd %b remote %b)",
                           reset_edge, host_rsp_valid, walk_req_valid, sd_ack_valid, rf_req_valid));

    // release
    if (released) begin
      release_watch = 1;
      release_edge = cycle;
      ready_seen = '0;
      reset_edge = -1;
    end
    if (rst_n && release_watch) begin
      ready_seen |= {host_req_ready, walk_rsp_ready, sd_req_ready, rf_fill_ready};
      if (cycle - release_edge >= 140) begin
        if (ready_seen != 4'b1111)
          bench_fail($sformatf("ready outputs not all high by 140 edges after the release (host %b walk %b sd %b fill %b)",
                               ready_seen[3], ready_seen[2], ready_seen[1], ready_seen[0]));
        release_watch = 0;
      end
    end
    else if (!rst_n)
      release_watch = 0;
  end

  // PORTS CLOSED DURING BIST
  bit      bist_watch = 0;
  realtime open_times [$];

  always @(posedge clk)
    if (bist_watch && (host_req_ready || sd_req_ready))
      open_times.push_back($realtime);

  // SHOOTDOWN ACKNOWLEDGE
  always @(negedge clk)
    if (requester.rise_check) begin
      string reason;
      int owed;
      int sent;
      requester.rise_check = 0;
      reason = fabric.page_unsettled(requester.old_page, requester.rise_edge);
      if (reason != "")
        bench_fail({"shootdown acknowledged while ", reason});
      owed = host.writes_before(requester.taken_edge);
      sent = fabric.writes_until(requester.rise_edge);
      $display("bench: shootdown of pool page %h acknowledged %0d cycles after it was taken", requester.old_page,
               requester.rise_edge - requester.taken_edge);
      if (sent < owed)
        bench_fail($sformatf("shootdown acknowledged with %0d writes sent of %0d taken before it", sent, owed));
    end

  // WRITE QUOTA
  // A write is refused in the cycle after a write was taken, and while its
  // bank has 16 writes that have not left on the remote port. A place freed
  // by a write that left at edge r can be taken from edge r+2. A write that
  // takes a translation fault also holds a place, until a moment that the
  // ports do not show, so the count is not checked while one is open.
  always @(negedge clk)
    while (host.write_log_checked < host.write_log.size()) begin
      longint accepted;
      logic [1:0] bank;
      int held;
      bit open_fault;
      accepted = host.write_log[host.write_log_checked].accepted;
      bank = host.write_log[host.write_log_checked].bank;
      held = 0;
      open_fault = 0;
      for (int index = 0; index < host.write_log_checked; index++) begin
        if (host.write_log[index].accepted == accepted - 1)
          bench_fail("two writes taken at consecutive edges");
        if (host.write_log[index].bank != bank)
          continue;
        if (host.write_log[index].fault)
          open_fault |= host.write_log[index].answered < 0 || host.write_log[index].answered >= accepted - 2;
        else
          held++;
      end
      held -= fabric.bank_writes_until(bank, accepted - 2);
      if (!open_fault && held >= 16)
        bench_fail($sformatf("write to bank %0d taken with %0d writes of that bank not yet sent", bank, held));
      host.write_log_checked++;
    end

  // WRITE COMPLETION BOUND
  // The k-th write completion taken after arming is held to the k-th remote
  // write, since tags cannot be matched to remote writes. Arming therefore
  // requires that no write is unanswered, so every completion counted belongs
  // to a write that left while the bound was armed.
  localparam int COMPLETION_BOUND = 14;

  bit     bound_armed = 0;
  longint bound_from = 0;
  longint bound_left [$];        // edges of the remote writes since arming
  int     bound_answered = 0;
  int     bound_wait = -1;       // longest wait seen, in edges
  int     bound_busy = 0;        // edges in a row with a beat taken
  int     bound_busy_longest = 0;

  always @(posedge clk)
    if (bound_armed) begin
      if (!rst_n || !host_rsp_ready)
        bench_fail($sformatf("host_rsp_ready %b and rst_n %b at edge %0d while the completion bound is armed",
                             host_rsp_ready, rst_n, cycle));

      if (host_rsp_valid && host_rsp_ready && host_rsp_last && !host_rsp_error && host.outstanding[host_rsp_tag].write)
      begin
        if (bound_answered >= bound_left.size())
          bench_fail($sformatf("write completion %0d taken at edge %0d, before its remote write left",
                               bound_answered + 1, cycle));
        if (int'(cycle - bound_left[bound_answered]) > bound_wait)
          bound_wait = int'(cycle - bound_left[bound_answered]);
        bound_answered++;
      end
      if (rf_req_valid && rf_req_ready && rf_req_write)
        bound_left.push_back(cycle);

      if (bound_answered < bound_left.size() && bound_left[bound_answered] + COMPLETION_BOUND <= cycle) begin
        int owed;
        owed = 0;
        foreach (bound_left[index])
          if (bound_left[index] + COMPLETION_BOUND <= cycle)
            owed++;
        bench_fail($sformatf("%0d write completions taken by edge %0d, but %0d remote writes left from edge %0d to edge %0d, the first unanswered one at edge %0d (bound %0d edges)",
                             bound_answered, cycle, owed, bound_from, cycle - COMPLETION_BOUND,
                             bound_left[bound_answered], COMPLETION_BOUND));
      end

      bound_busy = host_rsp_valid && host_rsp_ready ? bound_busy + 1 : 0;
      if (bound_busy > bound_busy_longest)
        bound_busy_longest = bound_busy;
    end

  task automatic completion_bound(input bit arm);
    if (arm) begin
      if (host.writes_outstanding != 0)
        bench_fail($sformatf("completion bound armed with %0d writes unanswered", host.writes_outstanding));
      bound_left.delete();
      bound_answered = 0;
      bound_wait = -1;
      bound_busy = 0;
      bound_busy_longest = 0;
      bound_from = cycle + 1;
      bound_armed = 1;
      return;
    end
    bound_armed = 0;
    if (bound_left.size() == 0)
      bench_fail("no remote write while the completion bound was armed");
    $display("bench: %0d remote writes from edge %0d to %0d, longest wait for a completion %0d edges (bound %0d), beats taken at %0d edges in a row at most",
             bound_left.size(), bound_from, cycle, bound_wait, COMPLETION_BOUND, bound_busy_longest);
  endtask

  // NOTHING AFTER THE END
  bit end_watch = 0;

  always @(posedge clk)
    if (end_watch && (host_rsp_valid || rf_req_valid || walk_req_valid || sd_ack_valid))
      bench_fail($sformatf("output valid after everything was answered (host %b remote %b walk %b sd %b)",
                           host_rsp_valid, rf_req_valid, walk_req_valid, sd_ack_valid));

  always @(negedge clk)
    if (cycle > WATCHDOG_CYCLES)
      bench_fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Fails when the host port takes or gives up nothing for 5000 cycles
  task automatic wait_taken(input string what);
    longint limit;
    int taken;
    taken = host.taken_count + host.withdrawn_count;
    limit = cycle + 5000;
    while (!host.taken_all()) begin
      @(negedge clk);
      if (host.taken_count + host.withdrawn_count != taken) begin
        taken = host.taken_count + host.withdrawn_count;
        limit = cycle + 5000;
      end
      if (cycle > limit)
        bench_fail($sformatf("%s: host port took nothing for 5000 cycles (%0d taken, %0d withdrawn, %0d queued, %0d outstanding, head %s)",
                             what, host.taken_count, host.withdrawn_count, host.queue.size(), host.outstanding_count,
                             host.describe_current()));
    end
  endtask

  task automatic wait_quiet(input int timeout, input string what);
    longint limit;
    wait_taken(what);
    limit = cycle + timeout;
    while (host.outstanding_count != 0) begin
      @(negedge clk);
      if (cycle > limit)
        bench_fail($sformatf("%s: %0d requests unanswered after %0d cycles", what, host.outstanding_count,
                             timeout));
    end
  endtask

  task automatic wait_drained(input int timeout, input string what);
    longint limit;
    wait_quiet(timeout, what);
    limit = cycle + timeout;
    while (fabric.outstanding(1) != 0 || walker.outstanding(1) != 0) begin
      @(negedge clk);
      if (cycle > limit)
        bench_fail($sformatf("%s: %0d fetches or fills and %0d walks still open after %0d cycles", what,
                             fabric.outstanding(1), walker.outstanding(1), timeout));
    end
  endtask

  // APB ACCESSES
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          output realtime finished);
    apb.access(1'b0, address, 32'd0, data, error, finished);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input bit error_expected);
    logic [31:0] data;
    bit error;
    realtime finished;
    apb_read(address, data, error, finished);
    if (error !== error_expected)
      bench_fail($sformatf("APB read of %h gave pslverr %b", address, error));
    if (error_expected && data !== 32'd0)
      bench_fail($sformatf("APB read of unmapped %h returned %h", address, data));
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("APB read of %h returned %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit error_expected,
                                 output realtime finished);
    logic [31:0] unused;
    bit error;
    apb.access(1'b1, address, data, unused, error, finished);
    if (error !== error_expected)
      bench_fail($sformatf("APB write of %h to %h gave pslverr %b", data, address, error));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input longint timeout);
    logic [31:0] data;
    bit error;
    realtime finished;
    longint limit;
    limit = cycle + timeout;
    forever begin
      apb_read(address, data, error, finished);
      if ((data & mask) == (expected & mask))
        break;
      if (cycle > limit)
        bench_fail($sformatf("APB register %h still %h after %0d cycles, waiting for %h under mask %h", address,
                             data, timeout, expected, mask));
    end
  endtask

  // RESETS
  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles, input logic [7:0] flags);
    longint start;
    realtime finished;
    @(posedge clk);
    #(period_ns * 0.37);
    remote_required = flags[4];
    test_mode = flags[5];
    rst_n = 1'b0;
    start = cycle;

    // both resets together, as at power-on
    if (flags[3]) begin
      apb_presetn = 1'b0;
      repeat (5) @(posedge apb_pclk);
      #3.3;
      apb_presetn = 1'b1;
    end

    // register view from APB while the core is held
    if (flags[0] || flags[1]) begin
      wait_cycles(60);
      if (flags[0])
        apb_read_check(REG_STATUS, 32'h01, 32'h5F, 1'b0);
      if (flags[1]) begin
        apb_write_check(REG_CTRL, 32'h1, 1'b0, finished);
        wait_cycles(90);
        apb_read_check(REG_STATUS, 32'h21, 32'h7F, 1'b0);
        apb_write_check(REG_STATUS, 32'h00, 1'b0, finished);
        apb_read_check(REG_STATUS, 32'h21, 32'h7F, 1'b0);
        apb_write_check(REG_STATUS, 32'h20, 1'b0, finished);
        apb_read_check(REG_STATUS, 32'h01, 32'h7F, 1'b0);
      end
    end
    while (cycle - start < cycles)
      @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b1;

    // test mode ends once every ready has had its 140 edges
    if (flags[5])
      fork
        begin
          wait_cycles(150);
          test_mode = 1'b0;
        end
      join_none

    // STATUS during init and a command given in init, checked beside the
    // first host request; bit 1 may rise before the last read
    if (flags[2])
      fork
        begin
          realtime written;
          wait_cycles(20);
          apb_write_check(REG_CTRL, 32'h1, 1'b0, written);
          wait_cycles(20);
          apb_read_check(REG_STATUS, 32'h00, 32'h5F, 1'b0);
          wait_cycles(80);
          apb_read_check(REG_STATUS, 32'h20, 32'h7D, 1'b0);
          apb_write_check(REG_STATUS, 32'h20, 1'b0, written);
        end
      join_none
  endtask

  task automatic apb_reset(input int cycles, input logic [7:0] flags);
    @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #3.3;
    apb_presetn = 1'b1;
    if (flags[0])
      apb_read_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, 1'b0);
  endtask

  // BIST
  // STATUS lags the core by up to 4 pclk cycles, so the done bit of an
  // earlier run counts only after this run has been seen to start.
  task automatic wait_bist_done(output realtime finished, output realtime first_running,
                                output realtime last_running);
    logic [31:0] status;
    bit error;
    bit started;
    longint limit;
    first_running = -1.0;
    last_running = -1.0;
    limit = cycle + 40000;
    started = 0;
    forever begin
      apb_read(REG_STATUS, status, error, finished);
      if (status[2] || !status[3])
        started = 1;
      if (started && status[3])
        break;
      if (status[2]) begin
        if (first_running < 0.0)
          first_running = finished;
        last_running = finished;
      end
      if (cycle > limit)
        bench_fail($sformatf("BIST not done after 40000 cycles, STATUS %h", status));
    end
  endtask

  task automatic bist(input logic [31:0] expected, input logic [2:0] top_sram, input logic [7:0] flags);
    realtime command_time;
    realtime finished;
    realtime first_running;
    realtime last_running;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] mask;
    bit error;
    int cycles;

    if (!flags[3])
      wait_taken("before BIST");
    apb_write_check(REG_CTRL, 32'h1, 1'b0, command_time);
    if (flags[2])
      apb_write_check(REG_CTRL, 32'h1, 1'b0, finished);
    open_times.delete();
    bist_watch = 1;
    wait_bist_done(finished, first_running, last_running);
    bist_watch = 0;
    cycles = int'((finished - command_time) / period_ns + 0.5);
    $display("bench: BIST done %0d cycles after the command, %0d ready samples while it ran", cycles,
             open_times.size());
    if (flags[1])
      $display("FIGURE bist_cycles %0d", cycles);

    // everything accepted was served before the engines ran; with traffic
    // the host may already have new requests in flight
    if (!flags[3]) begin
      if (host.outstanding_count != 0)
        bench_fail($sformatf("BIST done with %0d host requests unanswered", host.outstanding_count));
      if (fabric.outstanding(0) != 0 || walker.outstanding(0) != 0)
        bench_fail($sformatf("BIST done with %0d fetches and %0d walks open", fabric.outstanding(0),
                             walker.outstanding(0)));
    end

    // the ports stayed closed while STATUS showed the run
    if (first_running >= 0.0)
      foreach (open_times[index])
        if (open_times[index] > first_running + 20.0 && open_times[index] < last_running - 40.0)
          bench_fail($sformatf("host request or shootdown port ready at %0t during BIST", open_times[index]));

    // results, read again once every status synchronizer has settled
    wait_cycles(50);
    apb_read(REG_STATUS, status, error, finished);
    if (status[4] !== flags[0] || status[3:2] !== 2'b10)
      bench_fail($sformatf("STATUS %h after BIST, expected done with fail bit %b", status, flags[0]));
    mask = 32'h00001F1F;
    for (int engine = 0; engine < 4; engine++)
      if (expected[8 + engine])
        mask |= 32'h7 << (16 + 4 * engine);
    apb_read_check(REG_BIST, expected, mask, 1'b0);
    if (expected[12])
      apb_read_check(REG_BISTTOP, {29'd0, top_sram}, 32'h7, 1'b0);
    if (flags[2]) begin
      apb_read_check(REG_STATUS, 32'h20, 32'h20, 1'b0);
      apb_write_check(REG_STATUS, 32'h20, 1'b0, finished);
      apb_read_check(REG_STATUS, 32'h00, 32'h20, 1'b0);
    end
  endtask

  // BIST RESULT CAPTURE
  // A failing run has ended. CTRL bit 0 is written again, or the core is
  // reset, and the registers are read back to back from then on. Whenever
  // STATUS bit 3 reads 1, bit 4 must show the fault, and the BIST fields read
  // either the last result or 0. With skew the reads start one apb_pclk cycle
  // later, so that both phases of a short window are sampled.
  task automatic bist_capture(input logic [31:0] expected, input logic [2:0] top_sram, input bit by_reset,
                              input bit skew);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [11:0] address;
    logic [31:0] mask;
    realtime finished;
    realtime first_running;
    realtime last_running;
    bit error;
    bit after_done;
    int last_status;
    string cause;
    string result;
    string bracket;

    cause = by_reset ? "core reset" : "command";
    result = expected[12:8] != 0 ? "failed" : "passed";
    bracket = " with STATUS bit 3 set before and after";
    mask = 32'h00001F1F;
    for (int engine = 0; engine < 4; engine++)
      if (expected[8 + engine])
        mask |= 32'h7 << (16 + 4 * engine);
    if (!by_reset && !skew)
      addresses.push_back(REG_CTRL);
    repeat (12)
      addresses.push_back(REG_STATUS);
    repeat (6) begin
      addresses.push_back(REG_STATUS);
      addresses.push_back(REG_BIST);
      addresses.push_back(REG_STATUS);
      addresses.push_back(REG_BISTTOP);
    end
    addresses.push_back(REG_STATUS);

    wait_taken("before BIST capture");
    if (by_reset)
      fork
        core_reset(20, 8'h00);
      join_none
    else if (skew)
      apb_write_check(REG_CTRL, 32'h1, 1'b0, finished);
    if (by_reset && skew)
      @(posedge apb_pclk);
    apb.burst(addresses, !by_reset && !skew, 32'h1, values, error);
    if (error)
      bench_fail("pslverr in a burst of register reads");

    // each read against the last result
    last_status = -1;
    foreach (addresses[index]) begin
      if (!by_reset && !skew && index == 0)
        continue;
      address = addresses[index];
      if (address == REG_STATUS) begin
        if (values[index][3] && values[index][4] !== (expected[12:8] != 0))
          bench_fail($sformatf("STATUS read %h at access %0d after the %s, the last run %s", values[index], index,
                               cause, result));
        last_status = index;
        continue;
      end
      after_done = last_status >= 0 && values[last_status][3] && index + 1 < addresses.size()
                   && addresses[index + 1] == REG_STATUS && values[index + 1][3];
      if (address == REG_BIST && (after_done || values[index] != 0) && (values[index] & mask) !== (expected & mask))
        bench_fail($sformatf("BIST read %h at access %0d after the %s, expected %h under mask %h%s", values[index],
                             index, cause, expected, mask, after_done ? bracket : " or 0"));
      if (address == REG_BISTTOP && expected[12] && (after_done || values[index] != 0)
          && values[index][2:0] !== top_sram)
        bench_fail($sformatf("BISTTOP read %h at access %0d after the %s, expected %0d", values[index], index,
                             cause, top_sram));
    end

    // the run given by the command ends with the same result
    if (!by_reset) begin
      wait_bist_done(finished, first_running, last_running);
      wait_cycles(50);
      apb_read_check(REG_STATUS, {27'd0, expected[12:8] != 0, 4'b1010}, 32'h1E, 1'b0);
      apb_read_check(REG_BIST, expected, mask, 1'b0);
    end
    else
      while (!rst_n)
        @(posedge clk);
  endtask

  // SCRIPT
  int fetch_mark = 0;

  task automatic execute(input logic [159:0] record);
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] tag;
    logic [47:0] address;
    logic [31:0] value;
    logic [15:0] first;
    logic [15:0] second;
    realtime finished;
    longint limit;
    op = record[159:152];
    flags = record[151:144];
    tag = record[143:128];
    address = record[111:64];
    value = record[63:32];
    first = record[31:16];
    second = record[15:0];

    case (op)
      OP_READ, OP_WRITE, OP_READ_LINES, OP_WRITE_PROBE:
        host.push(record);

      OP_QUIESCE:
        wait_quiet(int'(value), "quiesce");

      OP_IDLE:
        wait_cycles(int'(value));

      OP_WAIT_READS: begin
        wait_taken("reads");
        limit = cycle + value;
        while (host.reads_outstanding != 0) begin
          @(negedge clk);
          if (cycle > limit)
            bench_fail($sformatf("%0d reads unanswered after %0d cycles", host.reads_outstanding, value));
        end
      end

      OP_DRAIN:
        wait_drained(int'(value), "drain");

      OP_FAR_DRAIN: begin
        limit = cycle + value;
        while (fabric.outstanding(0) != 0 || walker.outstanding(0) != 0) begin
          @(negedge clk);
          if (cycle > limit)
            bench_fail($sformatf("%0d fetches or fills and %0d walks still open after %0d cycles",
                                 fabric.outstanding(0), walker.outstanding(0), value));
        end
      end

      OP_MAP: begin
        wait_taken("page table change");
        walker.set_page(address[24:0], value[18:0], flags[0]);
      end

      OP_SHOOTDOWN: begin
        if (!flags[2])
          wait_taken("shootdown");
        if (requester.state != 0)
          bench_fail("the script offers a shootdown while one is in progress");
        walker.set_page(address[24:0], address[43:25], flags[1]);
        requester.start(address[24:0], value[18:0], flags[0]);
      end

      OP_SD_WAIT: begin
        limit = cycle + value;
        while (requester.state != 0) begin
          @(negedge clk);
          if (cycle > limit)
            bench_fail($sformatf("no shootdown acknowledge within %0d cycles", value));
        end
        if (!requester.last_acknowledged)
          bench_fail("shootdown ended without an acknowledge");
      end

      OP_REPLACE: begin
        wait_taken("page replacement");
        limit = cycle + 5000;
        while (host.writes_outstanding != 0 || fabric.page_busy(value[18:0])) begin
          @(negedge clk);
          if (cycle > limit)
            bench_fail($sformatf("pool page %h still busy after 5000 cycles", value[18:0]));
        end
        fabric.replace_page(value[18:0]);
      end

      OP_FABRIC: begin
        fabric.min_delay = int'(value[7:0]);
        fabric.max_delay = int'(value[15:8]);
        fabric.beat_gap = int'(value[23:16]);
        fabric.interleave = value[24];
        fabric.random_ready = value[25];
        fabric.reorder = value[26];
        fabric.fetch_hold = int'(address[15:0]);
      end

      OP_STALL: begin
        fabric.stalled = !flags[0];
        fabric.stall_until = (!flags[0] && value != 0) ? cycle + value : 0;
      end

      OP_WALKER: begin
        walker.min_delay = int'(value[7:0]);
        walker.max_delay = int'(value[15:8]);
        walker.random_ready = value[16];
        walker.hold = int'(address[15:0]);
        walker.ready_until = cycle + longint'(address[31:16]);
      end

      OP_HOST: begin
        host.stall_percent = int'(value);
        if (address[15:0] != 0)
          fork
            begin
              wait_cycles(int'(address[15:0]));
              host.stall_percent = 0;
            end
          join_none
      end

      OP_RESET_CORE: begin
        wait_taken("core reset");
        core_reset(int'(value), flags);
      end

      OP_RESET_APB:
        apb_reset(int'(value), flags);

      OP_APB_READ:
        apb_read_check(address[11:0], value, {first, second}, flags[0]);

      OP_APB_WRITE:
        apb_write_check(address[11:0], value, flags[0], finished);

      OP_APB_POLL:
        apb_poll(address[11:0], value, {first, second}, 100 * longint'(tag));

      OP_BIST:
        bist(value, tag[2:0], flags);

      OP_BIST_CAPTURE:
        bist_capture(value, tag[2:0], flags[0], flags[1]);

      OP_WALK_MARK:
        walker.mark();

      OP_WALK_LATE:
        walker.arm_late(address[24:0], int'(value), address[43:25], flags[0]);

      OP_WALK_EXPECT:
        if (flags[0]) begin
          if (walker.walk_total != int'(value))
            bench_fail($sformatf("%0d walks in all, expected %0d", walker.walk_total, value));
        end
        else if (walker.walks_of(address[24:0]) != int'(value))
          bench_fail($sformatf("%0d walks of host page %h, expected %0d", walker.walks_of(address[24:0]),
                               address[24:0], value));

      OP_FETCH_MARK:
        fetch_mark = fabric.fetches;

      OP_FETCH_EXPECT:
        if (fabric.fetches - fetch_mark != int'(value))
          bench_fail($sformatf("%0d fetches since the mark, expected %0d", fabric.fetches - fetch_mark, value));

      OP_COMPLETION_BOUND:
        completion_bound(flags[0]);

      OP_MEASURE: begin
        int group;
        real interval;
        string figure;
        wait_quiet(20000, "measurement");
        group = int'(tag[3:0]);
        if (host.group_reads[group] == 0)
          bench_fail($sformatf("no reads measured in group %0d", group));
        interval = real'(host.group_last[group] - host.group_first[group] + 1) / real'(host.group_reads[group]);
        figure = group == 1 ? "hit_interval_cycles" : "bank_hit_interval_cycles";
        $display("FIGURE %s %0.2f", figure, interval);
      end

      OP_LATENCY: begin
        if (host.latency_reads == 0)
          bench_fail("no read hit latency measured");
        $display("FIGURE hit_latency_cycles %0d", host.latency_max);
      end

      default:
        bench_fail($sformatf("unknown script operation %h", op));
    endcase
  endtask

  // RUN
  // +test=A+B runs case A, then case B after a power-on reset of the block
  // and of every far-end model.
  task automatic run_case(input string name);
    logic [159:0] header;
    int records;

    test_name = name;
    $readmemh({"tests/cases/", name, ".hex"}, script);
    $readmemh({"tests/cases/", name, ".data.hex"}, case_data);
    header = script[0];
    records = int'(header[63:32]);
    if (header[159:152] !== OP_HEADER || header[111:64] !== HEADER_MAGIC || records < 2 || records > SCRIPT_DEPTH)
      bench_fail({"cannot read tests/cases/", name, ".hex"});
    if (script[records - 1][159:152] !== OP_END)
      bench_fail({"tests/cases/", name, ".hex is cut short"});
    if (case_data[0] !== initial_beat(CHECK_BEAT_INDEX, 32'(header[143:128])))
      bench_fail({"tests/cases/", name, ".data.hex does not match the memory contents function"});

    for (int index = 1; index < records - 1; index++)
      execute(script[index]);
    if (bound_armed)
      bench_fail("the case ends with the completion bound armed");

    // everything answered, nothing left inside the block
    wait_drained(20000, "end of run");
    if (requester.state != 0)
      bench_fail("a shootdown is still in progress at the end");
    end_watch = 1;
    wait_cycles(200);
    end_watch = 0;
    $display("bench %s: %0d requests taken, %0d writes withdrawn after refusal (%0d optional writes taken), %0d fetches, %0d remote writes, %0d walks, %0d shootdowns acknowledged, %0d cycles",
             name, host.taken_count, host.withdrawn_count, host.optional_taken, fabric.fetches, fabric.writes,
             walker.walk_total, requester.completed, cycle);
  endtask

  initial begin
    string names;
    string name;

    if (!$value$plusargs("test=%s", names))
      bench_fail("no +test=NAME given");
    power_on();
    name = "";
    for (int position = 0; position <= names.len(); position++)
      if (position == names.len() || names[position] == "+") begin
        if (name == "")
          bench_fail({"empty case name in +test=", names});
        if (test_name != "") begin
          core_reset(20, 8'h08);
          fabric.clear();
          walker.clear();
          host.clear();
        end
        run_case(name);
        name = "";
      end
      else
        name = {name, names.substr(position, position)};
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (cycle >= 4);
    @(negedge clk);
    active = 1'b1;
  end

endmodule
