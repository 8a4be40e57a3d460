`timescale 1ns/1ps

module fmc_tb_walker
  import fmc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_presetn,
  input  logic        active,
  input  logic        walk_req_valid,
  output logic        walk_req_ready,
  input  logic [3:0]  walk_req_id,
  input  logic [24:0] walk_req_page,
  output logic        walk_rsp_valid,
  input  logic        walk_rsp_ready,
  output logic [3:0]  walk_rsp_id,
  output logic [18:0] walk_rsp_page,
  output logic        walk_rsp_fault,
  input  logic        sd_req_valid,
  input  logic        sd_req_ready,
  input  logic [24:0] sd_req_host_page
);

  typedef struct {
    logic [3:0]  id;
    logic [24:0] page;
    bit          fault;
    logic [18:0] pool_page;
    longint      due;
    bit          old;
    bit          late;
  } walk_t;

  // PAGE TABLE
  // A host page missing from the table has no translation.
  logic [18:0] page_table [logic [24:0]];
  int          walk_count [logic [24:0]];
  int          walk_total = 0;

  walk_t walks [$];

  // behaviour, set by the script
  int min_delay = 2;
  int max_delay = 20;
  int hold = 0;
  bit random_ready = 0;
  longint ready_until = 0;    // walk_req_ready held low before this cycle

  // Walks of late_page are held until a shootdown of that page is taken at
  // edge s, then answered with stale_page (or a fault) so that the result is
  // taken at edge s + late_offset if walk_rsp_ready is high.
  bit          late_armed = 0;
  logic [24:0] late_page;
  int          late_offset = 1;
  logic [18:0] stale_page;
  bit          stale_fault = 0;

  bit driving = 0;
  logic [3:0] driving_id;
  bit generation = 0;
  bit generation_known = 0;
  int reset_edges = -1;

  bit          req_held = 0;
  logic [3:0]  held_id;
  logic [24:0] held_page;

  initial begin
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_id = '0;
    walk_rsp_page = '0;
    walk_rsp_fault = 1'b0;
  end

  // SCRIPT INTERFACE
  function automatic void set_page(input logic [24:0] host_page, input logic [18:0] pool_page, input bit fault);
    if (fault)
      page_table.delete(host_page);
    else
      page_table[host_page] = pool_page;
  endfunction

  function automatic void mark();
    walk_count.delete();
    walk_total = 0;
  endfunction

  function automatic void clear();
    page_table.delete();
    walk_count.delete();
    walk_total = 0;
    late_armed = 0;
  endfunction

  function automatic int walks_of(input logic [24:0] host_page);
    return walk_count.exists(host_page) ? walk_count[host_page] : 0;
  endfunction

  function automatic int outstanding(input bit include_old);
    int count;
    count = 0;
    foreach (walks[index])
      if (include_old || !walks[index].old)
        count++;
    return count;
  endfunction

  // REQUEST TAKEN
  // The answer is looked up when the walk is taken, so a walk that crosses a
  // page table change returns the old translation.
  task automatic accept();
    walk_t walk;
    if (!generation_known) begin
      generation = walk_req_id[3];
      generation_known = 1;
    end
    if (walk_req_id[3] != generation)
      bench_fail($sformatf("walk id %h carries generation %0d, expected %0d", walk_req_id, walk_req_id[3],
                           generation));
    foreach (walks[index])
      if (walks[index].id == walk_req_id)
        bench_fail($sformatf("walk id %h issued again before its result was taken", walk_req_id));
    walk.id = walk_req_id;
    walk.page = walk_req_page;
    walk.fault = !page_table.exists(walk_req_page);
    walk.pool_page = walk.fault ? 19'd0 : page_table[walk_req_page];
    walk.due = cycle + $urandom_range(max_delay, min_delay) + hold;
    walk.old = 0;
    walk.late = late_armed && walk_req_page == late_page;
    if (walk.late)
      walk.due = longint'(1) << 62;
    walks.push_back(walk);
    walk_count[walk_req_page] = walks_of(walk_req_page) + 1;
    walk_total++;
  endtask

  function automatic void arm_late(input logic [24:0] host_page, input int offset, input logic [18:0] page,
                                   input bit fault);
    late_armed = 1;
    late_page = host_page;
    late_offset = offset;
    stale_page = page;
    stale_fault = fault;
  endfunction

  task automatic shootdown_seen();
    late_armed = 0;
    foreach (walks[index])
      if (walks[index].late) begin
        walks[index].late = 0;
        walks[index].due = cycle + late_offset - 1;
        walks[index].fault = stale_fault;
        walks[index].pool_page = stale_page;
      end
  endtask

  task automatic result_taken();
    foreach (walks[index])
      if (walks[index].id == driving_id) begin
        walks.delete(index);
        break;
      end
    driving = 0;
  endtask

  task automatic next_result();
    int candidates [$];
    int pick;
    foreach (walks[index])
      if (walks[index].due <= cycle)
        candidates.push_back(index);
    if (candidates.size() == 0)
      return;
    pick = candidates[$urandom_range(candidates.size() - 1)];
    driving = 1;
    driving_id = walks[pick].id;
    walk_rsp_id <= walks[pick].id;
    walk_rsp_page <= walks[pick].fault ? 19'($urandom) : walks[pick].pool_page;
    walk_rsp_fault <= walks[pick].fault;
  endtask

  task automatic core_reset_seen();
    foreach (walks[index])
      walks[index].old = 1;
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
      if (req_held && reset_edges < 0 && (!walk_req_valid || walk_req_id !== held_id || walk_req_page !== held_page))
        bench_fail("walk request changed or withdrawn before it was taken");
      req_held = walk_req_valid && !walk_req_ready;
      held_id = walk_req_id;
      held_page = walk_req_page;

      if (walk_req_valid && walk_req_ready)
        accept();
      if (late_armed && sd_req_valid && sd_req_ready && sd_req_host_page == late_page)
        shootdown_seen();
      if (walk_rsp_valid && walk_rsp_ready)
        result_taken();
      if (!driving)
        next_result();
      walk_rsp_valid <= driving;
      walk_req_ready <= cycle >= ready_until && !(random_ready && $urandom_range(3) == 0);
    end
  end

endmodule
