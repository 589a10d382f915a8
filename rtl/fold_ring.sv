// Frame ring of the partition in two 256x64 SRAMs, with registered pins and read data.
module fold_ring
  import ppm_pkg::*;
(
  input  logic                           clk,
  input  logic                           engine_clk,
  input  logic                           clear,
  input  logic [GROUPS-1:0]              dump_select,
  input  logic [PHASE_BINS*ACC_W-1:0]    bin_values,
  input  logic                           write_request,
  input  logic [7:0]                     write_address,
  input  logic                           read_request,
  input  logic [7:0]                     read_address,
  output logic [GROUP_BINS*ACC_W-1:0]    read_data        // bin 8g+i in bits 16i+15:16i
);

  localparam int WORD_W = GROUP_BINS * ACC_W;
  localparam int HALF_W = WORD_W / 2;

  // DUMP SELECT
  logic [WORD_W-1:0] dump_word;

  always_comb begin
    dump_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      dump_word = dump_word | (bin_values[g*WORD_W +: WORD_W] & {WORD_W{dump_select[g]}});
    end
  end

  // MACRO PIN REGISTERS
  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_address;
  logic [WORD_W-1:0] ram_write_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_request | read_request;
      ram_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      ram_address <= write_address;
    end else begin
      ram_address <= read_address;
    end
  end

  always_ff @(posedge engine_clk) begin
    ram_write_data <= dump_word;
  end

  // MACROS
  logic [HALF_W-1:0] low_read;
  logic [HALF_W-1:0] high_read;

  sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[HALF_W-1:0]),
    .read_data  (low_read)
  );

  sram_256x64 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[WORD_W-1:HALF_W]),
    .read_data  (high_read)
  );

  // READ DATA REGISTER
  always_ff @(posedge engine_clk) begin
    read_data <= {high_read, low_read};
  end

endmodule
