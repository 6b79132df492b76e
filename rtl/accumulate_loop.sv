module accumulate_loop #(
  parameter bit WRITE_REGISTER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // bin at the shadow chain output
  input  logic        bin_write,
  input  logic        bin_buffer,
  input  logic        bin_first,
  input  logic [8:0]  bin_address,
  input  logic        bin_negate,
  input  logic [18:0] partial,

  // captured reads of both buffers
  input  logic [31:0] read_data_0,
  input  logic [31:0] read_data_1,

  // port b of both buffers
  output logic [1:0]  macro_write_enable,
  output logic [8:0]  macro_write_address,
  output logic [29:0] macro_write_data
);

  logic        gated_clk;
  logic [18:0] signed_partial;
  logic        take_0;
  logic        take_1;
  logic [29:0] stored;
  logic [19:0] low_sum;
  logic [10:0] high_up;
  logic [10:0] high_down;
  logic [10:0] high_sum;
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [29:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (clear) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= bin_write && !bin_buffer;
      write_enable[1] <= bin_write && bin_buffer;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bin_write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // hadamard sign
  always_ff @(posedge gated_clk) begin
    signed_partial <= bin_negate ? 19'd0 - partial : partial;
    write_address <= bin_address;
    take_0 <= !bin_first && !bin_buffer;
    take_1 <= !bin_first && bin_buffer;
  end

  // the first segment of an interval writes without reading
  assign stored = ({30{take_0}} & read_data_0[29:0]) | ({30{take_1}} & read_data_1[29:0]);
  // the high 11 bits only move by one, so both moves are ready before the low carry
  assign low_sum = {1'b0, stored[18:0]} + {1'b0, signed_partial};
  assign high_up = stored[29:19] + 11'd1;
  assign high_down = stored[29:19] - 11'd1;

  always_comb begin
    case ({low_sum[19], signed_partial[18]})
      2'b10: high_sum = high_up;
      2'b01: high_sum = high_down;
      default: high_sum = stored[29:19];
    endcase
  end

  assign write_data = {high_sum, low_sum[18:0]};

  // The option writes the sum one cycle later from registers, so that the add has a whole cycle
  // and the macro's B_* pins start at a flop. The next read of a bin comes a segment later, so no
  // forwarding is needed. The enables clear with the loop, so that no write is left over a clear
  // or into the quiet cycles around a BIST_EN change.
  if (WRITE_REGISTER) begin : g_write_register
    logic sum_gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_write_enable <= '0;
      end else if (clear) begin
        macro_write_enable <= '0;
      end else begin
        macro_write_enable <= write_enable;
      end
    end

    clock_gate u_sum_clock_gate (
      .clk         (clk),
      .enable      (write_enable != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (sum_gated_clk)
    );

    always_ff @(posedge sum_gated_clk) begin
      macro_write_address <= write_address;
      macro_write_data <= write_data;
    end
  end else begin : g_write_direct
    assign macro_write_enable = write_enable;
    assign macro_write_address = write_address;
    assign macro_write_data = write_data;
  end

endmodule
