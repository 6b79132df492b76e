module sram_2p_512x32 #(
  parameter int USED_BITS = 30
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // port a reads, port b writes, both driven from registers
  input  logic                 read_enable,
  input  logic [8:0]           read_address,
  output logic [31:0]          read_data,
  input  logic                 write_enable,
  input  logic [8:0]           write_address,
  input  logic [USED_BITS-1:0] write_data,

  // bist ports
  input  logic                 bist_enable,
  input  logic                 bist_a_memory_enable,
  input  logic                 bist_a_write_enable,
  input  logic                 bist_a_read_enable,
  input  logic [8:0]           bist_a_address,
  input  logic [31:0]          bist_a_write_data,
  input  logic [31:0]          bist_a_bit_mask,
  input  logic                 bist_b_memory_enable,
  input  logic                 bist_b_write_enable,
  input  logic                 bist_b_read_enable,
  input  logic [8:0]           bist_b_address,
  input  logic [31:0]          bist_b_write_data,
  input  logic [31:0]          bist_b_bit_mask
);

  logic [31:0] macro_write_data;
  logic [31:0] macro_bit_mask;
  logic [31:0] macro_read_data;
  logic [31:0] unused_read_data;

  // unused bits are never written
  always_comb begin
    macro_write_data = '0;
    macro_bit_mask = '0;
    macro_write_data[USED_BITS-1:0] = write_data;
    macro_bit_mask[USED_BITS-1:0] = '1;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_memory_enable),
    .A_BIST_WEN  (bist_a_write_enable),
    .A_BIST_REN  (bist_a_read_enable),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   (bist_a_bit_mask),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (macro_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_read_data),
    .B_BM        (macro_bit_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_memory_enable),
    .B_BIST_WEN  (bist_b_write_enable),
    .B_BIST_REN  (bist_b_read_enable),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   (bist_b_bit_mask)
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
    (bist_enable == $past(bist_enable)) || (!read_enable && !$past(read_enable) && !write_enable && !$past(write_enable)
      && !bist_a_memory_enable && !$past(bist_a_memory_enable) && !bist_b_memory_enable && !$past(bist_b_memory_enable))
  ) else $error("%m: access within a cycle of a BIST_EN change");

endmodule
