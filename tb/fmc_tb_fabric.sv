`timescale 1ns/1ps

module fmc_tb_fabric
  import fmc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_presetn,
  input  logic         active,
  input  logic         rf_req_valid,
  output logic         rf_req_ready,
  input  logic         rf_req_write,
  input  logic [39:0]  rf_req_addr,
  input  logic [3:0]   rf_req_id,
  input  logic [255:0] rf_req_wdata,
  input  logic [31:0]  rf_req_wmask,
  output logic         rf_fill_valid,
  input  logic         rf_fill_ready,
  output logic [3:0]   rf_fill_id,
  output logic         rf_fill_last,
  output logic [255:0] rf_fill_data
);

  typedef struct {
    bit           write;
    logic [39:0]  address;
    logic [3:0]   id;
    logic [255:0] wdata;
    logic [31:0]  wmask;
    longint       accepted;
    longint       due;
    bit           old;
  } request_t;

  typedef struct {
    int           serial;
    logic [3:0]   id;
    logic [39:0]  address;
    logic [255:0] first_beat;
    logic [255:0] second_beat;
    int           sent;
    longint       accepted;
    longint       ready_at;
    bit           old;
  } fill_t;

  typedef struct {
    logic [18:0] page;
    longint      accepted;
    longint      landed;
  } landed_t;

  // REMOTE MEMORY
  logic [255:0] memory [logic [34:0]];
  int unsigned  epoch [logic [18:0]];

  request_t pending [$];
  fill_t    fills [$];
  landed_t  history [$];
  longint   write_cycles [$];        // edges of writes taken since the last core reset
  logic [1:0] write_banks [$];       // and their banks

  // behaviour, set by the script
  int     min_delay = 2;
  int     max_delay = 10;
  int     beat_gap = 0;
  int     fetch_hold = 0;
  bit     interleave = 0;
  bit     random_ready = 0;
  bit     reorder = 1;
  bit     stalled = 0;
  longint stall_until = 0;

  int     fetches = 0;
  int     writes = 0;
  int     next_serial = 0;
  bit     generation = 0;
  bit     generation_known = 0;
  int     reset_edges = -1;

  // beat on the fill port
  bit     driving = 0;
  int     driving_serial = 0;

  // held request
  bit           req_held = 0;
  logic         held_write;
  logic [39:0]  held_addr;
  logic [3:0]   held_id;
  logic [255:0] held_wdata;
  logic [31:0]  held_wmask;

  initial begin
    rf_req_ready = 1'b0;
    rf_fill_valid = 1'b0;
    rf_fill_id = '0;
    rf_fill_last = 1'b0;
    rf_fill_data = '0;
  end

  // MEMORY ACCESS
  function automatic logic [255:0] read_beat(input logic [39:0] address);
    logic [34:0] index;
    index = address[39:5];
    if (memory.exists(index))
      return memory[index];
    return initial_beat(index, epoch.exists(address[39:21]) ? epoch[address[39:21]] : 0);
  endfunction

  task automatic write_beat(input logic [39:0] address, input logic [255:0] data, input logic [31:0] mask);
    logic [255:0] keep;
    keep = byte_mask(mask);
    memory[address[39:5]] = (read_beat(address) & ~keep) | (data & keep);
  endtask

  task automatic replace_page(input logic [18:0] page);
    logic [34:0] index;
    epoch[page] = (epoch.exists(page) ? epoch[page] : 0) + 1;
    if (memory.first(index))
      do begin
        if (index[34:16] == page)
          memory.delete(index);
      end while (memory.next(index));
  endtask

  // Remote memory back to its initial contents, between cases of one run
  function automatic void clear();
    memory.delete();
    epoch.delete();
    history.delete();
    fetches = 0;
    writes = 0;
  endfunction

  // STATE QUERIES
  function automatic bit page_busy(input logic [18:0] page);
    foreach (pending[index])
      if (pending[index].address[39:21] == page)
        return 1;
    foreach (fills[index])
      if (fills[index].address[39:21] == page)
        return 1;
    return 0;
  endfunction

  function automatic int outstanding(input bit include_old);
    int count;
    count = 0;
    foreach (pending[index])
      if (include_old || !pending[index].old)
        count++;
    foreach (fills[index])
      if (include_old || !fills[index].old)
        count++;
    return count;
  endfunction

  function automatic int writes_until(input longint edge_number);
    int count;
    count = 0;
    foreach (write_cycles[index])
      if (write_cycles[index] <= edge_number)
        count++;
    return count;
  endfunction

  function automatic int bank_writes_until(input logic [1:0] bank, input longint edge_number);
    int count;
    count = 0;
    foreach (write_cycles[index])
      if (write_banks[index] == bank && write_cycles[index] <= edge_number)
        count++;
    return count;
  endfunction

  // A fetch of the page taken at or before the edge must have landed by it.
  function automatic string page_unsettled(input logic [18:0] page, input longint edge_number);
    foreach (pending[index])
      if (!pending[index].old && !pending[index].write && pending[index].address[39:21] == page &&
          pending[index].accepted <= edge_number)
        return $sformatf("fetch %h taken at cycle %0d has not been answered", pending[index].address,
                         pending[index].accepted);
    foreach (fills[index])
      if (!fills[index].old && fills[index].address[39:21] == page && fills[index].accepted <= edge_number)
        return $sformatf("fetch %h taken at cycle %0d still has fill beats to send", fills[index].address,
                         fills[index].accepted);
    foreach (history[index])
      if (history[index].page == page && history[index].accepted <= edge_number &&
          history[index].landed > edge_number)
        return $sformatf("a fetch of page %h landed at cycle %0d", page, history[index].landed);
    return "";
  endfunction

  // REQUEST TAKEN
  task automatic accept();
    request_t request;
    int delay;
    request.write = rf_req_write;
    request.address = rf_req_addr;
    request.id = rf_req_id;
    request.wdata = rf_req_wdata;
    request.wmask = rf_req_wmask;
    request.accepted = cycle;
    request.old = 0;
    if (rf_req_addr[4:0] != 5'd0)
      bench_fail($sformatf("remote request address %h has bits [4:0] set", rf_req_addr));
    if (rf_req_id[2:1] != rf_req_addr[7:6])
      bench_fail($sformatf("remote request id %h names bank %0d for address %h", rf_req_id, rf_req_id[2:1],
                           rf_req_addr));
    if (!generation_known) begin
      generation = rf_req_id[3];
      generation_known = 1;
    end
    if (rf_req_id[3] != generation)
      bench_fail($sformatf("remote request id %h carries generation %0d, expected %0d", rf_req_id,
                           rf_req_id[3], generation));
    if (rf_req_write) begin
      if (rf_req_id[0] != 1'b0)
        bench_fail($sformatf("remote write id %h has its fill buffer bit set", rf_req_id));
      writes++;
      write_cycles.push_back(cycle);
      write_banks.push_back(rf_req_addr[7:6]);
    end
    else begin
      foreach (pending[index])
        if (!pending[index].write && pending[index].id == rf_req_id)
          bench_fail($sformatf("fetch id %h issued again while its fetch %h is unanswered", rf_req_id,
                               pending[index].address));
      foreach (fills[index])
        if (fills[index].id == rf_req_id)
          bench_fail($sformatf("fetch id %h issued again before the last beat of %h was taken", rf_req_id,
                               fills[index].address));
      fetches++;
    end
    delay = $urandom_range(max_delay, min_delay);
    request.due = cycle + delay + (rf_req_write ? 0 : fetch_hold);
    pending.push_back(request);
  endtask

  // PERFORM
  // Requests to one line are performed in the order taken; others in any order.
  task automatic perform();
    int candidates [$];
    int pick;
    request_t request;
    fill_t fill;
    foreach (pending[index]) begin
      bit blocked;
      if (pending[index].due > cycle)
        continue;
      if (!reorder && index != 0)
        break;
      blocked = 0;
      for (int earlier = 0; earlier < index; earlier++)
        if (pending[earlier].address[39:6] == pending[index].address[39:6])
          blocked = 1;
      if (!blocked)
        candidates.push_back(index);
    end
    if (candidates.size() == 0)
      return;
    pick = candidates[$urandom_range(candidates.size() - 1)];
    request = pending[pick];
    pending.delete(pick);
    if (request.write) begin
      write_beat(request.address, request.wdata, request.wmask);
      return;
    end
    fill.serial = next_serial++;
    fill.id = request.id;
    fill.address = request.address;
    fill.first_beat = read_beat(request.address);
    fill.second_beat = read_beat(request.address ^ 40'h20);
    fill.sent = 0;
    fill.accepted = request.accepted;
    fill.ready_at = cycle + 1;
    fill.old = request.old;
    fills.push_back(fill);
  endtask

  // FILL PORT
  task automatic beat_taken();
    foreach (fills[index])
      if (fills[index].serial == driving_serial) begin
        fills[index].sent++;
        if (fills[index].sent == 2) begin
          history.push_back('{page: fills[index].address[39:21], accepted: fills[index].accepted,
                              landed: cycle});
          if (history.size() > 64)
            void'(history.pop_front());
          fills.delete(index);
        end
        else
          fills[index].ready_at = cycle + $urandom_range(beat_gap, 0);
        break;
      end
    driving = 0;
  endtask

  task automatic next_beat();
    int candidates [$];
    int partial;
    int pick;
    partial = -1;
    if (!interleave)
      foreach (fills[index])
        if (fills[index].sent == 1)
          partial = index;
    foreach (fills[index]) begin
      if (fills[index].ready_at > cycle || (partial >= 0 && index != partial))
        continue;
      candidates.push_back(index);
      if (!interleave)
        break;
    end
    if (candidates.size() == 0)
      return;
    pick = candidates[$urandom_range(candidates.size() - 1)];
    driving = 1;
    driving_serial = fills[pick].serial;
    rf_fill_id <= fills[pick].id;
    rf_fill_last <= fills[pick].sent == 1;
    rf_fill_data <= fills[pick].sent == 1 ? fills[pick].second_beat : fills[pick].first_beat;
  endtask

  // CORE RESET
  // Answers already owed keep coming, and the generation inverts (cleared at power-on).
  task automatic core_reset_seen();
    foreach (pending[index])
      pending[index].old = 1;
    foreach (fills[index])
      fills[index].old = 1;
    write_cycles.delete();
    write_banks.delete();
    generation = apb_presetn ? !generation : 1'b0;
    generation_known = !apb_presetn || rst_n_fall - apb_release >= 40.0;
  endtask

  // A core reset counts as alone only if apb_presetn was high for 4 apb_pclk
  // cycles (40 ns) before rst_n fell and stays high until rst_n rises.
  // Otherwise the block may clear the generation instead of inverting it, so
  // it is learned from the next request.
  realtime apb_release = 0.0;
  realtime rst_n_fall = 0.0;

  always @(posedge apb_presetn)
    apb_release = $realtime;

  always @(negedge rst_n)
    rst_n_fall = $realtime;

  always @(negedge apb_presetn)
    if (!rst_n)
      generation_known = 0;

  always @(posedge clk) begin
    if (!rst_n || reset_edges == 3)
      reset_edges = reset_edges < 0 ? 0 : reset_edges + 1;
    else
      reset_edges = -1;
    if (reset_edges == 4)
      core_reset_seen();

    if (active) begin
      if (req_held && reset_edges < 0) begin
        if (!rf_req_valid || rf_req_write !== held_write || rf_req_addr !== held_addr || rf_req_id !== held_id ||
            rf_req_wdata !== held_wdata || rf_req_wmask !== held_wmask)
          bench_fail("remote request changed or withdrawn before it was taken");
      end
      req_held = rf_req_valid && !rf_req_ready;
      held_write = rf_req_write;
      held_addr = rf_req_addr;
      held_id = rf_req_id;
      held_wdata = rf_req_wdata;
      held_wmask = rf_req_wmask;

      if (rf_req_valid && rf_req_ready)
        accept();
      if (rf_fill_valid && rf_fill_ready)
        beat_taken();
      perform();
      if (!driving)
        next_beat();
      rf_fill_valid <= driving;

      if (stall_until != 0 && cycle >= stall_until) begin
        stalled = 0;
        stall_until = 0;
      end
      rf_req_ready <= !stalled && !(random_ready && $urandom_range(3) == 0) && pending.size() < 48;
    end
  end

endmodule
