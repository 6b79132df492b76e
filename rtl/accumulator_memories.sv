module accumulator_memories #(
  parameter bit WRITE_REGISTER = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // port a reads act at the next edge, index 2*channel+buffer for the drain
  input  logic [1:0]            loop_read_request,
  input  logic [8:0]            loop_read_address,
  input  logic [3:0]            drain_read_request,
  input  logic [8:0]            drain_read_address,

  // port b writes from the loops, index 2*channel+half
  input  logic [3:0][1:0]       write_enable,
  input  logic [3:0][8:0]       write_address,
  input  logic [3:0][29:0]      write_data,

  // captured reads, index 4*channel+2*buffer+half
  output logic [7:0][31:0]      read_data,

  // bist, reads on port a and writes on port b
  input  logic                  bist_enable,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [8:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [7:0]            bist_mismatch
);

  logic [7:0]      read_enable;
  logic [7:0][8:0] read_address;
  logic [7:0]      read_next;
  logic [7:0]      drain_next;

  // loop or drain, never both on one buffer
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      drain_next[m] = drain_read_request[2*(m/4) + (m/2)%2];
      read_next[m] = loop_read_request[(m/2)%2] || drain_next[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else if (clear) begin
      read_enable <= '0;
    end else begin
      read_enable <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (drain_next[m]) begin
        read_address[m] <= drain_read_address;
      end else if (read_next[m]) begin
        read_address[m] <= loop_read_address;
      end
    end
  end

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c0_b0_i (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[0]),
    .read_address         (read_address[0]),
    .read_data            (read_data[0]),
    .write_enable         (write_enable[0][0]),
    .write_address        (write_address[0]),
    .write_data           (write_data[0]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c0_b0_q (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[1]),
    .read_address         (read_address[1]),
    .read_data            (read_data[1]),
    .write_enable         (write_enable[1][0]),
    .write_address        (write_address[1]),
    .write_data           (write_data[1]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c0_b1_i (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[2]),
    .read_address         (read_address[2]),
    .read_data            (read_data[2]),
    .write_enable         (write_enable[0][1]),
    .write_address        (write_address[0]),
    .write_data           (write_data[0]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c0_b1_q (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[3]),
    .read_address         (read_address[3]),
    .read_data            (read_data[3]),
    .write_enable         (write_enable[1][1]),
    .write_address        (write_address[1]),
    .write_data           (write_data[1]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c1_b0_i (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[4]),
    .read_address         (read_address[4]),
    .read_data            (read_data[4]),
    .write_enable         (write_enable[2][0]),
    .write_address        (write_address[2]),
    .write_data           (write_data[2]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c1_b0_q (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[5]),
    .read_address         (read_address[5]),
    .read_data            (read_data[5]),
    .write_enable         (write_enable[3][0]),
    .write_address        (write_address[3]),
    .write_data           (write_data[3]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c1_b1_i (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[6]),
    .read_address         (read_address[6]),
    .read_data            (read_data[6]),
    .write_enable         (write_enable[2][1]),
    .write_address        (write_address[2]),
    .write_data           (write_data[2]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  sram_2p_512x32 #(
    .USED_BITS (30)
  ) u_acc_c1_b1_q (
    .clk                  (clk),
    .reset_n              (rst_n),
    .read_enable          (read_enable[7]),
    .read_address         (read_address[7]),
    .read_data            (read_data[7]),
    .write_enable         (write_enable[3][1]),
    .write_address        (write_address[3]),
    .write_data           (write_data[3]),
    .bist_enable          (bist_enable),
    .bist_a_memory_enable (bist_read),
    .bist_a_write_enable  (1'b0),
    .bist_a_read_enable   (1'b1),
    .bist_a_address       (bist_address),
    .bist_a_write_data    (32'd0),
    .bist_a_bit_mask      (32'd0),
    .bist_b_memory_enable (bist_write),
    .bist_b_write_enable  (1'b1),
    .bist_b_read_enable   (1'b0),
    .bist_b_address       (bist_address),
    .bist_b_write_data    ({32{bist_data}}),
    .bist_b_bit_mask      ({32{1'b1}})
  );

  // A registered write is done three edges after the loop's own read of the word. A read of that
  // word on the same macro at the write's edge or at either of the two edges before it would miss
  // the sum.
  if (WRITE_REGISTER) begin : g_write_in_flight
    for (genvar m = 0; m < 8; m++) begin : g_macro
      logic       macro_write;
      logic [8:0] macro_address;

      assign macro_write = write_enable[2*(m/4) + m%2][(m/2)%2];
      assign macro_address = write_address[2*(m/4) + m%2];

      read_meets_write_in_flight : assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(rst_n, 2) && macro_write |->
        !(read_enable[m] && (read_address[m] == macro_address))
        && !($past(read_enable[m]) && ($past(read_address[m]) == macro_address))
        && !($past(read_enable[m], 2) && ($past(read_address[m], 2) == macro_address))
      ) else $error("%m: accumulator read of address %0d meets its write in flight", macro_address);
    end
  end

  // bist compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        bist_mismatch[m] <= bist_check && (read_data[m] != {32{bist_expect}});
      end
    end
  end

endmodule
