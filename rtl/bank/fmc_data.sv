// Line data arrays of one bank and the beat select after them.
module fmc_data (
  input  logic                 clk,
  input  logic                 rst_n,

  // Array access at the end of the tag stage
  input  logic                 read_enable,
  input  logic [5:0]           read_set,
  input  logic [1:0]           read_way,       // late, from the tag compare
  input  logic                 install_enable,
  input  logic [5:0]           install_set,
  input  logic [1:0]           install_way,
  input  logic                 install_buffer,

  // Answer of a hit, captured with the array access
  input  logic                 answer_valid,
  input  logic                 answer_from_buffer,
  input  logic                 answer_buffer,
  input  logic                 answer_beat,
  input  logic [9:0]           answer_tag,

  input  logic [1023:0]        buffer_data,       // buffer 1 above buffer 0

  // Hit beats to the response queue
  output logic                 hit_ahead,         // hit beats in the next cycle
  output logic                 hit_valid,
  output logic [9:0]           hit_tag,
  output logic [255:0]         hit_first,
  output logic [255:0]         hit_second,

  // BIST
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wbit,
  input  logic                 bist_cmp,
  input  logic                 bist_expect,
  output logic [3:0]           ram_fail
);

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [511:0] install_line;
  logic [511:0] array_line;
  logic [511:0] line;
  logic [511:0] read_line;
  logic [9:0]   read_tag;
  logic         read_from_buffer;
  logic         read_buffer;
  logic         read_beat;
  logic         data_from_buffer;
  logic         data_buffer;
  logic         data_beat;

  // ARRAY ACCESS
  // Only the way bits come from the compare. The select between install and
  // read is a register, so the way bits see one mux before the collar.
  assign ram_enable = read_enable || install_enable;
  assign ram_address = install_enable ? {install_set, install_way} : {read_set, read_way};
  assign install_line = buffer_data[512*install_buffer +: 512];

  for (genvar index = 0; index < 4; index++) begin : g_ram
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wdata;
    logic [127:0] ram_rdata;

    fmc_collar #(
      .WIDTH         (128),
      .ADDR_BITS     (8),
      .BIST_ADDR_BITS(8)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_ce    (ram_enable),
      .func_we    (install_enable),
      .func_addr  (ram_address),
      .func_wdata (install_line[128*index +: 128]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_cmp   (bist_cmp),
      .bist_expect(bist_expect),
      .bist_fail  (ram_fail[index]),
      .ram_ce     (ram_ce),
      .ram_we     (ram_we),
      .ram_addr   (ram_addr),
      .ram_wdata  (ram_wdata),
      .ram_rdata  (ram_rdata)
    );

    fmc_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata)
    );

    assign array_line[128*index +: 128] = ram_rdata;
  end

  // READ DATA REGISTER
  // The array line is taken in every cycle with no enable and no reset, so
  // nothing stands between the SRAM read pins and these flops. The beat
  // select uses it only for an array hit.
  always_ff @(posedge clk) begin
    read_line <= array_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_ahead <= 1'b0;
    else
      hit_ahead <= answer_valid;
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      read_tag <= answer_tag;
      read_from_buffer <= answer_from_buffer;
      read_buffer <= answer_buffer;
      read_beat <= answer_beat;
    end
  end

  // SELECT STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= hit_ahead;
  end

  always_ff @(posedge clk) begin
    if (hit_ahead) begin
      hit_tag <= read_tag;
      data_from_buffer <= read_from_buffer;
      data_buffer <= read_buffer;
      data_beat <= read_beat;
    end
  end

  // BEAT SELECT
  assign line = data_from_buffer ? buffer_data[512*data_buffer +: 512] : read_line;
  assign hit_first = data_beat ? line[511:256] : line[255:0];
  assign hit_second = data_beat ? line[255:0] : line[511:256];

endmodule
