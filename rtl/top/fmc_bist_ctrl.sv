// BIST run control: close the ports, drain, run the five engines and collect results.
module fmc_bist_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,
  input  logic              command,
  output logic              command_allowed,

  // DRAIN
  output logic              close,
  input  logic              host_in_empty,
  input  logic              xlate_idle,
  input  logic              dist_empty,
  input  logic              shootdown_quiet,
  input  logic              wdb_all_free,
  input  logic              rarb_idle,

  // BANK ENGINES
  output logic              bank_start,
  input  logic [3:0]        bank_done,
  input  logic [3:0]        bank_fail,
  input  logic [11:0]       bank_fail_sram,  // three bits per bank

  // TOP ENGINE
  output logic              march_start,
  input  logic              march_done,
  input  logic              march_fail,
  input  logic [2:0]        march_fail_sram,

  // RESULTS
  output logic              running,
  output logic              done,
  output logic [4:0]        engine_fail,
  output logic [14:0]       engine_sram
);

  typedef enum logic [1:0] {IDLE, DRAIN, RUN, FINISH} state_t;

  state_t     state;
  logic [4:0] engine_done;
  logic [4:0] done_in;
  logic [4:0] fail_in;

  assign command_allowed = init_done && !running;
  assign done_in = {march_done, bank_done};
  assign fail_in = {march_fail, bank_fail};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      close <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      bank_start <= 1'b0;
      march_start <= 1'b0;
      engine_done <= '0;
      engine_fail <= '0;
      engine_sram <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (command) begin
            state <= DRAIN;
            close <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            engine_done <= '0;
            engine_fail <= '0;
            engine_sram <= '0;
          end
        end

        // A shootdown that was taken before the command finishes first, so
        // its marker and bank walks never meet the engines.
        DRAIN: begin
          if (host_in_empty && xlate_idle && dist_empty && shootdown_quiet) begin
            state <= RUN;
            bank_start <= 1'b1;
          end
        end

        RUN: begin
          if (!march_start && wdb_all_free && rarb_idle)
            march_start <= 1'b1;

          for (int engine = 0; engine < 5; engine++) begin
            if (done_in[engine] && !engine_done[engine]) begin
              engine_done[engine] <= 1'b1;
              engine_fail[engine] <= fail_in[engine];
            end
          end

          for (int bank = 0; bank < 4; bank++)
            if (bank_done[bank] && !engine_done[bank])
              engine_sram[3 * bank +: 3] <= bank_fail_sram[3 * bank +: 3];

          if (march_done && !engine_done[4])
            engine_sram[14:12] <= march_fail_sram;

          if (engine_done == 5'b11111) begin
            state <= FINISH;
            bank_start <= 1'b0;
            march_start <= 1'b0;
          end
        end

        default: begin
          if (done_in == 5'b00000) begin
            state <= IDLE;
            close <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
