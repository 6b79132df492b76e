module code_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // words go to the buffer that is not active
  input  logic        active_buffer,
  input  logic        code_write_valid,
  input  logic [5:0]  code_write_address,
  input  logic [63:0] code_write_data,
  output logic        code_write_done,

  // window reads act at the next edge
  input  logic        read_request,
  input  logic        read_buffer,
  input  logic [5:0]  read_address,
  output logic [63:0] code_word_0,
  output logic [63:0] code_word_1,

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
  logic [63:0] write_data;
  logic [63:0] read_data [2];
  logic        write_taken;
  logic        write_accept;
  logic        write_buffer;
  logic [1:0]  write_request;
  logic [1:0]  window_request;

  assign write_buffer = !active_buffer;
  assign write_accept = code_write_valid && !write_taken && !clear && !(read_request && (read_buffer == write_buffer));

  assign write_request[0] = write_accept && !write_buffer;
  assign write_request[1] = write_accept && write_buffer;
  assign window_request[0] = read_request && !read_buffer;
  assign window_request[1] = read_request && read_buffer;

  // take each offered word once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
      code_write_done <= 1'b0;
    end else begin
      code_write_done <= (memory_enable != 2'b00) && (write_enable != 2'b00);
      if (write_accept) begin
        write_taken <= 1'b1;
      end else if (!code_write_valid) begin
        write_taken <= 1'b0;
      end
    end
  end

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
      memory_enable <= write_request | window_request;
      write_enable <= write_request;
      read_enable <= window_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_data <= code_write_data;
    end
    for (int m = 0; m < 2; m++) begin
      if (write_request[m]) begin
        address[m] <= code_write_address;
      end else if (window_request[m]) begin
        address[m] <= read_address;
      end
    end
  end

  sram_1p_64x64 #(
    .USED_BITS (64)
  ) u_code_mem0 (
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
    .USED_BITS (64)
  ) u_code_mem1 (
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

  assign code_word_0 = read_data[0];
  assign code_word_1 = read_data[1];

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
