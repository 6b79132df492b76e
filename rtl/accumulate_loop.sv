module accumulate_loop (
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
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [29:0] write_data
);

  logic        gated_clk;
  logic [18:0] signed_partial;
  logic        first;
  logic        buffer;
  logic [29:0] stored;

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
    first <= bin_first;
    buffer <= bin_buffer;
  end

  // the first segment of an interval writes without reading
  assign stored = first ? 30'd0 : (buffer ? read_data_1[29:0] : read_data_0[29:0]);
  assign write_data = stored + {{11{signed_partial[18]}}, signed_partial};

endmodule
