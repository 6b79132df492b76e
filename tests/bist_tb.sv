`timescale 1ns/1ps

// the level under test and its lane count, from the bench defines of its design file
`ifndef DUT
`define DUT quenda_corr
`endif
`ifndef EXPECTED_LANES
`define EXPECTED_LANES 48
`endif

module bist_tb;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int EXPECTED_LANES = `EXPECTED_LANES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  // the level's core clock period, 8.333 ns unless the run gives another
  real period_ns = 8.333;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  always #20 ring_clk = ~ring_clk;

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_valid      (1'b0),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  int errors = 0;
  logic [7:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      received.push_back(ring_out_data);
    end
  end

  function automatic void check(bit good, string text);
    if (good) begin
      $display("PASS %s", text);
    end else begin
      errors++;
      $display("FAIL %s", text);
    end
  endfunction

  // a read served by the first node: byte 0 comes back with SERVED set, the data in bytes 4 to 7
  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] frame [9];
    string name;

    frame = '{8'h00, 8'h00, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    name = $sformatf("ring read of 0x%04h", address);
    received.delete();
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(negedge ring_clk);

    data = 'x;
    if (received.size() != 9) begin
      check(1'b0, $sformatf("%s: %0d bytes came back, expected 9", name, received.size()));
    end else begin
      data = {received[4], received[5], received[6], received[7]};
      if (received[0] !== 8'h80 || received[8] !== 8'h00) begin
        check(1'b0, $sformatf("%s: byte 0 = 0x%02h, byte 8 = 0x%02h, expected served without error", name, received[0], received[8]));
      end
    end
  endtask

  initial begin
    logic [31:0] expected_map;
    logic [31:0] status;
    logic [31:0] fail_map;
    logic [31:0] id;
    int cycles;

    // BIST_FAIL_MAP that the test must leave, one bit a macro
    expected_map = 0;
    void'($value$plusargs("fail_map=%h", expected_map));

    // both resets released, and the ring node past its first idle cycle
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    @(negedge clk);
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
      if ($isunknown({mbist_done, mbist_fail})) begin
        errors++;
        $display("FAIL mbist_done or mbist_fail unknown at %0t", $time);
        break;
      end
    end
    check(mbist_done === 1'b1, $sformatf("mbist_done rose %0d clk cycles after mbist_en (limit %0d)", cycles, TIMEOUT_CYCLES));
    check(mbist_fail === (expected_map != 0), $sformatf("mbist_fail = %b with mbist_done, expected %b", mbist_fail, expected_map != 0));

    // the status copy reaches the ring side within 20 ring_clk cycles
    repeat (24) @(posedge ring_clk);
    ring_read(16'h0008, status);
    check(status[8:7] === {expected_map != 0, 1'b1},
          $sformatf("STATUS BIST_DONE = %b, BIST_FAIL = %b, expected 1 and %b", status[7], status[8], expected_map != 0));
    ring_read(16'h0014, fail_map);
    check(fail_map === expected_map, $sformatf("BIST_FAIL_MAP read 0x%08h, expected 0x%08h", fail_map, expected_map));

    // the result stays readable after the request falls
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (24) @(posedge ring_clk);
    check(mbist_done === 1'b0, $sformatf("mbist_done = %b after mbist_en fell", mbist_done));
    ring_read(16'h0014, fail_map);
    check(fail_map === expected_map, $sformatf("BIST_FAIL_MAP after the test read 0x%08h, expected 0x%08h", fail_map, expected_map));

    ring_read(16'h0000, id);
    check(id[31:16] === 16'h5143 && id[7:0] === 8'(EXPECTED_LANES),
          $sformatf("ID read 0x%08h, expected 0x5143 in bits 31:16 and LANES %0d in bits 7:0", id, EXPECTED_LANES));

    if (errors == 0) begin
      $display("BIST PASS: march over all twelve macros in %0d clk cycles, fail map 0x%03h", cycles, expected_map);
    end else begin
      $error("BIST FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
