`timescale 1ns/1ps

module fmc_tb_host
  import fmc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_write,
  output logic [45:0]  host_req_addr,
  output logic [9:0]   host_req_tag,
  output logic [255:0] host_req_wdata,
  output logic [31:0]  host_req_wmask,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [9:0]   host_rsp_tag,
  input  logic [255:0] host_rsp_data,
  input  logic         host_rsp_last,
  input  logic         host_rsp_error
);

  typedef struct {
    bit          write;
    bit          probe;
    bit          optional;
    logic [45:0] address;
    logic [9:0]  tag;
    logic [31:0] wmask;
    int          wdata;
    int          gap;
    logic [7:0]  flags;
    int          first;
    int          second;
    int          offer_cycles;
  } request_t;

  typedef struct {
    bit          busy;
    bit          write;
    logic [45:0] address;
    logic [7:0]  flags;
    int          first;
    int          second;
    int          beats;
    bit [1:0]    choice;
    longint      accepted;
    longint      offered;
  } outstanding_t;

  // READ FLAGS
  localparam int PRIMARY_ERROR = 0;
  localparam int HAS_ALTERNATIVE = 1;
  localparam int ALTERNATIVE_ERROR = 2;
  localparam int MEASURE_LATENCY = 3;
  localparam int MAY_WITHDRAW = 1;      // write flag

  request_t     queue [$];
  request_t     current;
  outstanding_t outstanding [1024];

  bit     presenting = 0;
  bit     head_loaded = 0;
  int     gap_left = 0;
  int     offer_left = 0;
  int     stall_percent = 0;
  int     taken_count = 0;
  int     withdrawn_count = 0;
  int     optional_taken = 0;
  int     outstanding_count = 0;
  int     reads_outstanding = 0;
  int     writes_outstanding = 0;

  // writes taken since the last core reset, for the quota check
  typedef struct {
    longint     accepted;
    longint     answered;
    logic [1:0] bank;
    bit         fault;
  } write_record_t;

  write_record_t write_log [$];
  int            write_log_checked = 0;
  int            write_log_index [1024];
  int     reset_edges = -1;

  // measured reads
  longint group_first [16];
  longint group_last [16];
  int     group_reads [16];
  int     latency_max = -1;
  int     latency_reads = 0;

  // held response beat
  bit          rsp_held = 0;
  logic [9:0]  held_tag;
  logic [255:0] held_data;
  logic        held_last;
  logic        held_error;

  initial begin
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_wdata = '0;
    host_req_wmask = '0;
    host_rsp_ready = 1'b1;
    for (int tag = 0; tag < 1024; tag++)
      outstanding[tag] = '{default: 0};
    clear();
  end

  // SCRIPT INTERFACE
  function automatic request_t decode(input logic [159:0] record);
    request_t request;
    request.write = record[159:152] == OP_WRITE || record[159:152] == OP_WRITE_PROBE;
    request.probe = record[159:152] == OP_WRITE_PROBE;
    request.optional = record[159:152] == OP_WRITE && record[144 + MAY_WITHDRAW];
    request.flags = record[151:144];
    request.tag = record[137:128];
    request.gap = int'(record[127:112]);
    request.address = record[109:64];
    request.wmask = record[63:32];
    request.wdata = int'(record[31:16]);
    request.first = int'(record[31:16]);
    request.second = int'(record[15:0]);
    request.offer_cycles = int'(record[15:0]);
    return request;
  endfunction

  function automatic void push(input logic [159:0] record);
    request_t request;
    int count;
    int stride;
    request = decode(record);
    if (record[159:152] != OP_READ_LINES) begin
      queue.push_back(request);
      return;
    end
    count = int'(record[47:32]);
    stride = int'(record[63:48]);
    for (int line = 0; line < count; line++) begin
      request_t one;
      one = request;
      one.address = request.address + 46'(64 * stride * line);
      one.tag = request.tag + 10'(line);
      one.first = request.first + 2 * line;
      one.flags = request.flags & 8'hF0;
      one.wmask = '0;
      queue.push_back(one);
    end
  endfunction

  function automatic bit taken_all();
    return queue.size() == 0 && !presenting;
  endfunction

  function automatic int writes_before(input longint edge_number);
    int count;
    count = 0;
    foreach (write_log[index])
      if (!write_log[index].fault && write_log[index].accepted < edge_number)
        count++;
    return count;
  endfunction

  // counts and measured groups, between cases of one run
  function automatic void clear();
    taken_count = 0;
    withdrawn_count = 0;
    optional_taken = 0;
    latency_max = -1;
    latency_reads = 0;
    for (int group = 0; group < 16; group++) begin
      group_first[group] = -1;
      group_last[group] = -1;
      group_reads[group] = 0;
    end
  endfunction

  // RESPONSE CHECK
  function automatic string describe(input logic [9:0] tag);
    if (outstanding[tag].write)
      return $sformatf("tag %0d (write %h)", tag, outstanding[tag].address);
    return $sformatf("tag %0d (read %h)", tag, outstanding[tag].address);
  endfunction

  function automatic string describe_current();
    if (current.write)
      return $sformatf("write %h", current.address);
    return $sformatf("read %h", current.address);
  endfunction

  task automatic complete(input logic [9:0] tag);
    if (outstanding[tag].write) begin
      writes_outstanding--;
      if (write_log_index[tag] < write_log.size())
        write_log[write_log_index[tag]].answered = cycle;
    end
    else
      reads_outstanding--;
    outstanding[tag].busy = 0;
    outstanding_count--;
  endtask

  task automatic take_beat(input logic [9:0] tag, input logic [255:0] data, input logic last,
                           input logic error);
    outstanding_t entry;
    bit [1:0] choice;
    int group;
    entry = outstanding[tag];
    if (!entry.busy)
      bench_fail($sformatf("response beat with tag %0d, which has no request outstanding", tag));
    group = int'(entry.flags[7:4]);

    // write completion or write fault
    if (entry.write) begin
      if (error !== entry.flags[PRIMARY_ERROR] || last !== 1'b1 || data !== '0)
        bench_fail($sformatf("%s answered with error %b last %b data %h, expected error %b, last 1, data 0",
                             describe(tag), error, last, data, entry.flags[PRIMARY_ERROR]));
      complete(tag);
      return;
    end

    // first beat of a read
    if (entry.beats == 0) begin
      if (error) begin
        if (!(entry.flags[PRIMARY_ERROR] || (entry.flags[HAS_ALTERNATIVE] && entry.flags[ALTERNATIVE_ERROR])))
          bench_fail($sformatf("%s answered with a fault", describe(tag)));
        if (last !== 1'b1 || data !== '0)
          bench_fail($sformatf("%s fault beat has last %b and data %h", describe(tag), last, data));
        complete(tag);
        return;
      end
      choice = '0;
      if (!entry.flags[PRIMARY_ERROR] && data === case_data[entry.first])
        choice[0] = 1'b1;
      if (entry.flags[HAS_ALTERNATIVE] && !entry.flags[ALTERNATIVE_ERROR] && data === case_data[entry.second])
        choice[1] = 1'b1;
      if (choice == '0) begin
        if (entry.flags[PRIMARY_ERROR])
          bench_fail($sformatf("%s returned data %h, expected a fault", describe(tag), data));
        bench_fail($sformatf("%s first beat %h, expected %h%s", describe(tag), data, case_data[entry.first],
                             entry.flags[HAS_ALTERNATIVE] ? $sformatf(" or %h", case_data[entry.second]) : ""));
      end
      if (last !== 1'b0)
        bench_fail($sformatf("%s first beat has last set", describe(tag)));
      outstanding[tag].choice = choice;
      outstanding[tag].beats = 1;
      if (group != 0) begin
        if (group_first[group] < 0)
          group_first[group] = cycle;
        group_last[group] = cycle;
      end
      if (entry.flags[MEASURE_LATENCY]) begin
        latency_reads++;
        if (int'(entry.offered - entry.accepted) > latency_max)
          latency_max = int'(entry.offered - entry.accepted);
      end
      return;
    end

    // second beat of a read
    if (error !== 1'b0 || last !== 1'b1)
      bench_fail($sformatf("%s second beat has error %b last %b", describe(tag), error, last));
    if (!((entry.choice[0] && data === case_data[entry.first + 1]) ||
          (entry.choice[1] && data === case_data[entry.second + 1])))
      bench_fail($sformatf("%s second beat %h, expected %h", describe(tag), data,
                           entry.choice[0] ? case_data[entry.first + 1] : case_data[entry.second + 1]));
    if (group != 0) begin
      group_last[group] = cycle;
      group_reads[group]++;
    end
    complete(tag);
  endtask

  // REQUEST TAKEN
  task automatic accept();
    logic [9:0] tag;
    tag = current.tag;
    if (current.probe)
      bench_fail($sformatf("write %h taken while every write-data entry is held", current.address));
    if (outstanding[tag].busy)
      bench_fail($sformatf("tag %0d reused while outstanding", tag));
    outstanding[tag].busy = 1;
    outstanding[tag].write = current.write;
    outstanding[tag].address = current.address;
    outstanding[tag].flags = current.flags;
    outstanding[tag].first = current.first;
    outstanding[tag].second = current.second;
    outstanding[tag].beats = 0;
    outstanding[tag].choice = '0;
    outstanding[tag].accepted = cycle;
    outstanding[tag].offered = -1;
    outstanding_count++;
    taken_count++;
    if (current.write) begin
      write_log_index[tag] = write_log.size();
      write_log.push_back('{accepted: cycle, answered: -1, bank: current.address[7:6],
                            fault: current.flags[PRIMARY_ERROR]});
      writes_outstanding++;
      if (current.optional)
        optional_taken++;
    end
    else
      reads_outstanding++;
    presenting = 0;
  endtask

  // Everything in flight is lost at edge R+4 of a core reset, where R is the
  // first edge that sees rst_n low. The shortest reset is released at that
  // edge, so the count runs on through it.
  task automatic drop_all();
    for (int tag = 0; tag < 1024; tag++)
      outstanding[tag].busy = 0;
    outstanding_count = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    write_log.delete();
    write_log_checked = 0;
  endtask

  always @(posedge clk) begin
    // reset tracking
    if (!rst_n || reset_edges == 3)
      reset_edges = reset_edges < 0 ? 0 : reset_edges + 1;
    else
      reset_edges = -1;
    if (reset_edges == 4)
      drop_all();

    if (active) begin
      // response beats
      if (host_rsp_valid && outstanding[host_rsp_tag].busy && outstanding[host_rsp_tag].offered < 0)
        outstanding[host_rsp_tag].offered = cycle - 1;
      if (rsp_held && reset_edges < 0) begin
        if (!host_rsp_valid || host_rsp_tag !== held_tag || host_rsp_data !== held_data ||
            host_rsp_last !== held_last || host_rsp_error !== held_error)
          bench_fail("host response changed or withdrawn before it was taken");
      end
      rsp_held = host_rsp_valid && !host_rsp_ready;
      held_tag = host_rsp_tag;
      held_data = host_rsp_data;
      held_last = host_rsp_last;
      held_error = host_rsp_error;
      if (host_rsp_valid && host_rsp_ready)
        take_beat(host_rsp_tag, host_rsp_data, host_rsp_last, host_rsp_error);

      // request handshake
      if (presenting && host_req_valid && host_req_ready)
        accept();
      else if (presenting && (current.probe || current.optional)) begin
        offer_left--;
        if (offer_left <= 0) begin
          presenting = 0;
          withdrawn_count++;
        end
      end

      // next request
      if (!presenting && queue.size() > 0) begin
        if (!head_loaded) begin
          gap_left = queue[0].gap;
          head_loaded = 1;
        end
        if (gap_left > 0)
          gap_left--;
        else if (!outstanding[queue[0].tag].busy) begin
          current = queue.pop_front();
          head_loaded = 0;
          presenting = 1;
          offer_left = current.offer_cycles;
        end
      end

      host_req_valid <= presenting;
      host_req_write <= presenting && current.write;
      host_req_addr <= current.address;
      host_req_tag <= current.tag;
      host_req_wdata <= current.write ? case_data[current.wdata] : '0;
      host_req_wmask <= current.wmask;
      host_rsp_ready <= $urandom_range(99) >= stall_percent;
    end
  end

endmodule
