module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // write and read requests act at the next edge
  input  logic [1:0]  write_request,
  input  logic [5:0]  write_address,
  input  logic [23:0] write_data,
  input  logic [1:0]  read_request,
  input  logic [5:0]  read_address,

  // capture of the buffer in replay, registered toward the lanes
  input  logic        sample_select,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,

  // bist
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  logic [1:0]  memory_enable;
  logic [1:0]  write_enable;
  logic [1:0]  read_enable;
  logic [5:0]  address [2];
  logic [63:0] read_data [2];

  // macro control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      write_enable <= '0;
      read_enable <= '0;
    end else if (clear) begin
      memory_enable <= '0;
      write_enable <= '0;
      read_enable <= '0;
    end else begin
      memory_enable <= write_request | read_request;
      write_enable <= write_request;
      read_enable <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_request[m]) begin
        address[m] <= write_address;
      end else if (read_request[m]) begin
        address[m] <= read_address;
      end
    end
  end

  sram_1p_64x64 #(
    .USED_BITS (24)
  ) u_sample_mem0 (
    .clk                (clk),
    .reset_n            (rst_n),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_enable[0]),
    .read_enable        (read_enable[0]),
    .address            (address[0]),
    .write_data         (write_data),
    .read_data          (read_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_data}}),
    .bist_bit_mask      ({64{1'b1}})
  );

  sram_1p_64x64 #(
    .USED_BITS (24)
  ) u_sample_mem1 (
    .clk                (clk),
    .reset_n            (rst_n),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_enable[1]),
    .read_enable        (read_enable[1]),
    .address            (address[1]),
    .write_data         (write_data),
    .read_data          (read_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_data}}),
    .bist_bit_mask      ({64{1'b1}})
  );

  // broadcast register, so the lanes get a whole cycle for their add
  always_ff @(posedge clk) begin
    sample_i <= sample_select ? read_data[1][11:0] : read_data[0][11:0];
    sample_q <= sample_select ? read_data[1][23:12] : read_data[0][23:12];
  end

  // bist compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        bist_mismatch[m] <= bist_check && (read_data[m] != {64{bist_expect}});
      end
    end
  end

endmodule
