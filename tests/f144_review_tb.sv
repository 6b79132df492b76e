`timescale 1ns/1ps

module f144_review_tb;

  localparam int COMMAND       = 'h0004;
  localparam int STATUS        = 'h0008;
  localparam int STICKY        = 'h000C;
  localparam int CODE_LENGTH   = 'h0020;
  localparam int REPETITIONS   = 'h0024;
  localparam int OFFSET        = 'h0028;
  localparam int SIGN0_LO      = 'h0030;
  localparam int SIGN1_LO      = 'h0038;
  localparam int CODE_BASE     = 'h0100;

  localparam bit [31:0] START  = 32'h1;
  localparam bit [31:0] STOP   = 32'h2;
  localparam bit [31:0] COMMIT = 32'h4;
  localparam bit [31:0] SWAP   = 32'h8;

  localparam bit [31:0] RUNNING        = 32'h001;
  localparam bit [31:0] COMMIT_PENDING = 32'h004;
  localparam bit [31:0] CODE_VALID     = 32'h008;
  localparam bit [31:0] BIST_ACTIVE    = 32'h040;
  localparam bit [31:0] PROFILE_BUSY   = 32'h200;

  localparam real RING_PERIOD = 40.0;
  localparam int BINS = 288;
  localparam int BEATS = 2 * BINS;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        mbist_en = 1'b0;

  // one port set for each level, index 0 release 1.6 and 1 the speed grade
  logic [63:0] tdata [2];
  logic        tvalid [2];
  logic        tready [2];
  logic        ready_pattern [2];
  logic        tlast [2];
  logic [1:0]  tuser [2];
  logic        out_valid [2];
  logic [7:0]  out_data [2];
  logic [7:0]  scan_out [2];
  logic        done [2];
  logic        bist_fail [2];

  quenda_corr u_release (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .adc_valid (adc_valid), .adc_i (adc_i), .adc_q (adc_q),
    .m_axis_tdata (tdata[0]), .m_axis_tvalid (tvalid[0]), .m_axis_tready (tready[0]),
    .m_axis_tlast (tlast[0]), .m_axis_tuser (tuser[0]),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid[0]), .ring_out_data (out_data[0]),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out[0]),
    .mbist_en (mbist_en), .mbist_done (done[0]), .mbist_fail (bist_fail[0])
  );

  quenda_corr_f144 u_grade (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .adc_valid (adc_valid), .adc_i (adc_i), .adc_q (adc_q),
    .m_axis_tdata (tdata[1]), .m_axis_tvalid (tvalid[1]), .m_axis_tready (tready[1]),
    .m_axis_tlast (tlast[1]), .m_axis_tuser (tuser[1]),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid[1]), .ring_out_data (out_data[1]),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out[1]),
    .mbist_en (mbist_en), .mbist_done (done[1]), .mbist_fail (bist_fail[1])
  );

  // internal state that the checks and the timing of the cases need
  logic [1:0] core_reset_n;
  logic [1:0] bist_hold;
  logic [1:0] profile_busy;
  logic [1:0] running;
  logic [1:0] start_pulse;
  logic [1:0] loop_write;
  logic [1:0] macro_write;
  logic [1:0] first_take;
  logic [1:0] start_take;
  logic [23:0] first_data [2];
  logic       slice_room;
  logic       core_busy_grade;
  logic       sum_clock;

  assign core_reset_n = {u_grade.u_corr.core_reset_n, u_release.core_reset_n};
  assign bist_hold = {u_grade.u_corr.mbist_active, u_release.mbist_active};
  assign profile_busy = {u_grade.u_corr.status_profile_busy, u_release.status_profile_busy};
  assign running = {u_grade.u_corr.status_running, u_release.status_running};
  assign start_pulse = {u_grade.u_corr.start_pulse, u_release.start_pulse};
  assign loop_write = {|u_grade.u_corr.u_core.u_accumulate_loop_c0_i.write_enable,
                       |u_release.u_core.u_accumulate_loop_c0_i.write_enable};
  assign macro_write = {|u_grade.u_corr.u_core.u_accumulate_loop_c0_i.macro_write_enable,
                        |u_release.u_core.u_accumulate_loop_c0_i.macro_write_enable};
  assign first_take = {|u_grade.u_corr.u_core.u_sample_input.write_request, |u_release.u_core.u_sample_input.write_request};
  assign start_take = {u_grade.u_corr.u_core.u_sample_input.start_accepted, u_release.u_core.u_sample_input.start_accepted};
  assign slice_room = u_grade.u_corr.g_stream_slice.room;
  assign core_busy_grade = u_grade.u_corr.core_profile_busy;
  assign sum_clock = u_grade.u_corr.u_core.u_accumulate_loop_c0_i.g_write_register.sum_gated_clk;

  string case_name = "bist_write";
  int seed = 1;
  real period_ns = 6.944;
  longint cycle = 0;
  bit [63:0] rng_state;
  int errors = 0;

  // 0 none, 1 every sixth cycle, 2 every cycle (overrun), 3 every cycle with a counter in adc_i
  int sample_mode = 0;
  int ready_mode = 1;
  bit ready_hold [2] = '{1'b0, 1'b0};
  int sample_count = 0;

  bit [66:0] beats [2][$];
  int cuts [2];
  bit excuse [2];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.944;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string what);
    errors++;
    $display("REVIEW ERROR %s: %s (at %0.1f ns, clk cycle %0d)", case_name, what, $realtime, cycle);
  endfunction

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  // samples and ready
  always @(posedge clk) begin
    bit [31:0] value;
    value = random32();
    case (sample_mode)
      1: begin
        adc_valid <= (cycle % 6 == 0);
        if (cycle % 6 == 0) sample_count <= sample_count + 1;
      end
      2: adc_valid <= 1'b1;
      3: adc_valid <= 1'b1;
      default: adc_valid <= 1'b0;
    endcase
    adc_i <= (sample_mode == 3) ? 12'(cycle) : value[11:0];
    adc_q <= value[23:12];
    for (int d = 0; d < 2; d++) begin
      case (ready_mode)
        0: ready_pattern[d] <= 1'b0;
        2: ready_pattern[d] <= value[24 + d];
        default: ready_pattern[d] <= 1'b1;
      endcase
    end
  end

  // a hold takes effect in the cycle in which it is set
  always_comb begin
    for (int d = 0; d < 2; d++) tready[d] = ready_pattern[d] && !ready_hold[d];
  end

  // stream capture and the rules of the interface at each edge
  bit        stalled [2] = '{1'b0, 1'b0};
  bit [66:0] stalled_beat [2];
  bit        busy_before [2] = '{1'b0, 1'b0};
  bit [66:0] last_taken [2];
  bit        taken_before [2] = '{1'b0, 1'b0};
  bit        idle_seen [2] = '{1'b0, 1'b0};
  bit        held_before [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      bit [66:0] beat;
      bit taken;
      beat = {tlast[d], tuser[d], tdata[d]};
      taken = tvalid[d] && tready[d];
      excuse[d] = !core_reset_n[d] || bist_hold[d];

      if (stalled[d] && !excuse[d] && !(tvalid[d] && beat == stalled_beat[d]))
        error($sformatf("level %0d dropped or changed a beat that waited for m_axis_tready", d));
      stalled[d] = tvalid[d] && !tready[d] && !excuse[d];
      stalled_beat[d] = beat;

      // PROFILE_BUSY falls only with the handshake of tlast of channel 1
      if (busy_before[d] && !profile_busy[d] && !excuse[d]
          && !(taken_before[d] && last_taken[d][66] && last_taken[d][64]))
        error($sformatf("level %0d cleared PROFILE_BUSY without the handshake of tlast of channel 1", d));
      if (tvalid[d] && held_before[d] && bist_hold[d])
        error($sformatf("level %0d kept m_axis_tvalid high in BIST", d));
      held_before[d] = bist_hold[d];
      if (tvalid[d] && !profile_busy[d] && !excuse[d])
        error($sformatf("level %0d showed PROFILE_BUSY 0 with m_axis_tvalid high", d));

      // after a cycle with RUNNING and PROFILE_BUSY both 0, no beat until the next START
      if (start_pulse[d] || excuse[d]) idle_seen[d] = 1'b0;
      if (idle_seen[d] && tvalid[d]) error($sformatf("level %0d sent a beat after a cycle with RUNNING 0 and PROFILE_BUSY 0", d));
      if (!running[d] && !profile_busy[d] && core_reset_n[d] && !start_pulse[d]) idle_seen[d] = 1'b1;

      busy_before[d] = profile_busy[d];
      taken_before[d] = taken;
      if (taken) begin
        last_taken[d] = beat;
        beats[d].push_back(beat);
      end
    end
  end

  // the drain's first reads of a profile against the last registered writes, once a run
  bit freeze_shown = 1'b0;
  always @(posedge clk) begin
    if (!freeze_shown && u_grade.u_corr.u_core.freeze) begin
      freeze_shown = 1'b1;
      for (int n = 0; n < 4; n++) begin
        @(posedge clk);
        $display("note: freeze + %0d: drain read %b address %0d, write %b address %0d", n + 1,
                 |u_grade.u_corr.u_core.u_accumulator_memories.read_enable,
                 u_grade.u_corr.u_core.u_accumulator_memories.read_address[0],
                 |u_grade.u_corr.u_core.accumulator_write_enable,
                 u_grade.u_corr.u_core.accumulator_write_address[0]);
      end
    end
  end

  // ring
  task automatic ring_access(input int operation, input int address, input bit [31:0] data,
                             output bit [31:0] value [2], output bit refused [2]);
    bit [7:0] frame [9];
    bit [7:0] reply [2][$];
    frame = '{8'h00, 8'(operation), 8'(address >> 8), 8'(address), data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    reply[0] = {};
    reply[1] = {};
    for (int c = 0; c <= 10; c++) begin
      @(negedge ring_clk);
      for (int d = 0; d < 2; d++) if (c > 0 && out_valid[d]) reply[d].push_back(out_data[d]);
      ring_in_valid = (c < 9);
      ring_in_data = (c < 9) ? frame[c] : 8'h00;
    end
    for (int d = 0; d < 2; d++) begin
      if (reply[d].size() != 9) begin
        error($sformatf("level %0d returned %0d ring bytes", d, reply[d].size()));
        value[d] = '0;
        refused[d] = 1'b1;
      end else begin
        value[d] = {reply[d][4], reply[d][5], reply[d][6], reply[d][7]};
        refused[d] = reply[d][8][0];
      end
    end
  endtask

  task automatic write_both(input int address, input bit [31:0] data);
    bit [31:0] value [2];
    bit refused [2];
    ring_access(1, address, data, value, refused);
    for (int d = 0; d < 2; d++)
      if (refused[d]) error($sformatf("level %0d refused the write of 0x%04h", d, address));
  endtask

  task automatic read_status(output bit [31:0] status [2]);
    bit refused [2];
    ring_access(0, STATUS, 32'd0, status, refused);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] want, input int limit);
    bit [31:0] status [2];
    for (int n = 0; n < limit; n++) begin
      read_status(status);
      if ((status[0] & mask) == want && (status[1] & mask) == want) return;
    end
    error($sformatf("STATUS 0x%03h and 0x%03h never showed 0x%03h under mask 0x%03h", status[0], status[1], want, mask));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
  endtask

  // L = 64, M = 4: an interval of 256 samples, 1,536 cycles
  task automatic load_and_start();
    bit [63:0] code;
    code = {random32(), random32()};
    write_both(CODE_LENGTH, 32'd0);
    write_both(REPETITIONS, 32'd3);
    write_both(OFFSET, 32'(random32() % 64));
    write_both(SIGN0_LO, 32'h0);
    write_both(SIGN1_LO, 32'h5);
    write_both(CODE_BASE, code[31:0]);
    write_both(CODE_BASE + 4, code[63:32]);
    write_both(COMMAND, COMMIT | SWAP);
    wait_status(COMMIT_PENDING | CODE_VALID, CODE_VALID, 20);
    write_both(COMMAND, START);
    wait_status(RUNNING, RUNNING, 20);
    sample_mode = 1;
  endtask

  task automatic stop_and_drain();
    write_both(COMMAND, STOP);
    ready_mode = 1;
    wait_status(RUNNING | PROFILE_BUSY, 32'd0, 400);
    sample_mode = 0;
  endtask

  task automatic wait_beats(input int level, input int count);
    while (beats[level].size() < count) @(posedge clk);
  endtask

  // a stall of the stream that fills the slice, waiting first for a beat to be offered
  task automatic stall_stream(input int length);
    while (!(tvalid[0] && tvalid[1])) @(posedge clk);
    ready_mode = 0;
    wait_clk(length);
  endtask

  // whole profiles and cut ones, in the order sent
  task automatic split(input int level, output bit [66:0] whole [$][$], output int cut_lengths [$]);
    bit [66:0] current [$];
    whole = {};
    cut_lengths = {};
    current = {};
    for (int n = 0; n < beats[level].size(); n++) begin
      bit [66:0] beat;
      int position;
      beat = beats[level][n];
      position = current.size();
      if (beat[65] && !beat[64]) begin
        if (position != 0) cut_lengths.push_back(position);
        current = {};
        position = 0;
      end else if (position == 0) begin
        error($sformatf("level %0d sent beat %0d, which is not bin 0 of channel 0, after a cut or at the start", level, n));
        continue;
      end
      if (beat[64] != (position >= BINS) || beat[65] != (position % BINS == 0) || beat[66] != (position % BINS == BINS - 1))
        error($sformatf("level %0d beat %0d: tuser %b tlast %b at position %0d of its profile", level, n, beat[65:64], beat[66], position));
      current.push_back(beat);
      if (current.size() == BEATS) begin
        whole.push_back(current);
        current = {};
      end
    end
    if (current.size() != 0) cut_lengths.push_back(current.size());
  endtask

  task automatic compare(input int cuts_allowed);
    bit [66:0] whole [2][$][$];
    int cut_lengths [2][$];
    for (int d = 0; d < 2; d++) split(d, whole[d], cut_lengths[d]);
    $display("note: release 1.6 sent %0d whole profiles, cuts of %p beats; the speed grade %0d whole, cuts of %p beats",
             whole[0].size(), cut_lengths[0], whole[1].size(), cut_lengths[1]);
    if (whole[0].size() != whole[1].size()) error("the levels sent different numbers of whole profiles");
    for (int p = 0; p < whole[0].size() && p < whole[1].size(); p++)
      if (whole[0][p] != whole[1][p]) error($sformatf("whole profile %0d differs between the levels", p));
    for (int d = 0; d < 2; d++)
      if (cut_lengths[d].size() > cuts_allowed) error($sformatf("level %0d cut %0d profiles, %0d allowed", d, cut_lengths[d].size(), cuts_allowed));
    if (whole[0].size() == 0) error("no whole profile to compare");
  endtask

  // cases

  // BIST entry with the registered write stage full and two beats held in the slice
  task automatic case_bist_write();
    bit [31:0] status [2];
    load_and_start();
    wait_beats(1, 100);
    stall_stream(30);
    $display("note: stall, slice room %b, speed grade m_axis_tvalid %b", slice_room, tvalid[1]);
    while (!loop_write[1]) @(posedge clk);
    mbist_en = 1'b1;
    do @(posedge clk); while (!bist_hold[1]);
    for (int n = 0; n < 6; n++) begin
      $display("note: core hold cycle %0d: release write %b, speed grade loop %b register %b BIST_EN %b, slice room %b tvalid %b",
               n, macro_write[0], loop_write[1], macro_write[1], u_grade.u_corr.u_core.bist_enable, slice_room, tvalid[1]);
      @(posedge clk);
    end
    while (!(done[0] && done[1])) @(posedge clk);
    $display("note: mbist_done on both, mbist_fail %b %b", bist_fail[0], bist_fail[1]);
    if (bist_fail[0] || bist_fail[1]) error("memory BIST failed");
    sample_mode = 0;
    ready_mode = 1;
    mbist_en = 1'b0;
    wait_status(BIST_ACTIVE, 32'd0, 40);
    load_and_start();
    wait_beats(1, beats[1].size() + 2 * BEATS);
    stop_and_drain();
    compare(1);
  endtask

  // core reset with two beats in the slice and a registered write in flight
  task automatic case_reset_two();
    load_and_start();
    wait_beats(1, 100);
    stall_stream(20);
    while (!macro_write[1]) @(posedge clk);
    #1.0;
    $display("note: core reset with slice room %b (two beats held), speed grade write register %b", slice_room, macro_write[1]);
    rst_n = 1'b0;
    #0.5;
    if (tvalid[0] || tvalid[1]) error("m_axis_tvalid did not drop at once with rst_n");
    repeat (4) @(negedge ring_clk);
    sample_mode = 0;
    ready_mode = 1;
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    load_and_start();
    wait_beats(1, beats[1].size() + 2 * BEATS);
    stop_and_drain();
    compare(1);
  endtask

  // core reset with the last beat of a profile alone in the slice
  task automatic case_reset_one();
    bit [31:0] status [2];
    load_and_start();
    for (int d = 0; d < 2; d++) begin
      automatic int level = d;
      fork
        begin
          while (!(tvalid[level] && tlast[level] && tuser[level][0])) @(negedge clk);
          ready_hold[level] = 1'b1;
        end
      join_none
    end
    wait (ready_hold[0] && ready_hold[1]);
    repeat (25) @(negedge ring_clk);
    #0.1;
    $display("note: last beat held, slice room %b, core PROFILE_BUSY %b, PROFILE_BUSY %b", slice_room, core_busy_grade, profile_busy[1]);
    read_status(status);
    $display("note: STATUS 0x%03h (release), 0x%03h (speed grade) with the last beat held", status[0], status[1]);
    if (!status[1][9]) error("the speed grade's STATUS showed PROFILE_BUSY 0 with its last beat held");
    rst_n = 1'b0;
    #0.5;
    if (tvalid[1]) error("m_axis_tvalid did not drop at once with rst_n");
    repeat (4) @(negedge ring_clk);
    sample_mode = 0;
    ready_hold = '{1'b0, 1'b0};
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    load_and_start();
    wait_beats(1, beats[1].size() + 2 * BEATS);
    stop_and_drain();
    compare(1);
  endtask

  // overrun while the slice holds beats of the draining profile
  task automatic case_overrun();
    bit [31:0] sticky [2];
    bit refused [2];
    load_and_start();
    wait_beats(1, 100);
    stall_stream(20);
    sample_mode = 2;
    while (running[0] || running[1]) @(posedge clk);
    sample_mode = 0;
    $display("note: overrun, RUNNING 0 on both, slice room %b tvalid %b", slice_room, tvalid[1]);
    wait_clk(20);
    ready_mode = 1;
    wait_status(PROFILE_BUSY, 32'd0, 100);
    ring_access(0, STICKY, 32'd0, sticky, refused);
    $display("note: STICKY 0x%h 0x%h", sticky[0], sticky[1]);
    if (!sticky[0][0] || !sticky[1][0]) error("OVERRUN was not set");
    write_both(STICKY, 32'hF);
    write_both(COMMAND, START);
    wait_status(RUNNING, RUNNING, 20);
    sample_mode = 1;
    wait_beats(1, beats[1].size() + 2 * BEATS);
    stop_and_drain();
    compare(0);
  endtask

  // ring reset while the slice holds beats
  task automatic case_ring_reset();
    load_and_start();
    wait_beats(1, 100);
    stall_stream(20);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ready_mode = 2;
    wait_beats(1, beats[1].size() + 2 * BEATS);
    stop_and_drain();
    compare(0);
  endtask

  // the stop sequence under random back-pressure, then BIST at once
  task automatic case_stop_stall();
    bit [31:0] status [2];
    int reads;
    load_and_start();
    wait_beats(1, BEATS + 200);
    ready_mode = 2;
    write_both(COMMAND, STOP);
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (((status[0] | status[1]) & (RUNNING | PROFILE_BUSY)) != 0 && reads < 400);
    mbist_en = 1'b1;
    $display("note: RUNNING 0 and PROFILE_BUSY 0 after %0d reads, BIST raised; %0d and %0d beats sent", reads,
             beats[0].size(), beats[1].size());
    sample_mode = 0;
    while (!(done[0] && done[1])) @(posedge clk);
    mbist_en = 1'b0;
    compare(0);
  endtask

  // the last sample of an interval on the pins in the cycle before STOP reaches the core
  task automatic case_stop_edge();
    int held;
    load_and_start();
    sample_count = 0;
    wait (sample_count == 2 * 256 - 1);
    sample_mode = 0;
    wait_clk(10);
    fork
      write_both(COMMAND, STOP);
      begin
        @(negedge clk);
        while (!(u_release.u_ring_bridge.command_request_sync && !u_release.u_ring_bridge.command_acknowledge)) @(negedge clk);
        adc_valid = 1'b1;
        @(negedge clk);
        adc_valid = 1'b0;
        $display("note: last sample of interval 2 on the pins in the cycle before stop_pulse (cycle %0d)", cycle);
      end
    join
    wait_clk(6);
    sample_mode = 1;
    ready_mode = 1;
    wait_status(RUNNING | PROFILE_BUSY, 32'd0, 600);
    sample_mode = 0;
    compare_counts();
  endtask

  task automatic compare_counts();
    bit [66:0] whole [2][$][$];
    int cut_lengths [2][$];
    for (int d = 0; d < 2; d++) split(d, whole[d], cut_lengths[d]);
    $display("note: release 1.6 sent %0d whole profiles, the speed grade %0d", whole[0].size(), whole[1].size());
    for (int p = 0; p < whole[0].size() && p < whole[1].size(); p++)
      if (whole[0][p] != whole[1][p]) error($sformatf("whole profile %0d differs between the levels", p));
  endtask

  // a sample on the pins in the last cycle in which release 1.6 still replays its buffer
  task automatic case_overrun_edge();
    load_and_start();
    sample_mode = 0;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        write_both(COMMAND, START);
        wait_status(RUNNING, RUNNING, 20);
      end
      fill_both_buffers();
      @(negedge clk);
      while (!(u_release.u_core.u_replay_sequencer.active && u_release.u_core.u_replay_sequencer.group == 3'd5
               && u_release.u_core.u_replay_sequencer.step == 6'(62 + phase)))
        @(negedge clk);
      adc_valid = 1'b1;
      @(negedge clk);
      adc_valid = 1'b0;
      wait_clk(4);
      $display("note: sample in step %0d of group 5 of release 1.6's replay of the buffer it goes to: RUNNING %b (release) %b (speed grade), overrun count %0d %0d",
               62 + phase, running[0], running[1], u_release.u_core.status_overrun_count, u_grade.u_corr.u_core.status_overrun_count);
      if (running[0] != running[1]) error("the levels decided the overrun differently");
    end
  endtask

  // samples in every cycle until both sample buffers are full, the first one replaying
  task automatic fill_both_buffers();
    sample_mode = 0;
    @(negedge clk);
    while (!(u_release.u_core.u_replay_sequencer.active
             && u_release.u_core.u_replay_sequencer.replay_buffer == u_release.u_core.u_sample_input.write_buffer)) begin
      adc_valid = 1'b1;
      @(negedge clk);
    end
    adc_valid = 1'b0;
  endtask

  // which sample is chip 0 when samples already flow at the START
  task automatic case_start_edge();
    int start_cycle [2];
    int take_cycle [2];
    bit [31:0] status [2];
    load_and_start_prepare();
    sample_mode = 3;
    fork
      write_both(COMMAND, START);
      for (int d = 0; d < 2; d++) begin
        automatic int level = d;
        fork
          begin
            while (!start_take[level]) @(posedge clk);
            start_cycle[level] = cycle;
            @(posedge clk);
            while (!first_take[level]) @(posedge clk);
            take_cycle[level] = cycle;
          end
        join_none
      end
    join
    wait_clk(10);
    $display("note: start accepted in cycle %0d (release) and %0d (speed grade)", start_cycle[0], start_cycle[1]);
    $display("note: chip 0 taken in cycle %0d with adc_i %0d (release), cycle %0d with adc_i %0d (speed grade)",
             take_cycle[0], u_release.u_core.u_sample_input.write_data[11:0],
             take_cycle[1], u_grade.u_corr.u_core.u_sample_input.write_data[11:0]);
    sample_mode = 0;
  endtask

  task automatic load_and_start_prepare();
    bit [63:0] code;
    code = {random32(), random32()};
    write_both(CODE_LENGTH, 32'd0);
    write_both(REPETITIONS, 32'd3);
    write_both(CODE_BASE, code[31:0]);
    write_both(CODE_BASE + 4, code[63:32]);
    write_both(COMMAND, COMMIT | SWAP);
    wait_status(COMMIT_PENDING | CODE_VALID, CODE_VALID, 20);
  endtask

  // the sum register's clock gate under scan_en, with no write
  task automatic case_scan_gate();
    int edges;
    test_mode = 1'b1;
    wait_clk(4);
    for (int n = 0; n < 3; n++) begin
      bit enable;
      enable = (n == 1);
      scan_en = enable;
      edges = 0;
      fork
        begin
          repeat (20) @(posedge sum_clock) edges++;
        end
        wait_clk(20);
      join_any
      disable fork;
      $display("note: test_mode 1, scan_en %b, loop write %b: %0d edges of the sum register's clock in 20 cycles",
               enable, loop_write[1], edges);
      if (edges != (enable ? 20 : 0) && !(enable && edges >= 19)) error("the sum register's clock gate did not follow scan_en");
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "bist_write";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 32);
    power_up();
    case (case_name)
      "bist_write": case_bist_write();
      "reset_two": case_reset_two();
      "reset_one": case_reset_one();
      "overrun": case_overrun();
      "ring_reset": case_ring_reset();
      "stop_stall": case_stop_stall();
      "start_edge": case_start_edge();
      "stop_edge": case_stop_edge();
      "overrun_edge": case_overrun_edge();
      "scan_gate": case_scan_gate();
      default: error("unknown case");
    endcase
    wait_clk(20);
    if (errors == 0) $display("REVIEW PASS %s seed %0d", case_name, seed);
    else $display("REVIEW FAIL %s seed %0d: %0d errors", case_name, seed, errors);
    $finish;
  end

  initial begin
    #20ms;
    error("time out");
    $display("REVIEW FAIL %s seed %0d: time out", case_name, seed);
    $finish;
  end

endmodule
