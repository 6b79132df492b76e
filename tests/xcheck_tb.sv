`timescale 1ns/1ps

// the level under test, from the bench defines of its design file
`ifndef DUT
`define DUT quenda_corr
`endif

module xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  int unsigned errors = 0;
  bit          checking = 1'b0;

  always #4.1665 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_valid      (adc_valid),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // core-side control outputs
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({m_axis_tvalid, mbist_done, mbist_fail, scan_out})) begin
        errors++;
        $display("XCHECK unknown core output at %0t: tvalid=%b done=%b fail=%b scan_out=%b",
                 $time, m_axis_tvalid, mbist_done, mbist_fail, scan_out);
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser})) begin
        errors++;
        $display("XCHECK unknown tlast or tuser with tvalid at %0t", $time);
      end
    end
  end

  // ring-side control outputs
  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $display("XCHECK unknown ring_out_valid at %0t", $time);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        errors++;
        $display("XCHECK unknown ring_out_data with ring_out_valid at %0t", $time);
      end
    end
  end

  task automatic send_frame(input logic [7:0] bytes [9]);
    for (int index = 0; index < 9; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    logic [7:0] read_id [9];
    logic [7:0] read_status [9];

    read_id = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    read_status = '{8'h00, 8'h00, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

    // both resets held, then released
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle traffic on every interface
    repeat (8) @(posedge ring_clk);
    send_frame(read_id);
    send_frame(read_status);
    repeat (20) @(posedge ring_clk);
    for (int index = 0; index < 200; index++) begin
      @(negedge clk);
      adc_valid = (index % 6) == 0;
      adc_i = 12'(index * 37);
      adc_q = 12'(index * 91);
    end
    adc_valid = 1'b0;
    repeat (40) @(posedge ring_clk);

    if (errors != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
