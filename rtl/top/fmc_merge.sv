// Round-robin merge of bank responses and the top's own beats onto the host response port.
module fmc_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // BANK RESPONSE LINKS
  input  logic [3:0]           rsp_valid,
  output logic [3:0]           rsp_ready,
  input  logic [3:0][9:0]      rsp_tag,
  input  logic [3:0][255:0]    rsp_data,
  input  logic [3:0]           rsp_last,

  // WRITE COMPLETIONS
  input  logic                 done_valid,
  input  logic [9:0]           done_tag,
  output logic                 done_taken,

  // TRANSLATION FAULTS
  input  logic                 fault_valid,
  input  logic [9:0]           fault_tag,
  output logic                 fault_taken,

  // HOST RESPONSE PORT
  output logic                 host_rsp_valid,
  input  logic                 host_rsp_ready,
  output logic [9:0]           host_rsp_tag,
  output logic [255:0]         host_rsp_data,
  output logic                 host_rsp_last,
  output logic                 host_rsp_error
);

  localparam int SOURCES = 6;

  logic [1:0]            skid_valid [4];
  logic [1:0]            skid_valid_next [4];
  logic [9:0]            skid_tag [4][2];
  logic [255:0]          skid_data [4][2];
  logic                  skid_last [4][2];
  logic                  skid_clock [4][2];
  logic [3:0]            skid_write;      // slot for the next beat
  logic [3:0]            skid_read;       // slot of the oldest beat
  logic [3:0]            skid_read_next;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [SOURCES-1:0]    request;
  logic [3:0]            request_next;
  logic [SOURCES-1:0]    grant;
  logic [SOURCES-1:0]    after_last;      // sources after the last grant
  logic [SOURCES-1:0]    after_last_next;
  logic [3:0]            masked_next;
  logic [3:0]            select;          // the bank that a bank pick will name
  logic                  pick_bank;
  logic [9:0]            bank_tag;
  logic [255:0]          bank_data;
  logic                  bank_last;
  logic [SOURCES-1:0]    masked;
  logic [SOURCES-1:0]    pick;
  logic                  pick_valid;
  logic                  take;
  logic                  advance;
  logic [9:0]            head_tag;
  logic [255:0]          head_data;
  logic                  head_last;
  logic                  output_clock;
  logic                  out_skid_valid;
  logic [9:0]            out_skid_tag;
  logic [255:0]          out_skid_data;
  logic                  out_skid_last;
  logic                  out_skid_error;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] sources);
    lowest = sources & ~(sources - (SOURCES)'(1));
  endfunction

  // SKIDS
  // rsp_ready comes from a flop, so a skid lowers it while it still has a
  // free slot for the beat that may arrive in the next cycle. The slot under
  // the write pointer loads whenever the skid is ready, valid or not, which
  // keeps the banks' rsp_valid off the clock gate enable.
  assign push = rsp_valid & rsp_ready;
  assign skid_read_next = skid_read ^ pop;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      skid_valid_next[bank] = skid_valid[bank];
      if (pop[bank])
        skid_valid_next[bank][skid_read[bank]] = 1'b0;
      if (push[bank])
        skid_valid_next[bank][skid_write[bank]] = 1'b1;
      request_next[bank] = skid_valid_next[bank][skid_read_next[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++)
        skid_valid[bank] <= 2'b00;
      skid_write <= '0;
      skid_read <= '0;
      rsp_ready <= '0;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        skid_valid[bank] <= skid_valid_next[bank];
        rsp_ready[bank] <= skid_valid_next[bank] != 2'b11;
      end
      skid_write <= skid_write ^ push;
      skid_read <= skid_read_next;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      fmc_clock_gate u_gate (
        .clk        (clk),
        .enable     (rsp_ready[bank] && skid_write[bank] == 1'(slot)),
        .test_enable(test_enable),
        .gclk       (skid_clock[bank][slot])
      );

      logic [9:0]   tag_q;
      logic [255:0] data_q;
      logic         last_q;

      always_ff @(posedge skid_clock[bank][slot]) begin
        tag_q <= rsp_tag[bank];
        data_q <= rsp_data[bank];
        last_q <= rsp_last[bank];
      end

      assign skid_tag[bank][slot] = tag_q;
      assign skid_data[bank][slot] = data_q;
      assign skid_last[bank][slot] = last_q;
    end
  end

  // ROUND ROBIN
  // The priority is kept as a mask of the sources after the last grant, so a
  // grant is a one-hot pick from two vectors and drives the data select
  // without a decoder.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      request[bank] = skid_valid[bank][skid_read[bank]];
    request[4] = done_valid;
    request[5] = fault_valid;
  end

  assign masked = request & after_last;
  assign pick = masked != '0 ? lowest(masked) : lowest(request);
  assign pick_valid = request != '0;
  assign take = pick_valid && !out_skid_valid;
  assign grant = take ? pick : '0;

  assign pop = grant[3:0];
  assign done_taken = grant[4];
  assign fault_taken = grant[5];

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      after_last_next[source] = take ? (pick & ((SOURCES)'(1) << source) - (SOURCES)'(1)) != '0 : after_last[source];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= '0;
    else
      after_last <= after_last_next;
  end

  // BANK SELECT
  // The grant reaches the data select late, after the request mux and the
  // round robin, and the select fans out to 1,024 gates along the whole
  // strip. Among the banks the round robin always names the lowest bank
  // after the last grant, or else the lowest bank, whatever the write
  // completions and faults request, so that choice is registered from the
  // skids' next state. The grant then only decides whether a bank is taken.
  assign masked_next = request_next & after_last_next[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= '0;
    else
      select <= masked_next != '0 ? masked_next & ~(masked_next - 4'd1) : request_next & ~(request_next - 4'd1);
  end

  always_comb begin
    bank_tag = '0;
    bank_data = '0;
    bank_last = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (select[bank]) begin
        bank_tag = bank_tag | skid_tag[bank][skid_read[bank]];
        bank_data = bank_data | skid_data[bank][skid_read[bank]];
        bank_last = bank_last | skid_last[bank][skid_read[bank]];
      end
    end
  end

  assign pick_bank = pick[3:0] != '0;

  always_comb begin
    head_tag = pick_bank ? bank_tag : '0;
    if (pick[4])
      head_tag = done_tag;
    if (pick[5])
      head_tag = fault_tag;
    head_data = pick_bank ? bank_data : '0;
    head_last = pick[4] || pick[5] || (pick_bank && bank_last);
  end

  // HOST RESPONSE REGISTER AND SKID
  // The response register drives the port. A beat granted while the register
  // waits for host_rsp_ready goes to the skid, so host_rsp_ready reaches only
  // the register's own enable, never the grant.
  assign advance = !host_rsp_valid || host_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_last <= 1'b0;
      host_rsp_error <= 1'b0;
      out_skid_valid <= 1'b0;
    end
    else if (advance) begin
      host_rsp_valid <= out_skid_valid || take;
      host_rsp_last <= out_skid_valid ? out_skid_last : head_last;
      host_rsp_error <= out_skid_valid ? out_skid_error : pick[5];
      out_skid_valid <= 1'b0;
    end
    else if (take)
      out_skid_valid <= 1'b1;
  end

  // The skid loads whenever it is empty, valid or not.
  fmc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (!out_skid_valid),
    .test_enable(test_enable),
    .gclk       (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_skid_tag <= head_tag;
    out_skid_data <= head_data;
    out_skid_last <= head_last;
    out_skid_error <= pick[5];
  end

  // advance follows host_rsp_ready within the cycle, which leaves too little
  // time for a clock gate enable, so the register holds through its input mux.
  always_ff @(posedge clk) begin
    if (advance) begin
      host_rsp_tag <= out_skid_valid ? out_skid_tag : head_tag;
      host_rsp_data <= out_skid_valid ? out_skid_data : head_data;
    end
  end

  // CHECKS
  // Gate-level runs start from random register values, and reset takes
  // several edges to reach rst_n, so the check waits until it has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen)
      assert (!pick_bank || pick[3:0] == select);
  end

endmodule
