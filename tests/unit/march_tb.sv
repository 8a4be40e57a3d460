module march_tb;

  localparam int ADDR_BITS = 8;
  localparam int RAMS      = 4;
  localparam int WORDS     = 1 << ADDR_BITS;
  localparam int MARCH_OPS = 10 * WORDS;


  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  // ENGINE
  logic [RAMS-1:0]      ram_fail;
  logic                 bist_sel;
  logic                 bist_ce;
  logic                 bist_we;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_wbit;
  logic                 bist_cmp;
  logic                 bist_expect;
  logic                 done;
  logic                 fail;
  logic [1:0]           fail_sram;

  fmc_march #(
    .ADDR_BITS(ADDR_BITS),
    .RAMS     (RAMS)
  ) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .ram_fail   (ram_fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .done       (done),
    .fail       (fail),
    .fail_sram  (fail_sram)
  );

  // COLLARS AND SRAMS
  logic [RAMS-1:0] func_ce;
  logic [RAMS-1:0] func_we;
  logic [7:0]      func_addr  [RAMS];
  logic [255:0]    func_wdata [RAMS];
  logic [RAMS-1:0] ram_ce;
  logic [RAMS-1:0] ram_we;
  logic [7:0]      ram_addr   [RAMS];
  logic [255:0]    ram_wdata  [RAMS];
  logic [255:0]    ram_rdata  [RAMS];

  fmc_collar #(.WIDTH(128), .ADDR_BITS(8), .BIST_ADDR_BITS(ADDR_BITS)) u_collar0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce[0]),
    .func_we    (func_we[0]),
    .func_addr  (func_addr[0][7:0]),
    .func_wdata (func_wdata[0][127:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_fail  (ram_fail[0]),
    .ram_ce     (ram_ce[0]),
    .ram_we     (ram_we[0]),
    .ram_addr   (ram_addr[0][7:0]),
    .ram_wdata  (ram_wdata[0][127:0]),
    .ram_rdata  (ram_rdata[0][127:0])
  );

  fmc_sram_256x128 u_sram0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0][7:0]),
    .wdata(ram_wdata[0][127:0]),
    .rdata(ram_rdata[0][127:0])
  );

  fmc_collar #(.WIDTH(64), .ADDR_BITS(7), .BIST_ADDR_BITS(ADDR_BITS)) u_collar1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce[1]),
    .func_we    (func_we[1]),
    .func_addr  (func_addr[1][6:0]),
    .func_wdata (func_wdata[1][63:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_fail  (ram_fail[1]),
    .ram_ce     (ram_ce[1]),
    .ram_we     (ram_we[1]),
    .ram_addr   (ram_addr[1][6:0]),
    .ram_wdata  (ram_wdata[1][63:0]),
    .ram_rdata  (ram_rdata[1][63:0])
  );

  fmc_sram_128x64 u_sram1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1][6:0]),
    .wdata(ram_wdata[1][63:0]),
    .rdata(ram_rdata[1][63:0])
  );

  fmc_collar #(.WIDTH(28), .ADDR_BITS(6), .BIST_ADDR_BITS(ADDR_BITS)) u_collar2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce[2]),
    .func_we    (func_we[2]),
    .func_addr  (func_addr[2][5:0]),
    .func_wdata (func_wdata[2][27:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_fail  (ram_fail[2]),
    .ram_ce     (ram_ce[2]),
    .ram_we     (ram_we[2]),
    .ram_addr   (ram_addr[2][5:0]),
    .ram_wdata  (ram_wdata[2][27:0]),
    .ram_rdata  (ram_rdata[2][27:0])
  );

  fmc_sram_64x28 u_sram2 (
    .clk  (clk),
    .ce   (ram_ce[2]),
    .we   (ram_we[2]),
    .addr (ram_addr[2][5:0]),
    .wdata(ram_wdata[2][27:0]),
    .rdata(ram_rdata[2][27:0])
  );

  fmc_collar #(.WIDTH(256), .ADDR_BITS(6), .BIST_ADDR_BITS(ADDR_BITS)) u_collar3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce[3]),
    .func_we    (func_we[3]),
    .func_addr  (func_addr[3][5:0]),
    .func_wdata (func_wdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_fail  (ram_fail[3]),
    .ram_ce     (ram_ce[3]),
    .ram_we     (ram_we[3]),
    .ram_addr   (ram_addr[3][5:0]),
    .ram_wdata  (ram_wdata[3]),
    .ram_rdata  (ram_rdata[3])
  );

  fmc_sram_64x256 u_sram3 (
    .clk  (clk),
    .ce   (ram_ce[3]),
    .we   (ram_we[3]),
    .addr (ram_addr[3][5:0]),
    .wdata(ram_wdata[3]),
    .rdata(ram_rdata[3])
  );

  // CHECKING
  int errors = 0;
  int expected_sram = -1;
  logic [RAMS-1:0] stuck_slots = '0;      // slots whose models were told to fail

  task automatic error(input string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endtask

  function automatic bit contains(input string text, input string pattern);
    for (int first = 0; first + pattern.len() <= text.len(); first++)
      if (text.substr(first, first + pattern.len() - 1) == pattern)
        return 1'b1;
    return 1'b0;
  endfunction

  // slots: 256x128, 128x64, 64x28, 64x256
  function automatic int slot_words(input int slot);
    return slot == 0 ? 256 : slot == 1 ? 128 : 64;
  endfunction

  function automatic logic [255:0] slot_mask(input int slot);
    case (slot)
      0:       return {128'd0, {128{1'b1}}};
      1:       return {192'd0, {64{1'b1}}};
      2:       return {228'd0, {28{1'b1}}};
      default: return '1;
    endcase
  endfunction

  // March C- written out from its definition, one entry per engine cycle,
  // each {write, value, address}.
  logic [ADDR_BITS+1:0] expected_ops [MARCH_OPS];
  int op_count;

  task automatic push(input logic write, input logic value, input int address);
    expected_ops[op_count] = {write, value, ADDR_BITS'(address)};
    op_count++;
  endtask

  task automatic build_march();
    op_count = 0;
    for (int address = 0; address < WORDS; address++)
      push(1'b1, 1'b0, address);
    for (int address = 0; address < WORDS; address++) begin
      push(1'b0, 1'b0, address);
      push(1'b1, 1'b1, address);
    end
    for (int address = 0; address < WORDS; address++) begin
      push(1'b0, 1'b1, address);
      push(1'b1, 1'b0, address);
    end
    for (int address = WORDS - 1; address >= 0; address--) begin
      push(1'b0, 1'b0, address);
      push(1'b1, 1'b1, address);
    end
    for (int address = WORDS - 1; address >= 0; address--) begin
      push(1'b0, 1'b1, address);
      push(1'b1, 1'b0, address);
    end
    for (int address = 0; address < WORDS; address++)
      push(1'b0, 1'b0, address);
  endtask

  // Random functional traffic on every slot, which the collars must ignore
  // while the engine holds them.
  always @(negedge clk) begin
    if (bist_sel) begin
      for (int slot = 0; slot < RAMS; slot++) begin
        func_ce[slot] = 1'($urandom);
        func_we[slot] = 1'($urandom);
        func_addr[slot] = 8'($urandom);
        func_wdata[slot] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // One March run from start to done, checked cycle by cycle.
  task automatic run_march(input int run);
    int cycles;
    int ce_count [RAMS];
    logic expect_compare;
    logic expect_value;
    logic                 write;
    logic                 value;
    logic [ADDR_BITS-1:0] address;

    for (int slot = 0; slot < RAMS; slot++)
      ce_count[slot] = 0;

    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    cycles = 0;
    expect_compare = 1'b0;
    expect_value = 1'b0;

    // cycles counts edges after the one that took start
    while (cycles < MARCH_OPS + 20) begin
      @(negedge clk);
      if (done) begin
        func_ce = '0;
        func_we = '0;
        break;
      end

      if (!bist_sel)
        error($sformatf("run %0d cycle %0d: bist_sel low during the run", run, cycles));
      if (bist_cmp !== expect_compare || (expect_compare && bist_expect !== expect_value))
        error($sformatf("run %0d cycle %0d: compare %b/%b, expected %b/%b", run, cycles,
                        bist_cmp, bist_expect, expect_compare, expect_value));

      if (cycles < MARCH_OPS) begin
        {write, value, address} = expected_ops[cycles];
        if (bist_ce !== 1'b1 || bist_we !== write || bist_addr !== address
            || (write && bist_wbit !== value))
          error($sformatf("run %0d op %0d: ce %b we %b addr %0d bit %b, expected we %b addr %0d bit %b",
                          run, cycles, bist_ce, bist_we, bist_addr, bist_wbit,
                          write, address, value));
        expect_compare = !write;
        expect_value = value;
      end
      else begin
        if (bist_ce !== 1'b0)
          error($sformatf("run %0d cycle %0d: bist_ce after the last operation", run, cycles));
        expect_compare = 1'b0;
      end

      for (int slot = 0; slot < RAMS; slot++)
        if (ram_ce[slot])
          ce_count[slot]++;
      cycles++;
    end

    $display("run %0d: march cycles %0d (start to done), fail %b, fail_sram %0d", run, cycles, fail, fail_sram);
    if (cycles != MARCH_OPS + 2)
      error($sformatf("run %0d: done after %0d cycles, expected %0d", run, cycles, MARCH_OPS + 2));

    for (int slot = 0; slot < RAMS; slot++)
      if (ce_count[slot] != 10 * slot_words(slot))
        error($sformatf("run %0d: SRAM %0d enabled in %0d cycles, expected %0d", run, slot,
                        ce_count[slot], 10 * slot_words(slot)));

    if (expected_sram < 0 && fail !== 1'b0)
      error($sformatf("run %0d: fail reported on a clean array (SRAM %0d)", run, fail_sram));
    if (expected_sram >= 0 && (fail !== 1'b1 || fail_sram !== 2'(expected_sram)))
      error($sformatf("run %0d: fail %b SRAM %0d, expected fail in SRAM %0d", run, fail, fail_sram, expected_sram));

    // done holds with start, and falls once start is lowered
    repeat (5) begin
      @(negedge clk);
      if (!done || bist_sel || bist_ce)
        error($sformatf("run %0d: done %b sel %b ce %b while start is held", run, done, bist_sel, bist_ce));
    end
    start = 1'b0;
    @(negedge clk);
    if (done)
      error($sformatf("run %0d: done still high after start fell", run));
  endtask

  // Functional access through the collar, with the read word checked the
  // cycle after.
  task automatic access(input int slot, input logic write, input int address,
                        input logic [255:0] data, input logic [255:0] expected);
    func_ce = '0;
    func_we = '0;
    func_ce[slot] = 1'b1;
    func_we[slot] = write;
    func_addr[slot] = 8'(address);
    func_wdata[slot] = data & slot_mask(slot);
    @(negedge clk);
    func_ce = '0;
    func_we = '0;
    if ((ram_rdata[slot] & slot_mask(slot)) !== (expected & slot_mask(slot)))
      error($sformatf("SRAM %0d address %0d: read %h, expected %h", slot, address,
                      ram_rdata[slot] & slot_mask(slot), expected & slot_mask(slot)));
  endtask

  task automatic check_zero();
    logic [255:0] stuck;
    for (int slot = 0; slot < RAMS; slot++) begin
      stuck = 256'(stuck_slots[slot]);
      for (int address = 0; address < slot_words(slot); address++)
        access(slot, 1'b0, address, '0, stuck);
    end
  endtask

  task automatic scribble();
    logic [255:0] data;
    logic [255:0] stuck;
    for (int slot = 0; slot < RAMS; slot++) begin
      stuck = 256'(stuck_slots[slot]);
      for (int address = 0; address < slot_words(slot); address += 3) begin
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        access(slot, 1'b1, address, data, data | stuck);
        access(slot, 1'b0, address, '0, data | stuck);
      end
    end
  endtask

  // SEQUENCE
  string bench_path = $sformatf("%m");

  initial begin
    string pattern;
    string path;

    if (!$value$plusargs("expect_fail=%d", expected_sram))
      expected_sram = -1;
    if ($value$plusargs("fmc_sram_fault=%s", pattern) && pattern.len() > 0)
      for (int slot = 0; slot < RAMS; slot++) begin
        path = $sformatf("%s.u_sram%0d.u_macro", bench_path, slot);
        stuck_slots[slot] = contains(path, pattern);
      end
    $display("fault pattern '%s', stuck slots %b, expected fail %0d", pattern, stuck_slots, expected_sram);
    build_march();
    func_ce = '0;
    func_we = '0;
    for (int slot = 0; slot < RAMS; slot++) begin
      func_addr[slot] = '0;
      func_wdata[slot] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // collars stay out of the way in functional mode
    if (bist_sel || ram_fail !== '0 || done || fail)
      error("engine or collars active after reset");
    scribble();

    run_march(1);
    check_zero();

    scribble();
    run_march(2);
    check_zero();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
