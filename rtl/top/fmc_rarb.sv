// Remote request arbiter over the banks' remote queues, and the fill return bus.
module fmc_rarb (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_ahead_n,    // rst_n one edge early
  input  logic                 test_enable,
  input  logic                 generation,
  input  logic                 fill_open,      // init done

  // BANK REMOTE QUEUES
  input  logic [3:0]           rr_valid,
  output logic [3:0]           rr_ready,
  input  logic [3:0]           rr_write,
  input  logic [3:0][31:0]     rr_line,
  input  logic [3:0]           rr_beat,
  input  logic [3:0]           rr_buf,
  input  logic [3:0][9:0]      rr_tag,
  input  logic [3:0][31:0]     rr_wmask,
  input  logic [3:0][5:0]      rr_wbuf,

  // WRITE-DATA BUFFER
  output logic                 read_request,
  output logic [5:0]           read_entry,
  input  logic                 read_grant,
  input  logic [255:0]         read_data,
  output logic                 release_valid,
  output logic [5:0]           release_entry,
  output logic [1:0]           release_bank,

  // WRITE COMPLETIONS
  output logic                 done_valid,
  output logic [9:0]           done_tag,
  input  logic                 done_taken,

  // REMOTE REQUEST PORT
  output logic                 rf_req_valid,
  input  logic                 rf_req_ready,
  output logic                 rf_req_write,
  output logic [39:0]          rf_req_addr,
  output logic [3:0]           rf_req_id,
  output logic [255:0]         rf_req_wdata,
  output logic [31:0]          rf_req_wmask,

  // REMOTE FILL PORT
  input  logic                 rf_fill_valid,
  output logic                 rf_fill_ready,
  input  logic [3:0]           rf_fill_id,
  input  logic                 rf_fill_last,
  input  logic [255:0]         rf_fill_data,

  // FILL BUS TO THE BANKS
  output logic [3:0]           fill_valid,
  output logic                 fill_buf,
  output logic                 fill_last,
  output logic [255:0]         fill_data,

  output logic                 idle
);

  // INPUT REGISTERS
  logic [3:0]        held_valid;
  logic              held_write [4];
  logic [31:0]       held_line [4];
  logic              held_beat [4];
  logic              held_buf [4];
  logic [9:0]        held_tag [4];
  logic [31:0]       held_wmask [4];
  logic [5:0]        held_wbuf [4];
  logic [3:0]        take;
  logic [3:0]        consume;

  // SELECTION
  logic [1:0]        last_bank;
  logic [1:0]        pick;
  logic              pick_valid;
  logic              data_valid;      // write beat of data_bank on read_data
  logic [1:0]        data_bank;
  logic              out_free;
  logic              load;

  // WRITE COMPLETIONS
  logic [1:0]        done_count;
  logic              done_slot;
  logic [9:0]        done_queue [2];
  logic              done_read;
  logic [1:0]        queued_writes;
  logic [9:0]        out_tag;
  logic [5:0]        out_wbuf;

  // REMOTE REQUEST REGISTER AND SKID
  logic              advance;
  logic              pop;
  logic              new_write;
  logic [3:0]        new_id;
  logic [39:0]       new_addr;
  logic              skid_valid;
  logic              skid_clock;
  logic [3:0]        skid_id;           // fetches only
  logic [39:0]       skid_addr;
  logic              done_push_q;
  logic [9:0]        done_tag_q;

  logic              fill_ready_q;
  logic              fill_open_q;
  logic              fill_take;
  logic              fill_take_q;
  logic              fill_match_q;     // beat of the current generation
  logic [3:0]        fill_id_q;

  // GATED CLOCKS
  logic              held_clock [4];
  logic              fill_clock;
  logic              payload_clock;

  // INPUT REGISTERS
  // rr_ready is a flop that falls as a beat is taken, so each bank sends at
  // most one request every two cycles. The four banks together fill the port.
  // A register loads whenever it is free, so that the far banks' rr_valid
  // stays off the clock gate enable.
  assign take = rr_valid & rr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      rr_ready <= '0;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic valid_next;
        valid_next = (held_valid[bank] && !consume[bank]) || take[bank];
        held_valid[bank] <= valid_next;
        rr_ready[bank] <= !valid_next;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    fmc_clock_gate u_gate (
      .clk        (clk),
      .enable     (rr_ready[bank]),
      .test_enable(test_enable),
      .gclk       (held_clock[bank])
    );

    logic        write_q;
    logic [31:0] line_q;
    logic        beat_q;
    logic        buf_q;
    logic [9:0]  tag_q;
    logic [31:0] wmask_q;
    logic [5:0]  wbuf_q;

    always_ff @(posedge held_clock[bank]) begin
      write_q <= rr_write[bank];
      line_q <= rr_line[bank];
      beat_q <= rr_beat[bank];
      buf_q <= rr_buf[bank];
      tag_q <= rr_tag[bank];
      wmask_q <= rr_wmask[bank];
      wbuf_q <= rr_wbuf[bank];
    end

    assign held_write[bank] = write_q;
    assign held_line[bank] = line_q;
    assign held_beat[bank] = beat_q;
    assign held_buf[bank] = buf_q;
    assign held_tag[bank] = tag_q;
    assign held_wmask[bank] = wmask_q;
    assign held_wbuf[bank] = wbuf_q;
  end

  // ROUND ROBIN
  // The pick stays on a write from its buffer read to its load, so the beat
  // on read_data always belongs to the picked bank.
  always_comb begin
    pick = last_bank;
    pick_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] bank;
      bank = last_bank + 2'(step);
      if (held_valid[bank]) begin
        pick = bank;
        pick_valid = 1'b1;
      end
    end
    if (data_valid) begin
      pick = data_bank;
      pick_valid = 1'b1;
    end
  end

  // A fetch goes to the request register or, while that waits, to the skid.
  // A write reads its beat only while the register and the skid are empty,
  // and the pick stays on it, so it always finds the register free one cycle
  // later and the skid never holds write data. A write also needs a place in
  // the completion queue, because a completion cannot wait.
  assign out_free = !skid_valid;
  assign queued_writes = {1'b0, done_push_q} + done_count;

  always_comb begin
    load = 1'b0;
    read_request = 1'b0;
    if (pick_valid) begin
      if (!held_write[pick])
        load = out_free;
      else if (data_valid)
        load = !rf_req_valid;
      else
        read_request = !rf_req_valid && !skid_valid && queued_writes < 2'd2;
    end
  end

  assign read_entry = held_wbuf[pick];
  assign consume = load ? 4'b0001 << pick : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
      data_valid <= 1'b0;
      data_bank <= 2'd0;
    end
    else begin
      data_valid <= read_request && read_grant;
      if (read_request && read_grant)
        data_bank <= pick;
      if (load)
        last_bank <= pick;
    end
  end

  // REMOTE REQUEST REGISTER AND SKID
  // The request register drives the port. A request picked while the
  // register waits for rf_req_ready goes to the skid, so rf_req_ready reaches
  // only the register's own enable and the completion flops, never the pick.
  assign advance = !rf_req_valid || rf_req_ready;
  assign pop = rf_req_valid && rf_req_ready;

  assign new_write = held_write[pick];
  assign new_id = {generation, pick, held_write[pick] ? 1'b0 : held_buf[pick]};
  assign new_addr = {held_line[pick], pick, held_beat[pick], 5'b00000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (advance)
        rf_req_valid <= skid_valid || load;
      if (advance)
        skid_valid <= 1'b0;
      else if (load)
        skid_valid <= 1'b1;
    end
  end

  // The skid loads whenever it is empty, valid or not.
  fmc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid),
    .test_enable(test_enable),
    .gclk       (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_id <= new_id;
    skid_addr <= new_addr;
  end

  // advance follows rf_req_ready within the cycle, which leaves too little
  // time for a clock gate enable, so the register holds through its input mux.
  always_ff @(posedge clk) begin
    if (advance) begin
      rf_req_write <= !skid_valid && new_write;
      rf_req_id <= skid_valid ? skid_id : new_id;
      rf_req_addr <= skid_valid ? skid_addr : new_addr;
    end
  end

  // A write loads only into an empty register, so its payload is enabled by
  // that alone and rf_req_ready never reaches these 304 flops. They take
  // unused values under a fetch. The enable gates their clock, so that the
  // write-data SRAM's read data reach their first flops with nothing between
  // (a hold mux there broke the collar rule).
  fmc_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (!rf_req_valid),
    .test_enable(test_enable),
    .gclk       (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    rf_req_wdata <= read_data;
    rf_req_wmask <= held_wmask[pick];
    out_tag <= held_tag[pick];
    out_wbuf <= held_wbuf[pick];
  end

  // RETIRE WRITES
  // A write leaving on the port is retired one edge later from registers, so
  // that rf_req_ready reaches neither the write-data buffer nor the merge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_push_q <= 1'b0;
    else
      done_push_q <= pop && rf_req_write;
  end

  // These load on every edge and are read only beside done_push_q, one edge
  // after the pop, so rf_req_ready does not reach their enables.
  always_ff @(posedge clk) begin
    done_tag_q <= out_tag;
    release_entry <= out_wbuf;
    release_bank <= rf_req_id[2:1];
  end

  assign release_valid = done_push_q;
  assign done_valid = done_count != 2'd0;
  assign done_tag = done_queue[done_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      done_slot <= 1'b0;
      done_read <= 1'b0;
    end
    else begin
      done_count <= done_count + {1'b0, done_push_q} - {1'b0, done_taken};
      if (done_push_q)
        done_slot <= !done_slot;
      if (done_taken)
        done_read <= !done_read;
    end
  end

  always_ff @(posedge clk) begin
    if (done_push_q)
      done_queue[done_slot] <= done_tag_q;
  end

  // FILL RETURN
  // Beats of the other generation answer fetches from before a core reset and
  // are taken and dropped here.
  assign rf_fill_ready = fill_ready_q;
  assign fill_take = rf_fill_valid && rf_fill_ready;

  // The port's ready flop stands by the east edge, and a second flop opens the
  // beat register, which stands near the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_open_q <= 1'b0;
      fill_take_q <= 1'b0;
      fill_match_q <= 1'b0;
    end
    else begin
      fill_ready_q <= rst_ahead_n && fill_open;
      fill_open_q <= fill_open;
      fill_take_q <= fill_take;
      fill_match_q <= rf_fill_id[3] == generation;
    end
  end

  // The beat register loads while the port is open, valid or not, which
  // keeps rf_fill_valid off the clock gate enable. The bank select is decoded
  // from the registered id, so the fill port's inputs reach only flops.
  fmc_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_open_q),
    .test_enable(test_enable),
    .gclk       (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_id_q <= rf_fill_id;
    fill_last <= rf_fill_last;
    fill_data <= rf_fill_data;
  end

  assign fill_buf = fill_id_q[0];
  assign fill_valid = fill_take_q && fill_match_q ? 4'b0001 << fill_id_q[2:1] : 4'b0000;

  assign idle = held_valid == '0 && !skid_valid && !rf_req_valid && !data_valid && !done_push_q && done_count == 2'd0;

endmodule
