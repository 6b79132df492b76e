`timescale 1ns/1ps

// the level under test, from the bench defines of its design file
`ifndef DUT
`define DUT quenda_corr
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic        clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        mbist_done;
  logic        mbist_fail;

  always #20 clk = ~clk;

  // ring_clk stays low: in test mode the ring side runs on clk
  `DUT dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .adc_valid      (1'b0),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  int length [CHAINS];
  int longest;
  int flush;
  int random_start;
  int total;
  bit [CHAINS-1:0] stimulus [];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_one [CHAINS];
  logic first_value [CHAINS];
  int errors = 0;

  // xorshift32, one stream a chain, so that a chain read on the wrong output is seen
  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string phase_of(int cycle);
    if (cycle < flush) return "zeros";
    if (cycle < 2 * flush) return "ones";
    if (cycle < 3 * flush) return "zeros";
    if (cycle < random_start + 2 * longest) return "random";
    return "zeros";
  endfunction

  initial begin
    bit [31:0] state [CHAINS];

    // chain lengths, from the stitching record
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), given) || given <= 0) begin
        $error("SCAN FAIL: no length given for chain %0d (+chain_%0d=N)", chain, chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
    end

    // zeros, ones, zeros, a random run of twice the longest chain, and zeros to empty the chains
    flush = longest + 16;
    random_start = 3 * flush;
    total = random_start + 3 * longest + 16;
    stimulus = new[total];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_one[chain] = -1;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= random_start && cycle < random_start + 2 * longest) begin
          state[chain] = xorshift(state[chain]);
          stimulus[cycle][chain] = state[chain][0];
        end else begin
          stimulus[cycle][chain] = (cycle >= flush && cycle < 2 * flush);
        end
      end
    end

    // a bit driven before edge t is seen on scan_out before edge t + length
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush && first_one[chain] < 0 && scan_out[chain] === 1'b1) begin
          first_one[chain] = cycle - flush;
        end
        if (cycle >= length[chain] && scan_out[chain] !== stimulus[cycle - length[chain]][chain]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
            first_value[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
      scan_in = stimulus[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS scan shift chain %0d: %0d bits of zeros, ones and random data out of scan_out[%0d] exactly %0d cycles after scan_in[%0d]",
                 chain, total - length[chain], chain, length[chain], chain);
      end else begin
        errors++;
        $display("FAIL scan shift chain %0d: %0d of %0d bits wrong for a length of %0d, first at cycle %0d (%s, scan_out[%0d] = %b); %s",
                 chain, mismatches[chain], total - length[chain], length[chain], first_mismatch[chain],
                 phase_of(first_mismatch[chain] - length[chain]), chain, first_value[chain],
                 first_one[chain] < 0 ? "no one came out" : $sformatf("the first one came out after %0d cycles", first_one[chain]));
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles at 40 ns", CHAINS, total);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
