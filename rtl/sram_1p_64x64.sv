module sram_1p_64x64 #(
  parameter int USED_BITS = 64
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // functional port, driven from registers
  input  logic                 memory_enable,
  input  logic                 write_enable,
  input  logic                 read_enable,
  input  logic [5:0]           address,
  input  logic [USED_BITS-1:0] write_data,
  output logic [63:0]          read_data,

  // bist port
  input  logic                 bist_enable,
  input  logic                 bist_memory_enable,
  input  logic                 bist_write_enable,
  input  logic                 bist_read_enable,
  input  logic [5:0]           bist_address,
  input  logic [63:0]          bist_write_data,
  input  logic [63:0]          bist_bit_mask
);

  logic [63:0] macro_write_data;
  logic [63:0] macro_bit_mask;
  logic [63:0] macro_read_data;

  // unused bits are never written
  always_comb begin
    macro_write_data = '0;
    macro_bit_mask = '0;
    macro_write_data[USED_BITS-1:0] = write_data;
    macro_bit_mask[USED_BITS-1:0] = '1;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (macro_bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  // read capture, nothing else on the macro output
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // The macro allows no access in the cycle before or after a BIST_EN change. The reset must also
  // have been high in the previous cycle, because $past has no real sample before the first edge.
  // Some simulators read it as zero there, while the registers have not yet seen the reset.
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!reset_n)
    $past(reset_n) |->
    (bist_enable == $past(bist_enable)) || (!memory_enable && !$past(memory_enable) && !bist_memory_enable && !$past(bist_memory_enable))
  ) else $error("%m: access within a cycle of a BIST_EN change");

endmodule
