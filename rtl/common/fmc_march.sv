// March C- engine that steps every collar of one unit together.
module fmc_march #(
  parameter int ADDR_BITS = 8,
  parameter int RAMS      = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic [RAMS-1:0]                        ram_fail,
  output logic                                   bist_sel,
  output logic                                   bist_ce,
  output logic                                   bist_we,
  output logic [ADDR_BITS-1:0]                   bist_addr,
  output logic                                   bist_wbit,
  output logic                                   bist_cmp,
  output logic                                   bist_expect,
  output logic                                   done,
  output logic                                   fail,
  output logic [(RAMS > 1 ? $clog2(RAMS) : 1)-1:0] fail_sram
);

  localparam int INDEX_BITS = RAMS > 1 ? $clog2(RAMS) : 1;
  localparam logic [ADDR_BITS-1:0] TOP_ADDRESS = '1;

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  typedef enum logic [2:0] {IDLE, MARCH, COMPARE, COLLECT, FINISHED} state_t;

  state_t                state;
  logic [2:0]            element;
  logic                  second_op;      // write half of a read-write pair
  logic                  paired;
  logic                  descending;
  logic                  last_address;
  logic                  last_op;
  logic [2:0]            next_element;
  logic                  next_second_op;
  logic [ADDR_BITS-1:0]  next_address;
  logic [INDEX_BITS-1:0] first_fail;

  // SEQUENCE
  assign paired       = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = bist_addr == (descending ? '0 : TOP_ADDRESS);
  assign last_op      = element == 3'd5 && last_address;

  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_address = bist_addr;
    if (paired && !second_op)
      next_second_op = 1'b1;
    else if (last_address) begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? TOP_ADDRESS : '0;
    end
    else if (descending)
      next_address = bist_addr - 1'b1;
    else
      next_address = bist_addr + 1'b1;
  end

  // FAIL INDEX
  always_comb begin
    first_fail = '0;
    for (int index = RAMS - 1; index >= 0; index--)
      if (ram_fail[index])
        first_fail = INDEX_BITS'(index);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_wbit <= 1'b0;
      bist_cmp <= 1'b0;
      bist_expect <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_sram <= '0;
    end
    else begin
      bist_cmp <= bist_ce && !bist_we;
      bist_expect <= element == 3'd2 || element == 3'd4;

      case (state)
        IDLE: begin
          if (start) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            bist_sel <= 1'b1;
            bist_ce <= 1'b1;
            bist_we <= 1'b1;
            bist_addr <= '0;
            bist_wbit <= 1'b0;
            fail <= 1'b0;
            fail_sram <= '0;
          end
        end

        MARCH: begin
          if (last_op) begin
            state <= COMPARE;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
          end
          else begin
            element <= next_element;
            second_op <= next_second_op;
            bist_addr <= next_address;
            bist_we <= next_element == 3'd0 || next_second_op;
            bist_wbit <= next_element == 3'd1 || next_element == 3'd3;
          end
        end

        // The last read is checked in COMPARE and its collar flag is seen in
        // COLLECT, so done waits two cycles after the final access.
        COMPARE:
          state <= COLLECT;

        COLLECT: begin
          state <= FINISHED;
          bist_sel <= 1'b0;
          done <= 1'b1;
        end

        default: begin                  // FINISHED
          if (!start) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
      endcase

      if (bist_sel && !fail && |ram_fail) begin
        fail <= 1'b1;
        fail_sram <= first_fail;
      end
    end
  end

endmodule
