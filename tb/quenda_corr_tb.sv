`timescale 1ns/1ps

// the level under test and its lane count, from the bench defines of its design file
`ifndef DUT
`define DUT quenda_corr
`endif
`ifndef EXPECTED_LANES
`define EXPECTED_LANES 48
`endif

module quenda_corr_tb;

  // register map
  localparam int ID            = 'h0000;
  localparam int COMMAND       = 'h0004;
  localparam int STATUS        = 'h0008;
  localparam int STICKY        = 'h000C;
  localparam int DROP_COUNT    = 'h0010;
  localparam int BIST_FAIL_MAP = 'h0014;
  localparam int CODE_LENGTH   = 'h0020;
  localparam int REPETITIONS   = 'h0024;
  localparam int OFFSET        = 'h0028;
  localparam int SIGN0_LO      = 'h0030;
  localparam int SIGN0_HI      = 'h0034;
  localparam int SIGN1_LO      = 'h0038;
  localparam int SIGN1_HI      = 'h003C;
  localparam int CODE_BASE     = 'h0100;

  // ID bits 15:8, 0x06 from release 1.6 (0x05 in release 1.5, 0x04 in release 1.4, 0x03 in release 1.2,
  // 0x02 in release 1.1, 0x01 in release 1.0)
  localparam bit [7:0] REVISION = 8'h06;

  localparam bit [31:0] START  = 32'h1;
  localparam bit [31:0] STOP   = 32'h2;
  localparam bit [31:0] COMMIT = 32'h4;
  localparam bit [31:0] SWAP   = 32'h8;

  localparam bit [31:0] RUNNING        = 32'h001;
  localparam bit [31:0] CORE_IN_RESET  = 32'h002;
  localparam bit [31:0] COMMIT_PENDING = 32'h004;
  localparam bit [31:0] CODE_VALID     = 32'h008;
  localparam bit [31:0] CODE_BUSY      = 32'h010;
  localparam bit [31:0] ACTIVE_BUFFER  = 32'h020;
  localparam bit [31:0] BIST_ACTIVE    = 32'h040;
  localparam bit [31:0] BIST_DONE      = 32'h080;
  localparam bit [31:0] BIST_FAIL      = 32'h100;
  localparam bit [31:0] PROFILE_BUSY   = 32'h200;

  localparam bit [31:0] OVERRUN         = 32'h1;
  localparam bit [31:0] DROPPED         = 32'h2;
  localparam bit [31:0] CORE_RESET_SEEN = 32'h4;
  localparam bit [31:0] REFUSED         = 32'h8;

  localparam int EXPECTED_LANES = `EXPECTED_LANES;

  localparam real RING_PERIOD = 40.0;
  localparam int LATENCY_LIMIT = 460;

  // a commit accepted this many cycles before an interval's 64th sample must be used by it,
  // and one accepted later than the second guard must not be
  localparam int GUARD_BEFORE = 140;
  localparam int GUARD_AFTER = 10;

  // An interval's accumulator buffer is chosen at the start of the last group of the replay of the
  // segment before it, and that replay starts two cycles after the segment's last sample.
  localparam int CHOICE_AFTER_LAST = 2 + 5 * 64;

  class Setting;
    int length;
    int repetitions;
    int offset;
    bit [63:0] sign0;
    bit [63:0] sign1;
    bit [63:0] code [64];
    realtime accepted;
    bit uncertain;
    bit withdrawn;
    int first_use;
    realtime pending_seen;
    realtime clear_seen;

    function void copy_from(Setting other);
      length = other.length;
      repetitions = other.repetitions;
      offset = other.offset;
      sign0 = other.sign0;
      sign1 = other.sign1;
      for (int w = 0; w < 64; w++) code[w] = other.code[w];
      accepted = 0.0;
      uncertain = 1'b0;
      withdrawn = 1'b0;
      first_use = 0;
      pending_seen = -1.0;
      clear_seen = -1.0;
    endfunction
  endclass

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [11:0] adc_i = 12'h000;
  logic [11:0] adc_q = 12'h000;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic mbist_en = 1'b0;

  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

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

  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.333;
  longint cycle = 0;
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  int lanes = EXPECTED_LANES;
  int bin_count = 6 * EXPECTED_LANES;

  // a variable loop bound, because Verilator copies a constant 64-step loop into every caller
  int word_count = 64;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle = cycle + 1;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns, clk cycle %0d, seed %0d)", test_name, reason, $realtime, cycle, seed);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    bit [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic bit [63:0] random64();
    bit [31:0] high;
    bit [31:0] low;
    high = random32();
    low = random32();
    return {high, low};
  endfunction

  function automatic int modulo(int value, int divisor);
    int rest;
    rest = value % divisor;
    return rest < 0 ? rest + divisor : rest;
  endfunction

  function automatic int floor_div(int value, int divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int signed12(bit [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit [63:0] pack_bin(longint sum_i, longint sum_q);
    bit [29:0] wrapped_i;
    bit [29:0] wrapped_q;
    wrapped_i = sum_i[29:0];
    wrapped_q = sum_q[29:0];
    return {{2{wrapped_q[29]}}, wrapped_q, {2{wrapped_i[29]}}, wrapped_i};
  endfunction

  function automatic int bin_i(bit [63:0] beat);
    return int'($signed(beat[31:0]));
  endfunction

  function automatic int bin_q(bit [63:0] beat);
    return int'($signed(beat[63:32]));
  endfunction

  // contexts and commit history
  Setting history[$];
  int committed_index = 0;
  Setting pending_config;
  Setting active_code;
  bit [63:0] loadable_code [64];

  function automatic Setting random_setting(int length, int repetitions);
    Setting setting;
    setting = new();
    setting.length = length;
    setting.repetitions = repetitions;
    setting.offset = random_below(4096);
    setting.sign0 = random64();
    setting.sign1 = random64();
    for (int w = 0; w < word_count; w++) setting.code[w] = random64();
    setting.accepted = 0.0;
    setting.uncertain = 1'b0;
    setting.withdrawn = 1'b0;
    setting.first_use = 0;
    setting.pending_seen = -1.0;
    setting.clear_seen = -1.0;
    return setting;
  endfunction

  // session: samples counted by the core since the last accepted start
  bit [23:0] samples[$];
  longint sample_edge[$];
  realtime sample_time[$];
  int interval_samples = 0;
  int next_interval = 0;
  int session_floor = 0;
  int profiles_done = 0;
  int drops_seen = 0;
  int dropped[$];
  bit drops_allowed = 1'b0;
  bit no_more_profiles = 1'b1;
  bit latency_rule = 1'b1;
  int latency_max = 0;
  longint previous_profile_end = 0;
  bit [63:0] alignments_seen = 64'h0;
  bit keep_profiles = 1'b0;
  bit report_takes = 1'b0;
  bit [63:0] kept[$];

  int total_profiles = 0;
  int total_cut = 0;
  int total_drops = 0;
  longint total_beats = 0;
  bit [63:0] beat_checksum = 64'h0;
  int total_refusals = 0;

  // model case
  bit case_check = 1'b0;
  // each line: tlast << 2 | tuser in the first digit, then tdata
  bit [66:0] case_profile [0:1535];
  bit [24:0] case_samples [0:524287];

  // stimulus
  int spacing = 6;
  int spacing_count = 0;
  bit feeding = 1'b0;
  bit junk = 1'b0;
  bit force_sample = 1'b0;
  int samples_wanted = 0;
  int pattern = 0;
  Setting echo_setting;
  int echo_delay = 256;
  int echo_delay_late = 256;
  int echo_switch = 0;
  int echo_amplitude = 1000;

  function automatic int echo_chip(int t, int delay);
    int u;
    int repetition;
    bit chip;
    u = t - delay;
    repetition = modulo(floor_div(u, echo_setting.length), echo_setting.repetitions);
    chip = echo_setting.code[modulo(u, echo_setting.length) / 64][modulo(u, echo_setting.length) % 64];
    return (chip ^ echo_setting.sign1[repetition]) ? -1 : 1;
  endfunction

  function automatic bit [23:0] next_sample(int t);
    bit [31:0] noise;
    bit [23:0] value;
    int sign;
    int delay;
    noise = random32();
    value = noise[23:0];
    if (pattern == 1) begin
      delay = t < echo_switch ? echo_delay : echo_delay_late;
      sign = echo_chip(t, delay);
      value[11:0] = 12'(sign * echo_amplitude);
      value[23:12] = 12'(-sign * echo_amplitude / 2);
    end else if (pattern == 2) begin
      value = case_samples[t][23:0];
    end
    return value;
  endfunction

  always @(negedge clk) begin
    bit [31:0] noise;
    bit [23:0] value;
    bit send;
    noise = random32();
    value = noise[23:0];
    adc_valid = 1'b0;
    adc_i = value[11:0];
    adc_q = value[23:12];
    if (spacing_count > 0) spacing_count = spacing_count - 1;
    if (feeding && samples.size() >= samples_wanted) feeding = 1'b0;
    send = ((feeding || junk) && spacing_count == 0) || force_sample;
    if (send) begin
      if (feeding) begin
        value = next_sample(samples.size());
        samples.push_back(value);
        sample_edge.push_back(cycle + 1);
        sample_time.push_back($realtime + period_ns / 2.0);
      end
      adc_valid = 1'b1;
      adc_i = value[11:0];
      adc_q = value[23:12];
      spacing_count = spacing;
      force_sample = 1'b0;
    end
  end

  // reference of the profile arithmetic
  function automatic void predict(Setting setting, int first, int count, int width, ref bit [23:0] stream[$], ref bit [63:0] beats[$]);
    /*verilator no_inline_task*/
    bit [63:0] channel1[$];
    int segments;
    beats = {};
    segments = setting.length / 64;
    for (int b = 0; b < count; b++) begin
      int r;
      longint sum0_i;
      longint sum0_q;
      longint sum1_i;
      longint sum1_q;
      r = setting.offset + b;
      sum0_i = 0;
      sum0_q = 0;
      sum1_i = 0;
      sum1_q = 0;
      for (int k = 0; k < setting.repetitions; k++) begin
        for (int s = 0; s < segments; s++) begin
          int part_i;
          int part_q;
          int h;
          part_i = 0;
          part_q = 0;
          for (int j = 0; j < width; j++) begin
            int n;
            int index;
            bit [23:0] x;
            n = 64 * s + j;
            index = modulo(n - r, setting.length);
            x = stream[first + k * setting.length + n];
            if (setting.code[index / 64][index % 64]) begin
              part_i = part_i - signed12(x[11:0]);
              part_q = part_q - signed12(x[23:12]);
            end else begin
              part_i = part_i + signed12(x[11:0]);
              part_q = part_q + signed12(x[23:12]);
            end
          end
          h = modulo(k + floor_div(64 * s + 32 - r, setting.length), setting.repetitions);
          if (setting.sign0[h]) begin
            sum0_i = sum0_i - part_i;
            sum0_q = sum0_q - part_q;
          end else begin
            sum0_i = sum0_i + part_i;
            sum0_q = sum0_q + part_q;
          end
          if (setting.sign1[h]) begin
            sum1_i = sum1_i - part_i;
            sum1_q = sum1_q - part_q;
          end else begin
            sum1_i = sum1_i + part_i;
            sum1_q = sum1_q + part_q;
          end
        end
      end
      beats.push_back(pack_bin(sum0_i, sum0_q));
      channel1.push_back(pack_bin(sum1_i, sum1_q));
    end
    foreach (channel1[b]) beats.push_back(channel1[b]);
  endfunction

  // stream sink
  // 0 ready, 1 random, 2 low, 3 low for three cycles on the last beat of each channel's packet,
  // 4 random with no limit, 5 low from the first beat of a profile for its stall budget and
  // stall_offset more cycles, stall_profiles times
  int ready_mode = 0;
  int stall_profiles = 0;
  int stall_offset = 0;
  int stall_left = 0;
  int stall_lengths[$];
  int last_wait = 0;
  int last_held[2] = '{0, 0};
  int ready_percent = 60;
  int low_budget = 300;
  int low_used = 0;
  bit sink_armed = 1'b0;
  bit core_cut = 1'b0;
  bit bist_cut = 1'b0;
  bit [63:0] got[$];
  bit [2:0] got_side[$];
  string beat_forbidden = "";
  bit first_seen = 1'b0;
  longint first_edge = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit [63:0] previous_data = 64'h0;
  bit [1:0] previous_user = 2'b00;
  bit previous_last = 1'b0;

  // PROFILE_BUSY reference, as the times at which each level begins. A profile is surely owed from
  // the last sample of an interval that accumulates until its last beat is taken, and may be owed
  // from the last sample of an interval that can still have a profile. The core is surely running
  // from a START seen in STATUS until the last sample before a STOP. None of these holds while the
  // core is in reset or BIST. Rises of the sure levels are taken late and their falls early, and the
  // other way round for the possible level, so that the clock edges never make a false failure.
  localparam real BUSY_WINDOW = 20.0 * RING_PERIOD;
  localparam string BUSY_RULE = "Status fields: PROFILE_BUSY";
  localparam string ENGAGED_RULE = "Status fields: RUNNING and PROFILE_BUSY";

  // Firmware that stops the core polls STATUS until RUNNING and PROFILE_BUSY read 0 before it enters
  // BIST or resets the core, and must find no packet on the stream when it does.
  localparam string STOP_RULE = "Status fields: STOP, RUNNING 0 and PROFILE_BUSY 0 before BIST or a core reset";
  realtime sure_time[$];
  bit sure_level[$];
  realtime maybe_time[$];
  bit maybe_level[$];
  realtime running_time[$];
  bit running_level[$];
  realtime engaged_time[$];
  bit engaged_level[$];
  realtime ring_reset_seen = -1.0e9;
  int busy_reads_owed = 0;
  int busy_reads_idle = 0;
  int busy_reads_engaged = 0;
  int busy_reads_across = 0;
  int busy_judgement = 0;
  realtime busy_window_start = 0.0;
  realtime stream_seen = -1.0e9;

  // the last sample that the core takes before a STOP clears RUNNING, at its earliest, and the
  // first interval that DROP_COUNT shows was dropped, after which the session owes no profile
  int stop_last = -1;
  bit overrun_possible = 1'b0;
  int profile_limit = 32'h7FFF_FFFF;
  int byte7_samples = 0;

  // the firmware's stop sequence ends at the first STATUS read with RUNNING and PROFILE_BUSY 0
  string stop_what = "";
  string stop_action = "";
  int stop_profiles = 0;

  function automatic void note_level(ref realtime times[$], ref bit levels[$], input bit level, input realtime moment);
    if (levels.size() == 0 || levels[levels.size() - 1] != level) begin
      times.push_back(moment);
      levels.push_back(level);
    end
    while (times.size() > 1 && times[1] < $realtime - 4000.0) begin
      void'(times.pop_front());
      void'(levels.pop_front());
    end
  endfunction

  // the level was the one given over the whole of [from, to]
  function automatic bit level_held(ref realtime times[$], ref bit levels[$], input bit level, input realtime from, input realtime to);
    bit current;
    current = 1'b0;
    foreach (times[index]) begin
      if (times[index] <= from) current = levels[index];
      else if (times[index] <= to && levels[index] != level) return 1'b0;
    end
    return current == level;
  endfunction

  // The next interval's last sample has been taken, and it accumulates: no drop can happen, and the
  // sample came before the STOP took effect.
  function automatic bit interval_finished();
    int last;
    if (no_more_profiles || drops_allowed || interval_samples == 0 || next_interval >= profile_limit) return 1'b0;
    last = (next_interval + 1) * interval_samples - 1;
    if (stop_last >= 0 && last > stop_last) return 1'b0;
    return last < samples.size() && cycle >= sample_edge[last];
  endfunction

  // samples two cycles apart can overrun, which clears RUNNING for the session at no time the bench knows
  function automatic bit surely_running();
    if (spacing < 6) overrun_possible = 1'b1;
    if (no_more_profiles || overrun_possible) return 1'b0;
    return stop_last < 0 || stop_last >= samples.size() || cycle < sample_edge[stop_last];
  endfunction

  function automatic void note_busy_reference();
    bit held;
    bit sure;
    bit maybe;
    bit running;
    held = !rst_n || mbist_en || core_cut || bist_cut;
    if (m_axis_tvalid || got.size() > 0 || first_seen) stream_seen = $realtime;
    sure = !held && (got.size() > 0 || first_seen || interval_finished());
    running = !held && surely_running();
    maybe = !held && (sure || m_axis_tvalid
                      || (!no_more_profiles && interval_samples > 0 && next_interval < profile_limit
                          && samples.size() >= (next_interval + 1) * interval_samples));
    note_level(sure_time, sure_level, sure, $realtime);
    note_level(running_time, running_level, running, $realtime);
    note_level(engaged_time, engaged_level, sure || running, $realtime);
    note_level(maybe_time, maybe_level, maybe, maybe ? $realtime : $realtime + period_ns);
  endfunction

  // A STOP reaches the core a few cycles after byte 7 and acts at the end of the interval it finds,
  // so one that is written just after an interval's last sample is taken to end that interval.
  function automatic void note_stop();
    int taken;
    int last;
    if (no_more_profiles || interval_samples == 0) return;
    taken = byte7_samples > 4 ? byte7_samples - 4 : 0;
    last = (taken / interval_samples + 1) * interval_samples - 1;
    if (stop_last < 0 || last < stop_last) stop_last = last;
  endfunction

  // nothing may be on the stream, and every profile up to the stopped interval must have been sent
  function automatic void expect_stream_idle(input string what, input string action, input int profiles);
    if (got.size() > 0 || first_seen || m_axis_tvalid)
      fail($sformatf("%s: PROFILE_BUSY read 0 and %s would cut the stream, with m_axis_tvalid %b and %0d beats of the profile of interval %0d taken (%s)",
                     what, action, m_axis_tvalid, got.size(), next_interval, STOP_RULE));
    if (next_interval != profiles)
      fail($sformatf("%s: PROFILE_BUSY read 0 with %0d of the %0d profiles of the stopped session sent (%s)",
                     what, next_interval, profiles, STOP_RULE));
  endfunction

  // A STATUS read taken at moment shows the core at one clk edge in the 20 ring_clk cycles before it,
  // widened by six clk cycles for the synchronizers. PROFILE_BUSY must then read 0 if no profile may
  // have been owed in that window, and 1 if one was surely owed throughout it. RUNNING and
  // PROFILE_BUSY come from the same edge, so they must not both read 0 if throughout the window the
  // core was surely running or a profile surely owed, which also judges the reads across the last
  // sample of a stopped interval. After a ring reset the copy is given 30 ring_clk cycles to show 1.
  // A read that ends the firmware's stop sequence is judged by what it would lose before the last
  // rule, so that a lost profile is named as such.
  function automatic void judge_profile_busy(input bit [31:0] value, input realtime moment);
    realtime from;
    bit settled;
    from = moment - BUSY_WINDOW - 6.0 * period_ns;
    busy_window_start = from;
    settled = ring_reset_seen < moment - 30.0 * RING_PERIOD;
    busy_judgement = 0;
    if (level_held(maybe_time, maybe_level, 1'b0, from, moment)) begin
      busy_judgement = -1;
      busy_reads_idle = busy_reads_idle + 1;
      if (value & PROFILE_BUSY)
        fail($sformatf("STATUS reads 0x%03h with PROFILE_BUSY set, but no profile was owed to the stream in the 20 ring_clk cycles before the read (%s)",
                       value, BUSY_RULE));
    end else if (level_held(sure_time, sure_level, 1'b1, from, moment) && settled) begin
      busy_judgement = 1;
      busy_reads_owed = busy_reads_owed + 1;
      if (!(value & PROFILE_BUSY))
        fail($sformatf("STATUS reads 0x%03h with PROFILE_BUSY clear, but a profile was owed to the stream throughout the 20 ring_clk cycles before the read, %0d beats of it taken (%s)",
                       value, got.size(), BUSY_RULE));
    end
    if (stop_what != "" && !(value & (RUNNING | PROFILE_BUSY))) expect_stream_idle(stop_what, stop_action, stop_profiles);
    if (level_held(engaged_time, engaged_level, 1'b1, from, moment) && settled) begin
      busy_reads_engaged = busy_reads_engaged + 1;
      if (!level_held(sure_time, sure_level, 1'b1, from, moment) && !level_held(running_time, running_level, 1'b1, from, moment))
        busy_reads_across = busy_reads_across + 1;
      if (!(value & (RUNNING | PROFILE_BUSY)))
        fail($sformatf("STATUS reads 0x%03h with RUNNING and PROFILE_BUSY clear, but throughout the 20 ring_clk cycles before the read the core was running or a profile was owed to the stream, %0d beats of it taken (%s)",
                       value, got.size(), ENGAGED_RULE));
    end
  endfunction

  function automatic string beat_name(int index);
    return $sformatf("beat %0d (channel %0d bin %0d)", index, index / bin_count, index % bin_count);
  endfunction

  function automatic void candidate_range(int interval, output int low, output int high);
    realtime moment;
    moment = sample_time[interval * interval_samples + 63];
    low = session_floor;
    for (int j = session_floor + 1; j < history.size(); j++) begin
      if (!history[j].uncertain && !history[j].withdrawn && interval >= history[j].first_use
          && history[j].accepted < moment - GUARD_BEFORE * period_ns) low = j;
    end
    high = low;
    for (int j = low + 1; j < history.size(); j++) begin
      if (history[j].accepted <= moment + GUARD_AFTER * period_ns) high = j;
    end
  endfunction

  function automatic string describe_miss(bit [63:0] expected[$], int interval, int choice);
    for (int index = 0; index < got.size(); index++) begin
      if (got[index] != expected[index]) begin
        return $sformatf("interval %0d, %s: got I %0d Q %0d (0x%016h), expected I %0d Q %0d (0x%016h) with the setting committed at %0.1f ns (L %0d, M %0d, offset %0d)",
                         interval, beat_name(index), bin_i(got[index]), bin_q(got[index]), got[index],
                         bin_i(expected[index]), bin_q(expected[index]), expected[index],
                         history[choice].accepted, history[choice].length, history[choice].repetitions, history[choice].offset);
      end
    end
    return "";
  endfunction

  function automatic bit same_beats(bit [63:0] expected[$]);
    for (int index = 0; index < got.size(); index++) begin
      if (got[index] != expected[index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void finish_profile(bit partial);
    bit [63:0] expected[$];
    string miss;
    int interval;
    int chosen;
    int tries;
    int low;
    int high;
    longint last_edge;
    int latency;
    interval = next_interval;
    chosen = -1;
    tries = 0;
    miss = "";
    while (chosen < 0) begin
      if (interval_samples == 0 || (interval + 1) * interval_samples > samples.size())
        fail($sformatf("a profile (%0d beats) arrived for interval %0d, whose samples have not all been sent (%0d of %0d); %s",
                       got.size(), interval, samples.size() - interval * interval_samples, interval_samples,
                       miss == "" ? "no earlier interval is waiting" : {"the interval before it did not match: ", miss}));
      candidate_range(interval, low, high);
      for (int j = high; j >= low; j--) begin
        if (history[j].withdrawn || interval < history[j].first_use) continue;
        predict(history[j], interval * interval_samples, bin_count, word_count, samples, expected);
        if (same_beats(expected)) begin
          chosen = j;
          break;
        end
        if (miss == "") miss = describe_miss(expected, interval, j);
      end
      if (chosen < 0) begin
        if (drops_allowed && tries < 8) begin
          interval = interval + 1;
          tries = tries + 1;
        end else begin
          // a commit that this interval must not use
          for (int j = session_floor + 1; j < history.size(); j++) begin
            if (!history[j].withdrawn && interval >= history[j].first_use) continue;
            predict(history[j], interval * interval_samples, bin_count, word_count, samples, expected);
            if (same_beats(expected) && history[j].withdrawn)
              fail($sformatf("interval %0d used the commit of %0.1f ns, which the ring reset withdrew before any interval chose it (Commit and code swap, Resets)",
                             interval, history[j].accepted));
            if (same_beats(expected))
              fail($sformatf("interval %0d used the commit of %0.1f ns, which came after the interval's context was chosen; interval %0d is the first that may use it (Commit and code swap)",
                             interval, history[j].accepted, history[j].first_use));
          end
          fail({"profile mismatch (Profile arithmetic), ", miss, high > low ? " (an older or newer setting did not match either)" : ""});
        end
      end
    end

    if (interval > next_interval && !drops_allowed)
      fail($sformatf("interval %0d has no profile", next_interval));
    if (interval >= profile_limit)
      fail($sformatf("a profile arrived for interval %0d, which DROP_COUNT counts as dropped (Accumulator buffers and dropped intervals)", interval));
    for (int skipped = next_interval; skipped < interval; skipped++) dropped.push_back(skipped);
    drops_seen = drops_seen + interval - next_interval;
    total_drops = total_drops + interval - next_interval;

    // the first interval on a new setting shows when the commit was taken
    if (chosen > session_floor && history[chosen].clear_seen > 0.0) begin
      realtime start;
      start = sample_time[interval * interval_samples + 63];
      if (start > history[chosen].clear_seen + 2.0 * period_ns)
        fail($sformatf("COMMIT_PENDING read as 0 at %0.1f ns, before interval %0d that uses the commit started its replay (64th sample at %0.1f ns)",
                       history[chosen].clear_seen, interval, start));
      if (start + 16.0 * period_ns < history[chosen].pending_seen - 20.0 * RING_PERIOD)
        fail($sformatf("COMMIT_PENDING still read as 1 at %0.1f ns, long after interval %0d that uses the commit started its replay (64th sample at %0.1f ns)",
                       history[chosen].pending_seen, interval, start));
    end
    if (report_takes && chosen > session_floor)
      $display("note: the commit accepted %0d cycles from the 64th sample of interval %0d is first used by it",
               int'((history[chosen].accepted - sample_time[interval * interval_samples + 63]) / period_ns), interval);
    session_floor = chosen;
    alignments_seen[modulo(history[chosen].offset, 64)] = 1'b1;

    last_edge = sample_edge[(interval + 1) * interval_samples - 1];
    latency = int'(first_edge - last_edge);
    if (latency <= 0)
      fail($sformatf("the profile of interval %0d began %0d cycles before its last sample", interval, -latency));
    if (!partial && latency_rule && previous_profile_end < last_edge) begin
      if (latency > LATENCY_LIMIT)
        fail($sformatf("interval %0d: %0d cycles from its last sample to the first beat of its profile, above the limit of %0d (Profile stream)",
                       interval, latency, LATENCY_LIMIT));
      if (latency > latency_max) latency_max = latency;
    end

    if (case_check && interval < 2 && !partial) begin
      for (int index = 0; index < got.size(); index++) begin
        bit [66:0] line;
        line = case_profile[interval * 2 * bin_count + index];
        if (got[index] != line[63:0])
          fail($sformatf("model case interval %0d, %s: got 0x%016h, the model's file has 0x%016h",
                         interval, beat_name(index), got[index], line[63:0]));
        if (got_side[index] != line[66:64])
          fail($sformatf("model case interval %0d, %s: got tlast %b tuser %b, the model's file has tlast %b tuser %b",
                         interval, beat_name(index), got_side[index][2], got_side[index][1:0], line[66], line[65:64]));
      end
    end

    if (keep_profiles && !partial) begin
      while (kept.size() < interval * 2 * bin_count) kept.push_back(64'h0);
      foreach (got[index]) kept.push_back(got[index]);
    end

    next_interval = interval + 1;
    if (partial) begin
      total_cut = total_cut + 1;
    end else begin
      profiles_done = profiles_done + 1;
      total_profiles = total_profiles + 1;
      previous_profile_end = cycle + 1;
    end
  endfunction

  function automatic void cut_profile();
    if (got.size() > 0) finish_profile(1'b1);
    got = {};
    got_side = {};
    first_seen = 1'b0;
    no_more_profiles = 1'b1;
    previous_valid = 1'b0;
  endfunction

  function automatic void take_beat();
    int index;
    bit [1:0] user;
    bit last;
    index = got.size();
    user = {index % bin_count == 0, index >= bin_count};
    // one packet a channel: tlast on bin BINS-1 of channel 0 and of channel 1
    last = index % bin_count == bin_count - 1;
    if (m_axis_tuser != user || m_axis_tlast != last)
      fail($sformatf("%s carries tuser %b tlast %b, expected tuser %b tlast %b (Profile stream)",
                     beat_name(index), m_axis_tuser, m_axis_tlast, user, last));
    if (case_check) got_side.push_back({m_axis_tlast, m_axis_tuser});
    if (m_axis_tdata[31:30] != {2{m_axis_tdata[29]}} || m_axis_tdata[63:62] != {2{m_axis_tdata[61]}})
      fail($sformatf("%s is not sign-extended from 30 bits: 0x%016h", beat_name(index), m_axis_tdata));
    got.push_back(m_axis_tdata);
    total_beats = total_beats + 1;
    beat_checksum = {beat_checksum[62:0], beat_checksum[63]} ^ m_axis_tdata;
    if (index == 2 * bin_count - 1) begin
      finish_profile(1'b0);
      got = {};
      got_side = {};
      first_seen = 1'b0;
      low_used = 0;
    end
  endfunction

  function automatic void sink_step(bit ready);
    if (scan_out != 8'h00) fail($sformatf("scan_out is 0x%02h in functional mode (Test)", scan_out));
    if (core_cut) begin
      if (m_axis_tvalid) fail("m_axis_tvalid is still high after rst_n was asserted (Resets)");
      cut_profile();
      core_cut = 1'b0;
      return;
    end
    if (!rst_n) begin
      if (m_axis_tvalid) fail("m_axis_tvalid is high while rst_n is low (Resets)");
      previous_valid = 1'b0;
      return;
    end
    if (bist_cut) begin
      if (!m_axis_tvalid) begin
        cut_profile();
        bist_cut = 1'b0;
        return;
      end
    end else if (previous_valid && !previous_ready) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before %s was taken (Profile stream)", beat_name(got.size())));
      if (m_axis_tdata != previous_data || m_axis_tuser != previous_user || m_axis_tlast != previous_last)
        fail($sformatf("%s changed while m_axis_tready was low (Profile stream)", beat_name(got.size())));
    end
    if (m_axis_tvalid) begin
      if (no_more_profiles && !bist_cut)
        fail(beat_forbidden != "" ? beat_forbidden : "a beat is presented with no interval that can still have a profile");
      if (got.size() == 0 && !first_seen) begin
        first_seen = 1'b1;
        first_edge = cycle + 1;
      end
      if (ready) take_beat();
    end
    previous_valid = m_axis_tvalid;
    previous_ready = ready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
  endfunction

  // The profile of an interval must have left its buffer before the buffer of the interval after
  // next is chosen, at the choice that follows the next interval's last sample. The budget is the
  // number of cycles that m_axis_tready can be low from the first beat, with the beats back to back
  // after it. Samples come every spacing cycles.
  function automatic int stall_budget(int interval);
    longint choice;
    choice = sample_edge[(interval + 1) * interval_samples - 1] + interval_samples * spacing + CHOICE_AFTER_LAST;
    return int'(choice - (cycle + 1) - 2 * bin_count);
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = 1'b1;
    if (ready_mode == 1) begin
      ready = random_below(100) < ready_percent;
      if (!ready && m_axis_tvalid) begin
        if (low_used >= low_budget) ready = 1'b1;
        else low_used = low_used + 1;
      end
    end else if (ready_mode == 2) begin
      ready = 1'b0;
    end else if (ready_mode == 4) begin
      ready = random_below(100) < ready_percent;
    end else if (ready_mode == 5) begin
      if (sink_armed && m_axis_tvalid && got.size() == 0 && !first_seen && stall_profiles > 0) begin
        stall_left = stall_budget(next_interval) + stall_offset;
        stall_lengths.push_back(stall_left);
        stall_profiles = stall_profiles - 1;
      end
      if (stall_left > 0) begin
        ready = 1'b0;
        stall_left = stall_left - 1;
      end
    end else if (ready_mode == 3) begin
      if (m_axis_tvalid && got.size() % bin_count == bin_count - 1 && last_wait < 3) begin
        ready = 1'b0;
        last_wait = last_wait + 1;
      end else begin
        last_wait = 0;
      end
    end
    if (!ready && m_axis_tvalid && got.size() % bin_count == bin_count - 1 && got.size() < 2 * bin_count)
      last_held[got.size() / bin_count] += 1;
    if (sink_armed) sink_step(ready);
    m_axis_tready = ready;
    note_busy_reference();
  end

  // ring monitor: every byte leaves one ring_clk cycle after it entered
  bit ring_monitor_on = 1'b0;
  bit ring_armed = 1'b0;
  bit ring_check_now = 1'b0;
  bit ring_in_at_edge = 1'b0;

  int ring_edges_since_reset = 0;

  // the node leaves reset on the second edge after ring_rst_n rises, then needs one idle edge
  always @(posedge ring_clk) begin
    ring_check_now = ring_armed && ring_rst_n;
    ring_in_at_edge = ring_in_valid;
    if (!ring_rst_n) ring_reset_seen = $realtime;
    if (!ring_rst_n) ring_armed = 1'b0;
    else if (ring_edges_since_reset >= 2 && !ring_in_valid) ring_armed = 1'b1;
    ring_edges_since_reset = ring_rst_n ? ring_edges_since_reset + 1 : 0;
  end

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if (!ring_rst_n || !ring_check_now) begin
        if (ring_out_valid)
          fail(ring_rst_n ? "ring_out_valid is high before the node has seen ring_in_valid low after its reset (Resets)"
                          : "ring_out_valid is high while ring_rst_n is low (Resets)");
      end else if (ring_out_valid != ring_in_at_edge) begin
        fail($sformatf("ring_out_valid is %b one ring_clk cycle after ring_in_valid was %b, on the ring_clk edge %0d after ring_rst_n rose (Frames, Resets)",
                       ring_out_valid, ring_in_at_edge, ring_edges_since_reset));
      end
    end
  end

  // idle ring_out_data, judged from the first ring_clk edge in reset on
  bit ring_idle_on = 1'b0;

  always @(posedge ring_clk) if (!ring_rst_n) ring_idle_on = 1'b1;

  always @(negedge ring_clk) begin
    if (ring_idle_on && !ring_out_valid && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data is 0x%02h while ring_out_valid is low, %s (Register ring)", ring_out_data,
                     ring_rst_n ? $sformatf("on the ring_clk edge %0d after ring_rst_n rose", ring_edges_since_reset)
                                : "with ring_rst_n low"));
  end

  // ring controller
  realtime byte4_time = 0.0;
  realtime byte7_time = 0.0;

  function automatic string register_name(int address);
    case (address)
      ID: return "ID";
      COMMAND: return "COMMAND";
      STATUS: return "STATUS";
      STICKY: return "STICKY";
      DROP_COUNT: return "DROP_COUNT";
      BIST_FAIL_MAP: return "BIST_FAIL_MAP";
      CODE_LENGTH: return "CODE_LENGTH";
      REPETITIONS: return "REPETITIONS";
      OFFSET: return "OFFSET";
      SIGN0_LO: return "SIGN0_LO";
      SIGN0_HI: return "SIGN0_HI";
      SIGN1_LO: return "SIGN1_LO";
      SIGN1_HI: return "SIGN1_HI";
      default: begin
        if (address >= CODE_BASE && address < CODE_BASE + 'h200 && address % 4 == 0)
          return $sformatf("CODE_%s[%0d]", address % 8 == 0 ? "LO" : "HI", (address - CODE_BASE) / 8);
        return $sformatf("0x%04h", address);
      end
    endcase
  endfunction

  function automatic void build_frame(output bit [7:0] frame[$], input bit served, input int hop, input int operation,
                                      input int address, input bit [31:0] data, input bit [7:0] status);
    frame = {};
    frame.push_back({served, 7'(hop)});
    frame.push_back(8'(operation));
    frame.push_back(8'(address >> 8));
    frame.push_back(8'(address));
    frame.push_back(data[31:24]);
    frame.push_back(data[23:16]);
    frame.push_back(data[15:8]);
    frame.push_back(data[7:0]);
    frame.push_back(status);
  endfunction

  task automatic ring_transfer(input bit [7:0] frame[$], output bit [7:0] reply[$], output int gaps);
    bit [31:0] noise;
    reply = {};
    gaps = 0;
    for (int c = 0; c <= frame.size(); c++) begin
      @(negedge ring_clk);
      if (c > 0) begin
        if (ring_out_valid) reply.push_back(ring_out_data);
        else gaps = gaps + 1;
      end
      noise = random32();
      if (c < frame.size()) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame[c];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = noise[7:0];
      end
      if (c == 4) byte4_time = $realtime + RING_PERIOD / 2.0;
      if (c == 7) begin
        byte7_time = $realtime + RING_PERIOD / 2.0;
        byte7_samples = samples.size();
      end
    end
  endtask

  // want_error: 0 accepted, 1 refused, -1 either
  task automatic serve_access(input int operation, input int address, input bit [31:0] data, input int want_error,
                              output bit [31:0] value, output bit error);
    bit [7:0] frame[$];
    bit [7:0] reply[$];
    int gaps;
    string what;
    what = $sformatf("%s of %s", operation == 0 ? "read" : operation == 1 ? "write" : $sformatf("operation %0d", operation),
                     register_name(address));
    build_frame(frame, 1'b0, 0, operation, address, data, 8'h00);
    ring_transfer(frame, reply, gaps);
    if (reply.size() != 9 || gaps != 0)
      fail($sformatf("ring: the %s came back as %0d bytes with %0d gaps (Frames)", what, reply.size(), gaps));
    if (reply[0] != 8'h80)
      fail($sformatf("ring: the %s left with byte 0 = 0x%02h, expected SERVED and hop count 0 (Frames)", what, reply[0]));
    if (reply[1] != frame[1] || reply[2] != frame[2] || reply[3] != frame[3])
      fail($sformatf("ring: the %s left with bytes 1 to 3 changed (Frames)", what));
    if (reply[8][7:1] != 7'h00)
      fail($sformatf("ring: the %s left with status byte 0x%02h (Frames)", what, reply[8]));
    error = reply[8][0];
    value = {reply[4], reply[5], reply[6], reply[7]};
    if (operation == 1 && value != data)
      fail($sformatf("ring: the %s left with data 0x%08h instead of the data sent, 0x%08h (Frames)", what, value, data));
    if (want_error == 0 && error)
      fail($sformatf("ring: the %s was refused", what));
    if (want_error == 1 && !error)
      fail($sformatf("ring: the %s was accepted but must be refused", what));
    if (error) total_refusals = total_refusals + 1;
    if (operation == 0 && address == STATUS && !error) judge_profile_busy(value, byte4_time);
    if (operation == 1 && address == COMMAND && (data & STOP) && !error) note_stop();
  endtask

  // ring agent: the only process that drives frames, so that the frame code is built once
  int request_kind = 0;
  int request_operation = 0;
  int request_address = 0;
  bit [31:0] request_data = 32'h0;
  int request_want = 0;
  bit [31:0] request_mask = 32'h0;
  int request_cycles = 0;
  string request_rule = "";
  bit [7:0] request_frame[$];
  bit [31:0] answer_value = 32'h0;
  bit answer_error = 1'b0;
  bit [7:0] answer_reply[$];
  int answer_gaps = 0;

  initial begin
    realtime limit;
    forever begin
      wait (request_kind != 0);
      case (request_kind)
        1: serve_access(request_operation, request_address, request_data, request_want, answer_value, answer_error);
        2: begin
          serve_access(0, request_address, 32'h0, 0, answer_value, answer_error);
          if ((answer_value & request_mask) != (request_data & request_mask))
            fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h (%s)", register_name(request_address),
                           answer_value, request_data, request_mask, request_rule));
        end
        3: begin
          limit = $realtime + request_cycles * RING_PERIOD;
          forever begin
            serve_access(0, STATUS, 32'h0, 0, answer_value, answer_error);
            if ((answer_value & request_mask) == request_data) break;
            if ($realtime > limit)
              fail($sformatf("STATUS is 0x%03h, still not 0x%03h under mask 0x%03h after %0d ring_clk cycles (%s)",
                             answer_value, request_data, request_mask, request_cycles, request_rule));
          end
        end
        default: ring_transfer(request_frame, answer_reply, answer_gaps);
      endcase
      request_kind = 0;
    end
  end

  task automatic post(int kind);
    request_kind = kind;
    wait (request_kind == 0);
  endtask

  task automatic access(input int operation, input int address, input bit [31:0] data, input int want_error,
                        output bit [31:0] value, output bit error);
    request_operation = operation;
    request_address = address;
    request_data = data;
    request_want = want_error;
    post(1);
    value = answer_value;
    error = answer_error;
  endtask

  task automatic ring_frame(input bit [7:0] frame[$], output bit [7:0] reply[$], output int gaps);
    request_frame = frame;
    post(4);
    reply = answer_reply;
    gaps = answer_gaps;
  endtask

  task automatic expect_register(input int address, input bit [31:0] mask, input bit [31:0] want, input string rule);
    request_address = address;
    request_mask = mask;
    request_data = want;
    request_rule = rule;
    post(2);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] want, input int ring_cycles, input string rule);
    request_mask = mask;
    request_data = want;
    request_cycles = ring_cycles;
    request_rule = rule;
    post(3);
  endtask

  task automatic reg_read(input int address, output bit [31:0] value);
    bit error;
    access(0, address, 32'h0, 0, value, error);
  endtask

  task automatic reg_write(input int address, input bit [31:0] data);
    bit [31:0] value;
    bit error;
    access(1, address, data, 0, value, error);
  endtask

  task automatic reg_refused(input int operation, input int address, input bit [31:0] data);
    bit [31:0] value;
    bit error;
    access(operation, address, data, 1, value, error);
  endtask

  task automatic reg_try(input int address, input bit [31:0] data, output bit error);
    bit [31:0] value;
    access(1, address, data, -1, value, error);
  endtask

  task automatic clear_sticky();
    reg_write(STICKY, 32'hF);
  endtask

  // loading and commits
  task automatic load_words(Setting setting, int first, int last);
    for (int w = first; w <= last; w++) begin
      reg_write(CODE_BASE + 8 * w, setting.code[w][31:0]);
      reg_write(CODE_BASE + 8 * w + 4, setting.code[w][63:32]);
      loadable_code[w] = setting.code[w];
    end
  endtask

  task automatic load_code(Setting setting);
    load_words(setting, 0, setting.length / 64 - 1);
  endtask

  task automatic write_config(Setting setting);
    reg_write(CODE_LENGTH, 32'(setting.length / 64 - 1));
    reg_write(REPETITIONS, 32'(setting.repetitions - 1));
    reg_write(OFFSET, 32'(setting.offset));
    reg_write(SIGN0_LO, setting.sign0[31:0]);
    reg_write(SIGN0_HI, setting.sign0[63:32]);
    reg_write(SIGN1_LO, setting.sign1[31:0]);
    reg_write(SIGN1_HI, setting.sign1[63:32]);
    pending_config = new();
    pending_config.copy_from(setting);
  endtask

  function automatic Setting committed(bit swap);
    Setting setting;
    setting = new();
    setting.copy_from(pending_config);
    for (int w = 0; w < word_count; w++) setting.code[w] = swap ? loadable_code[w] : active_code.code[w];
    setting.accepted = byte7_time;
    return setting;
  endfunction

  task automatic commit(bit swap);
    Setting setting;
    reg_write(COMMAND, swap ? COMMIT | SWAP : COMMIT);
    setting = committed(swap);
    history.push_back(setting);
    active_code = setting;
    setting.pending_seen = byte7_time;
  endtask

  // poll COMMIT_PENDING and note the last read with it set and the first with it clear
  task automatic wait_taken(input int ring_cycles);
    bit [31:0] value;
    realtime limit;
    Setting setting;
    setting = history[history.size() - 1];
    limit = $realtime + ring_cycles * RING_PERIOD;
    forever begin
      reg_read(STATUS, value);
      if (!value[2]) begin
        setting.clear_seen = byte4_time;
        break;
      end
      setting.pending_seen = byte4_time;
      if ($realtime > limit)
        fail($sformatf("COMMIT_PENDING still set %0d ring_clk cycles after the commit (Commit and code swap)", ring_cycles));
    end
  endtask

  task automatic setup_setting(Setting setting);
    load_code(setting);
    write_config(setting);
    commit(1'b1);
    wait_taken(60);
  endtask

  function automatic void begin_session(int length);
    samples = {};
    sample_edge = {};
    sample_time = {};
    interval_samples = length;
    next_interval = 0;
    session_floor = history.size() - 1;
    profiles_done = 0;
    drops_seen = 0;
    dropped = {};
    no_more_profiles = 1'b0;
    previous_profile_end = 0;
    kept = {};
    stop_last = -1;
    overrun_possible = 1'b0;
    profile_limit = 32'h7FFF_FFFF;
  endfunction

  task automatic start_core(int wanted);
    Setting setting;
    setting = history[history.size() - 1];
    // the stream is quiet from the start command until RUNNING is seen
    junk = 1'b0;
    spacing = 6;
    reg_write(COMMAND, START);
    wait_status(RUNNING, RUNNING, 30, "Commands: START sets RUNNING");
    begin_session(setting.length * setting.repetitions);
    samples_wanted = wanted;
    feeding = 1'b1;
  endtask

  task automatic wait_intervals(int count, int limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (next_interval < count) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("%s: %0d of %0d profiles after %0d cycles, %0d samples sent", what, next_interval, count, limit_cycles, samples.size()));
    end
  endtask

  task automatic wait_samples(int count);
    while (samples.size() < count) @(negedge clk);
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) @(negedge clk);
    if (got.size() != 0 || first_seen)
      fail($sformatf("a profile is still on the stream (%0d beats taken) where none is expected", got.size()));
  endtask

  task automatic read_id();
    bit [31:0] value;
    reg_read(ID, value);
    if (value[31:16] != 16'h5143)
      fail($sformatf("ID reads 0x%08h, expected 0x5143 in bits 31:16 (Registers)", value));
    if (value[7:0] != 8'(EXPECTED_LANES))
      fail($sformatf("ID reads 0x%08h, whose LANES (bits 7:0) is %0d, expected %0d for the level that the bench was built for (Registers)",
                     value, value[7:0], EXPECTED_LANES));
    lanes = value[7:0];
    bin_count = 6 * lanes;
  endtask

  // the whole of ID: 0x5143, REVISION and the LANES read at power-up
  task automatic check_id(input string rule);
    bit [31:0] value;
    reg_read(ID, value);
    if (value[15:8] != REVISION)
      fail($sformatf("ID reads 0x%08h, whose REVISION (bits 15:8) is 0x%02h, expected 0x%02h (Registers, %s)",
                     value, value[15:8], REVISION, rule));
    if (value != {16'h5143, REVISION, 8'(lanes)})
      fail($sformatf("ID reads 0x%08h, expected 0x%08h (Registers, %s)", value, {16'h5143, REVISION, 8'(lanes)}, rule));
  endtask

  // the first cycle after a ring reset is tested on its own in the ring_reset run
  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic power_up();
    Setting blank;
    repeat (4) @(negedge ring_clk);
    sink_armed = 1'b1;
    ring_monitor_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    release_ring_reset();
    read_id();
    blank = new();
    blank.length = 64;
    blank.repetitions = 1;
    blank.offset = 0;
    blank.sign0 = 64'h0;
    blank.sign1 = 64'h0;
    for (int w = 0; w < word_count; w++) blank.code[w] = 64'h0;
    blank.accepted = 0.0;
    blank.uncertain = 1'b1;
    blank.pending_seen = -1.0;
    blank.clear_seen = -1.0;
    active_code = blank;
    pending_config = blank;
  endtask

  task automatic finish_run(input string list);
    quiet(200);
    $display("summary %s: LANES %0d, %0d profiles checked, %0d beats (checksum %016h), %0d dropped, %0d cut, %0d refusals",
             list, lanes, total_profiles, total_beats, beat_checksum, total_drops, total_cut, total_refusals);
    $display("summary %s: PROFILE_BUSY judged in %0d STATUS reads, %0d with a profile owed and %0d with none; RUNNING with PROFILE_BUSY judged in %0d, %0d of them across the end of RUNNING",
             list, busy_reads_owed + busy_reads_idle, busy_reads_owed, busy_reads_idle, busy_reads_engaged, busy_reads_across);
    $display("BENCH PASS");
    $finish;
  endtask

  // core reset asserted asynchronously, just after a clock edge so that no beat is half taken
  task automatic assert_core_reset();
    @(posedge clk);
    #(0.5 + (random_below(30) / 10.0));
    rst_n = 1'b0;
    core_cut = 1'b1;
    feeding = 1'b0;
    junk = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // a frame whose reply is not judged, for frames cut by a reset
  task automatic send_raw(input int operation, input int address, input bit [31:0] data);
    bit [7:0] frame[$];
    bit [7:0] reply[$];
    int gaps;
    build_frame(frame, 1'b0, 0, operation, address, data, 8'h00);
    ring_frame(frame, reply, gaps);
  endtask

  // runs
  task automatic run_workload();
    Setting setting;
    int intervals;
    real spacing_mean;
    intervals = 7;
    setting = random_setting(128, 4);
    setup_setting(setting);
    start_core(intervals * 512);
    wait_intervals(intervals, intervals * 3200 + 2000, "workload");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop in the sustained workload");
    spacing_mean = real'(sample_edge[samples.size() - 1] - sample_edge[0]) / real'(samples.size() - 1);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles_per_sample %0.3f", spacing_mean);
  endtask

  task automatic run_alignment();
    Setting setting;
    int order[64];
    // offset 0 first, then every other alignment in random order
    for (int a = 0; a < word_count; a++) order[a] = a;
    for (int a = word_count - 1; a > 1; a--) begin
      int other;
      int keep;
      other = 1 + random_below(a);
      keep = order[a];
      order[a] = order[other];
      order[other] = keep;
    end
    setting = random_setting(64, 4);
    setting.offset = 0;
    setup_setting(setting);
    start_core(100000);
    for (int a = 1; a < word_count; a++) begin
      int length;
      length = 64 << random_below(3);
      setting = random_setting(length, 256 / length);
      setting.offset = 64 * random_below(64) + order[a];
      load_code(setting);
      write_config(setting);
      commit(1'b1);
      wait_taken(1000);
    end
    samples_wanted = (samples.size() / 256 + 1) * 256;
    wait_intervals(samples_wanted / 256, 3000, "alignment");
    if (alignments_seen != {64{1'b1}})
      fail($sformatf("window alignments covered: %016h, not all 64", alignments_seen));
  endtask

  task automatic run_reconfig();
    Setting setting;
    int deltas[16] = '{-1500, -600, -380, -300, -200, -150, -120, -100, -80, -64, -50, -30, -10, 0, 30, 300};
    int lengths[4] = '{64, 128, 256, 512};
    int interval;
    realtime target;
    realtime first;
    setting = random_setting(128, 4);
    setup_setting(setting);
    report_takes = 1'b1;
    start_core(1000000);
    wait_samples(1);
    first = sample_time[0];
    for (int d = 0; d < word_count / 4; d++) begin
      int length;
      length = lengths[random_below(4)];
      setting = random_setting(length, 512 / length);
      load_code(setting);
      write_config(setting);

      // the commit lands deltas[d] cycles from the 64th sample of the next interval that leaves room for it
      interval = 0;
      do begin
        interval = interval + 1;
        target = first + 6.0 * period_ns * (interval * 512 + 63) + deltas[d] * period_ns;
      end while (target < $realtime + 12.0 * RING_PERIOD);
      while ($realtime + 8.5 * RING_PERIOD < target - RING_PERIOD / 2.0) @(negedge ring_clk);
      commit(1'b1);
      if (deltas[d] < -300 || deltas[d] > 20) begin
        expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, "Commit and code swap: COMMIT_PENDING until the core takes the commit");
        if (deltas[d] <= -600 || deltas[d] >= 300) begin
          reg_refused(1, OFFSET, 32'(random_below(4096)));
          reg_refused(1, CODE_BASE + 4, random32());
          reg_refused(1, COMMAND, COMMIT | SWAP);
          expect_register(OFFSET, 32'hFFF, 32'(setting.offset), "a refused write has no effect");
        end
      end
      wait_taken(4000);
    end
    samples_wanted = (int'(($realtime - first) / (6.0 * period_ns)) / 512 + 2) * 512;
    wait_intervals(samples_wanted / 512, samples_wanted * 6 + 3000, "reconfig");
  endtask

  task automatic run_stalls();
    Setting setting;
    int stall_interval;
    longint deadline;
    bit [31:0] drop_count;
    int busy_polls;
    int owed_reads;

    // commits below 256 chips are refused, 256 is the shortest allowed
    reg_write(CODE_LENGTH, 0);
    reg_write(REPETITIONS, 2);
    reg_refused(1, COMMAND, COMMIT | SWAP);
    reg_write(CODE_LENGTH, 1);
    reg_write(REPETITIONS, 0);
    reg_refused(1, COMMAND, COMMIT);
    expect_register(STATUS, COMMIT_PENDING, 0, "a refused commit sets no COMMIT_PENDING");
    expect_register(STICKY, REFUSED, REFUSED, "REFUSED is set when an access is refused");
    clear_sticky();
    setting = random_setting(64, 4);
    setup_setting(setting);
    start_core(100000);
    wait_intervals(3, 3 * 1536 + 3000, "stalls, m_axis_tready high");

    // random backpressure, at most 300 low cycles a profile
    latency_rule = 1'b0;
    ready_mode = 1;
    wait_intervals(9, 6 * 1536 + 3000, "stalls, random backpressure");
    // m_axis_tready low on the last beat of each channel's packet: tlast is held with the beat
    ready_mode = 3;
    wait_intervals(11, 2 * 1536 + 3000, "stalls, m_axis_tready low on the last beats");
    if (last_held[0] == 0 || last_held[1] == 0)
      fail($sformatf("m_axis_tready was low on the last beat of channel 0 in %0d and of channel 1 in %0d cycles, not on both",
                     last_held[0], last_held[1]));
    $display("note: m_axis_tready was low on the last beat of channel 0 in %0d and of channel 1 in %0d cycles", last_held[0], last_held[1]);
    ready_mode = 0;
    wait_intervals(12, 1536 + 3000, "stalls, m_axis_tready high again");

    // long stall from just after a profile has gone
    ready_mode = 2;
    drops_allowed = 1'b1;
    stall_interval = next_interval;
    wait_samples((stall_interval + 1) * 256);
    deadline = sample_edge[(stall_interval + 1) * 256 - 1] + LATENCY_LIMIT;
    while (cycle < deadline) @(negedge clk);
    if (!m_axis_tvalid || !first_seen)
      fail($sformatf("interval %0d ended %0d cycles ago and m_axis_tvalid is still low while m_axis_tready is low (Profile stream)",
                     stall_interval, LATENCY_LIMIT));
    wait_samples((stall_interval + 7) * 256);
    ready_mode = 0;
    wait_samples((stall_interval + 12) * 256);
    samples_wanted = samples.size();
    wait_intervals(samples_wanted / 256, 12000, "stalls, after the long stall");
    if (drops_seen == 0)
      fail("a stall of six intervals dropped no interval (Accumulator buffers and dropped intervals)");
    expect_register(STICKY, DROPPED, DROPPED, "DROPPED is set by a dropped interval");
    reg_read(DROP_COUNT, drop_count);
    if (drop_count != 32'(drops_seen))
      fail($sformatf("DROP_COUNT reads %0d, but %0d intervals had no profile", drop_count, drops_seen));
    expect_register(STICKY, OVERRUN, 0, "no overrun at one sample every sixth cycle");

    // A STOP in an interval that is dropped: m_axis_tready is low from the first beat of the next
    // profile, the interval after it queues, and the one after that, in which STOP is written, finds
    // no free buffer. Once DROP_COUNT shows the drop the session owes two profiles, and PROFILE_BUSY
    // must read 0 when they have been sent.
    ready_mode = 2;
    stall_interval = samples.size() / 256 + 2;
    samples_wanted = (stall_interval + 1) * 256;
    feeding = 1'b1;
    wait_samples(stall_interval * 256 + 40 + random_below(120));
    reg_write(COMMAND, STOP);
    wait_samples(samples_wanted);
    junk = 1'b1;
    wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
    reg_read(DROP_COUNT, drop_count);
    if (drop_count != 32'(drops_seen + 1))
      fail($sformatf("DROP_COUNT reads %0d after a STOP in an interval that found both buffers taken, expected %0d (Accumulator buffers and dropped intervals)",
                     drop_count, drops_seen + 1));
    profile_limit = stall_interval;
    fork
      begin
        repeat (random_below(200)) @(negedge clk);
        ready_mode = 4;
      end
      poll_stop("a STOP in a dropped interval", "a core reset", stall_interval, 30, busy_polls, owed_reads);
    join
    read_status_until($realtime + 50.0 * RING_PERIOD, "a STOP in a dropped interval");
    ready_mode = 0;
  endtask

  // Stalls at the shortest interval against the buffer choice. Below the budget, four profiles in a
  // row are each held from their first beat for 30 cycles less than their budget, and every
  // interval must have its profile. Above it, one profile is held 70 cycles past its budget, so the
  // interval after next finds its buffer still draining and must be dropped alone, counted in
  // DROP_COUNT and DROPPED, with the code phase kept for the profiles after it.
  localparam string STALL_RULE = "Accumulator buffers and dropped intervals";

  task automatic run_stall_budget(input bit above);
    Setting setting;
    int length;
    int stalled;
    int wanted;
    longint choice;
    bit [31:0] drop_count;
    bit [31:0] value;
    string side;
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    setup_setting(setting);
    expect_register(DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT is 0 after a core reset");
    start_core(100000);
    wait_intervals(2, 2 * 1536 + 3000, "stall budget, m_axis_tready high");

    wanted = above ? 1 : 4;
    stalled = next_interval;
    stall_lengths = {};
    stall_offset = above ? 70 : -30;
    stall_profiles = wanted;
    drops_allowed = above;
    ready_mode = 5;
    while (!first_seen) @(negedge clk);
    expect_register(STICKY, DROPPED | OVERRUN, 32'h0, "no drop before the stalled profile's buffer is chosen again");
    expect_register(DROP_COUNT, 32'hFFFF, 32'h0, "no drop before the stalled profile's buffer is chosen again");

    // STATUS read through the stalls, and the drop seen in the registers within 20 ring_clk cycles of the choice
    while (samples.size() < (stalled + 2) * 256) reg_read(STATUS, value);
    choice = sample_edge[(stalled + 2) * 256 - 1] + CHOICE_AFTER_LAST;
    while (cycle < choice + 40) reg_read(STATUS, value);
    if (above) begin
      repeat (20) @(negedge ring_clk);
      reg_read(DROP_COUNT, drop_count);
      if (drop_count[15:0] != 16'd1)
        fail($sformatf("DROP_COUNT reads %0d after interval %0d's profile was held %0d cycles from its first beat, %0d past its budget, expected 1 (%s)",
                       drop_count[15:0], stalled, stall_lengths[0], stall_offset, STALL_RULE));
      expect_register(STICKY, DROPPED | OVERRUN, DROPPED, {"a dropped interval sets DROPPED (", STALL_RULE, ")"});
      reg_write(STICKY, DROPPED);
      expect_register(STICKY, DROPPED, 32'h0, "DROPPED clears when written with 1");
      expect_register(DROP_COUNT, 32'hFFFF, 32'h1, "DROP_COUNT is not cleared with STICKY");
    end

    wait_intervals(stalled + 6, 6 * 1536 + 3000, "stall budget, after the stalls");
    samples_wanted = (samples.size() / 256 + 1) * 256;
    wait_intervals(samples_wanted / 256, 2 * 1536 + 3000, "stall budget, the last interval");
    if (stall_lengths.size() != wanted)
      fail($sformatf("%0d of %0d profiles were held", stall_lengths.size(), wanted));
    side = above ? "past" : "within";
    foreach (stall_lengths[index])
      $display("note: the profile of interval %0d was held %0d cycles from its first beat, %0d cycles %s its budget",
               stalled + index, stall_lengths[index], above ? stall_offset : -stall_offset, side);

    if (above) begin
      if (dropped.size() != 1 || dropped[0] != stalled + 2)
        fail($sformatf("interval %0d's profile was held past its budget, and %0d intervals had no profile (the first %0d), expected interval %0d alone (%s)",
                       stalled, dropped.size(), dropped.size() > 0 ? dropped[0] : -1, stalled + 2, STALL_RULE));
      expect_register(DROP_COUNT, 32'hFFFF, 32'h1, {"one interval dropped since the core reset (", STALL_RULE, ")"});
    end else begin
      expect_register(DROP_COUNT, 32'hFFFF, 32'h0, {"stalls within the budget drop no interval (", STALL_RULE, ")"});
    end
    expect_register(STICKY, DROPPED | OVERRUN, 32'h0, "no drop or overrun after the stalls");
    ready_mode = 0;
  endtask


  task automatic check_reset_values(input bit running);
    wait_status(~(ACTIVE_BUFFER | PROFILE_BUSY), running ? RUNNING : 32'h0, 30, "Register reset values, with the core status copied in");
    check_id("after a ring reset");
    expect_register(STICKY, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(BIST_FAIL_MAP, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(CODE_LENGTH, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(REPETITIONS, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(SIGN0_LO, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(SIGN0_HI, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(SIGN1_LO, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(SIGN1_HI, 32'hFFFF_FFFF, 32'h0, "Register reset values");
  endtask

  task automatic expect_frame(input bit [7:0] sent[$], input bit [7:0] want[$], input string what);
    bit [7:0] reply[$];
    int gaps;
    ring_frame(sent, reply, gaps);
    if (gaps != 0 || reply.size() != want.size())
      fail($sformatf("ring: %s came back as %0d bytes with %0d gaps, expected %0d bytes (Frames)", what, reply.size(), gaps, want.size()));
    foreach (want[index]) begin
      if (reply[index] != want[index])
        fail($sformatf("ring: %s left with byte %0d = 0x%02h, expected 0x%02h (Frames)", what, index, reply[index], want[index]));
    end
  endtask

  task automatic run_ring();
    int rw_address[7] = '{CODE_LENGTH, REPETITIONS, OFFSET, SIGN0_LO, SIGN0_HI, SIGN1_LO, SIGN1_HI};
    bit [31:0] rw_mask[7] = '{32'h3F, 32'h3F, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    bit [31:0] rw_value[7];
    int unmapped[8] = '{'h0018, 'h001C, 'h002C, 'h0040, 'h00FC, 'h0300, 'h1000, 'hFFFC};
    int unaligned[4] = '{'h0001, 'h0022, 'h0029, 'h0106};
    int read_only[4] = '{ID, STATUS, DROP_COUNT, BIST_FAIL_MAP};
    int write_only[4] = '{COMMAND, CODE_BASE, CODE_BASE + 4, CODE_BASE + 8 * 63 + 4};
    bit [31:0] bad_commands[7] = '{32'h0, 32'h3, 32'h5, 32'h6, 32'h7, 32'h8, 32'hE};
    bit [7:0] frame[$];
    bit [7:0] want[$];
    bit [31:0] status_before;
    bit gap_judged;
    Setting first;
    Setting second;

    // reset values, except the core's ACTIVE_BUFFER and a core reset seen at power-up
    check_id("ID with REVISION 0x06");
    expect_register(STATUS, ~ACTIVE_BUFFER, 32'h0, "Register reset values");
    expect_register(STICKY, ~CORE_RESET_SEEN, 32'h0, "Register reset values");
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    expect_register(BIST_FAIL_MAP, 32'hFFFF_FFFF, 32'h0, "Register reset values");
    foreach (rw_address[r]) expect_register(rw_address[r], 32'hFFFF_FFFF, 32'h0, "Register reset values");
    clear_sticky();
    expect_register(STICKY, 32'hFFFF_FFFF, 32'h0, "STICKY clears by writing ones");

    // read and write, unused bits read as 0
    foreach (rw_address[r]) begin
      reg_write(rw_address[r], 32'hFFFF_FFFF);
      expect_register(rw_address[r], 32'hFFFF_FFFF, rw_mask[r], "unused bits read as 0");
    end
    foreach (rw_address[r]) begin
      rw_value[r] = random32() & rw_mask[r];
      reg_write(rw_address[r], rw_value[r] | ~rw_mask[r]);
    end
    foreach (rw_address[r]) expect_register(rw_address[r], 32'hFFFF_FFFF, rw_value[r], "read back");

    // refusals have no effect
    foreach (unmapped[a]) reg_refused(a % 2, unmapped[a], 32'hFFFF_FFFF);
    expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "REFUSED is set when an access is refused");
    reg_write(STICKY, 32'h0);
    expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "STICKY bits clear only when written with 1");
    reg_write(STICKY, REFUSED);
    expect_register(STICKY, 32'hFFFF_FFFF, 32'h0, "STICKY bits clear when written with 1");
    foreach (unaligned[a]) reg_refused(a % 2, unaligned[a], 32'h0000_0005);
    reg_refused(2, CODE_LENGTH, 32'h0000_0007);
    reg_refused(3, OFFSET, 32'h0000_0123);
    foreach (read_only[a]) reg_refused(1, read_only[a], 32'hFFFF_FFFF);
    foreach (write_only[a]) reg_refused(0, write_only[a], 32'h0);
    foreach (bad_commands[c]) reg_refused(1, COMMAND, bad_commands[c]);
    reg_refused(1, COMMAND, START);
    expect_register(STATUS, RUNNING | CODE_VALID, 32'h0, "a START without CODE_VALID is refused");
    foreach (rw_address[r]) expect_register(rw_address[r], 32'hFFFF_FFFF, rw_value[r], "a refused access has no effect");
    reg_write(CODE_LENGTH, 0);
    reg_write(REPETITIONS, 0);
    reg_refused(1, COMMAND, COMMIT | SWAP);
    expect_register(STATUS, COMMIT_PENDING, 0, "a refused commit sets no COMMIT_PENDING");
    expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "REFUSED is set when an access is refused");
    clear_sticky();

    // hop counts and served frames
    reg_write(OFFSET, 32'h0000_0111);
    build_frame(frame, 1'b0, 1, 1, OFFSET, 32'h0000_0123, 8'h5A);
    want = frame;
    want[0] = 8'h00;
    expect_frame(frame, want, "a write with hop count 1");
    build_frame(frame, 1'b0, 2, 0, ID, 32'hA5A5_0F0F, 8'hC3);
    want = frame;
    want[0] = 8'h01;
    expect_frame(frame, want, "a read with hop count 2");
    build_frame(frame, 1'b0, 127, 1, OFFSET, 32'h0000_0124, 8'h00);
    want = frame;
    want[0] = 8'h7E;
    expect_frame(frame, want, "a write with hop count 127");
    build_frame(frame, 1'b1, 0, 1, OFFSET, 32'h0000_0125, 8'h00);
    want = frame;
    expect_frame(frame, want, "a served write with hop count 0");
    build_frame(frame, 1'b1, 5, 0, ID, 32'h0, 8'h01);
    want = frame;
    expect_frame(frame, want, "a served read with hop count 5");
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'h111, "frames for other nodes and served frames are not taken");

    // the hop-1 write as the next node sees it
    build_frame(frame, 1'b0, 0, 1, OFFSET, 32'h0000_0123, 8'h5A);
    want = frame;
    want[0] = 8'h80;
    want[8] = 8'h00;
    expect_frame(frame, want, "a write with hop count 0");
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'h123, "a frame with hop count 0 is taken");

    // longer and shorter frames
    build_frame(frame, 1'b0, 0, 0, ID, 32'h0, 8'h00);
    frame.push_back(8'hDE);
    frame.push_back(8'hAD);
    frame.push_back(8'h42);
    want = frame;
    want[0] = 8'h80;
    want[4] = 8'h51;
    want[5] = 8'h43;
    want[6] = REVISION;
    want[7] = 8'(lanes);
    expect_frame(frame, want, "a read of ID with three bytes after byte 8");
    build_frame(frame, 1'b0, 0, 1, OFFSET, 32'h0000_0456, 8'h00);
    frame = frame[0:6];
    want = frame;
    want[0] = 8'h80;
    expect_frame(frame, want, "a write that ends before byte 7");
    build_frame(frame, 1'b0, 2, 1, OFFSET, 32'h0000_0457, 8'h00);
    frame = frame[0:5];
    want = frame;
    want[0] = 8'h01;
    expect_frame(frame, want, "a short frame with hop count 2");
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'h123, "a frame that ends before byte 7 performs nothing");
    expect_register(STICKY, 32'hFFFF_FFFF, 32'h0, "no access was refused");

    // loading and commit
    first = random_setting(256, 4);
    reg_read(STATUS, status_before);
    load_code(first);
    write_config(first);
    commit(1'b1);
    wait_taken(40);
    wait_status(CODE_VALID | ACTIVE_BUFFER, CODE_VALID | ((status_before & ACTIVE_BUFFER) ^ ACTIVE_BUFFER), 30,
                "a commit with SWAP sets CODE_VALID and swaps the code buffers");
    start_core(3 * 1024);
    reg_refused(1, COMMAND, START);
    wait_samples(100);

    // the commit follows the last code word in the next frame, and everything waits while it is pending
    second = random_setting(256, 4);
    reg_read(STATUS, status_before);
    write_config(second);
    load_code(second);
    commit(1'b1);
    committed_index = history.size() - 1;
    expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING | CODE_VALID,
                    "COMMIT_PENDING is set until the next interval takes the commit");
    foreach (rw_address[r]) reg_refused(1, rw_address[r], 32'h0000_0015);
    reg_refused(1, CODE_BASE, 32'h1234_5678);
    reg_refused(1, CODE_BASE + 4, 32'h1234_5678);
    reg_refused(1, COMMAND, COMMIT);
    reg_refused(1, COMMAND, COMMIT | SWAP);
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'(second.offset), "a refused write has no effect");
    expect_register(SIGN1_HI, 32'hFFFF_FFFF, second.sign1[63:32], "a refused write has no effect");
    expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "REFUSED is set when an access is refused");
    expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, "the commit is still pending");
    wait_taken(1500);
    wait_status(ACTIVE_BUFFER, (status_before & ACTIVE_BUFFER) ^ ACTIVE_BUFFER, 30, "a taken commit with SWAP swaps the code buffers");

    // STATUS read back to back until one read is judged with a profile owed and nothing on the stream
    // in its window, between an interval's last sample and the drain
    gap_judged = 1'b0;
    while (!gap_judged && next_interval < 3) begin
      reg_read(STATUS, status_before);
      if (busy_judgement == 1 && stream_seen < busy_window_start) gap_judged = 1'b1;
    end
    if (!gap_judged)
      fail($sformatf("ring: no STATUS read was judged 20 ring_clk cycles after an interval's last sample and before its profile, so PROFILE_BUSY was never judged set there (%s)", BUSY_RULE));
    wait_intervals(3, 3 * 6144 + 3000, "ring");
    if (session_floor != committed_index)
      fail("the interval after the commit did not use the committed setting");
  endtask

  task automatic run_core_reset();
    Setting setting;
    Setting next;
    bit error;
    bit [31:0] value;
    int interval;
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(100000);

    // mid-interval, with a segment other than the last one in the replay
    interval = (samples.size() + interval_samples - 72) / interval_samples;
    wait_samples(interval * interval_samples + 72 + random_below(interval_samples - 136));
    assert_core_reset();
    wait_status(RUNNING | CORE_IN_RESET | COMMIT_PENDING | CODE_VALID | CODE_BUSY, CORE_IN_RESET, 30,
                "Resets: rst_n low alone, in the middle of an interval");
    repeat (10) @(negedge ring_clk);
    release_core_reset();
    wait_status(CORE_IN_RESET | CODE_BUSY, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    reg_refused(1, COMMAND, START);
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(100000);
    wait_intervals(2, 2 * 3072 + 3000, "Resets: a start after a core reset in the middle of an interval and a SWAP commit");

    // mid-traffic, while a profile drains
    wait_intervals(1, 6000, "core reset, first interval");
    while (got.size() < 150) @(negedge clk);
    assert_core_reset();
    wait_status(RUNNING | CORE_IN_RESET | COMMIT_PENDING | CODE_VALID | CODE_BUSY, CORE_IN_RESET, 30,
                "Resets: rst_n low alone");
    expect_register(STICKY, CORE_RESET_SEEN, CORE_RESET_SEEN, "Resets: CORE_RESET_SEEN");
    expect_register(DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT counts since the last core reset");
    reg_refused(1, COMMAND, START);
    reg_refused(1, COMMAND, COMMIT | SWAP);
    next = random_setting(256, 2);
    reg_write(CODE_BASE, next.code[0][31:0]);
    reg_refused(1, CODE_BASE + 4, next.code[0][63:32]);
    reg_write(OFFSET, 32'(next.offset));

    // release, with a code word on the first ring edge after it and a sample on the first clk edge
    fork
      reg_try(CODE_BASE + 4, next.code[0][63:32], error);
      begin
        repeat (8) @(negedge ring_clk);
        #8.0;
        force_sample = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("note: CODE_HI on the first ring edge after the core reset was %0s", error ? "refused" : "accepted");
    reg_read(STATUS, value);
    if (value & (RUNNING | CODE_VALID | COMMIT_PENDING))
      fail($sformatf("STATUS reads 0x%03h in the first frame after the core reset, with RUNNING, CODE_VALID or COMMIT_PENDING set", value));
    wait_status(CORE_IN_RESET | CODE_BUSY, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    reg_refused(1, COMMAND, START);
    expect_register(STICKY, CORE_RESET_SEEN, CORE_RESET_SEEN, "CORE_RESET_SEEN stays until cleared");
    clear_sticky();
    if (!error) loadable_code[0] = next.code[0];
    write_config(next);
    commit(1'b0);
    wait_taken(60);
    reg_refused(1, COMMAND, START);
    load_words(next, error ? 0 : 1, 3);
    commit(1'b1);
    wait_taken(60);
    start_core(100000);
    wait_intervals(2, 2 * 3072 + 3000, "core reset, after restart");

    // in the middle of a code write
    setting = random_setting(256, 2);
    load_words(setting, 0, 0);
    reg_write(CODE_BASE + 8, setting.code[1][31:0]);
    fork
      reg_try(CODE_BASE + 12, setting.code[1][63:32], error);
      begin
        repeat (8) @(negedge ring_clk);
        #(21.0 + random_below(10));
        rst_n = 1'b0;
        core_cut = 1'b1;
        feeding = 1'b0;
        junk = 1'b1;
      end
    join
    wait_status(RUNNING | CORE_IN_RESET | COMMIT_PENDING | CODE_VALID | CODE_BUSY, CORE_IN_RESET, 30,
                "Resets: rst_n low alone, a code word in flight is lost");
    repeat (20) @(negedge ring_clk);
    release_core_reset();
    wait_status(CORE_IN_RESET | CODE_BUSY, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    reg_refused(1, COMMAND, START);
    setup_setting(setting);
    start_core(100000);
    wait_intervals(2, 2 * 3072 + 3000, "core reset in a code write, after restart");

    // in the middle of a commit
    next = random_setting(256, 2);
    load_code(next);
    write_config(next);
    fork
      reg_try(COMMAND, COMMIT | SWAP, error);
      begin
        repeat (8) @(negedge ring_clk);
        #(21.0 + random_below(6));
        rst_n = 1'b0;
        core_cut = 1'b1;
        feeding = 1'b0;
        junk = 1'b1;
      end
    join
    wait_status(RUNNING | CORE_IN_RESET | COMMIT_PENDING | CODE_VALID | CODE_BUSY, CORE_IN_RESET, 30,
                "Resets: rst_n low alone clears COMMIT_PENDING and CODE_VALID");
    repeat (10) @(negedge ring_clk);
    release_core_reset();
    wait_status(CORE_IN_RESET, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    reg_refused(1, COMMAND, START);
    setup_setting(next);
    start_core(2 * 512);
    wait_intervals(2, 2 * 3072 + 3000, "core reset in a commit, after restart");
    expect_register(STICKY, CORE_RESET_SEEN | OVERRUN | DROPPED, CORE_RESET_SEEN, "CORE_RESET_SEEN after the core resets");
  endtask

  task automatic run_ring_reset();
    Setting setting;
    Setting second;
    Setting third;
    bit [7:0] frame[$];
    bit [7:0] reply[$];
    int gaps;
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(100000);
    wait_samples(700);

    // mid-traffic, released in a frame whose tail reads as a write of OFFSET
    @(negedge ring_clk);
    #(3.0 + random_below(10));
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    frame = {8'h00, 8'h01, 8'h00, 8'h28, 8'h00, 8'h01, 8'h00, 8'h28, 8'h00, 8'h00, 8'h0A, 8'hBC, 8'h00};
    fork
      ring_frame(frame, reply, gaps);
      begin
        repeat (5) @(negedge ring_clk);
        #10.0;
        ring_rst_n = 1'b1;
      end
    join
    if (reply.size() != 0)
      fail($sformatf("ring: %0d bytes of a frame cut by the ring reset were forwarded (Resets)", reply.size()));
    check_reset_values(1'b1);

    wait_status(RUNNING | CODE_VALID | COMMIT_PENDING, RUNNING, 30, "the core keeps running over a ring reset");
    wait_intervals(2, 2 * 3072 + 3000, "ring reset, profiles after it");

    // in the middle of the third code write, so that a request toggle is set
    second = random_setting(256, 2);
    load_words(second, 0, 1);
    reg_write(CODE_BASE + 16, second.code[2][31:0]);
    fork
      send_raw(1, CODE_BASE + 20, second.code[2][63:32]);
      begin
        repeat (8) @(negedge ring_clk);
        #(21.0 + random_below(10));
        ring_rst_n = 1'b0;
      end
    join
    repeat (4) @(negedge ring_clk);
    release_ring_reset();
    check_reset_values(1'b1);
    // words 0 and 1 stay as written before the reset
    load_words(second, 2, 3);
    write_config(second);
    commit(1'b1);
    committed_index = history.size() - 1;
    wait_taken(1200);
    wait_intervals(next_interval + 2, 3 * 3072 + 3000, "ring reset in a code write");
    if (session_floor != committed_index)
      fail("the commit after the ring reset was not used");

    // in the middle of a commit, either setting may follow but never a mix
    third = random_setting(256, 2);
    load_code(third);
    write_config(third);
    fork
      send_raw(1, COMMAND, COMMIT | SWAP);
      begin
        repeat (8) @(negedge ring_clk);
        #(21.0 + random_below(6));
        ring_rst_n = 1'b0;
      end
    join
    history.push_back(committed(1'b1));
    history[history.size() - 1].uncertain = 1'b1;
    committed_index = history.size() - 1;
    active_code = history[history.size() - 1];
    repeat (4) @(negedge ring_clk);
    release_ring_reset();
    wait_status(RUNNING | CODE_VALID | COMMIT_PENDING, RUNNING, 30, "a ring reset clears CODE_VALID and COMMIT_PENDING");
    wait_intervals(next_interval + 2, 3 * 3072 + 3000, "ring reset in a commit");
    $display("note: the commit cut by the ring reset was %0s", session_floor == committed_index ? "taken" : "lost");

    // a stopped core needs a new code and commit
    while (samples.size() % 512 < 100 || samples.size() % 512 > 400) @(negedge clk);
    reg_write(COMMAND, STOP);
    samples_wanted = (samples.size() / 512 + 1) * 512 + 40;
    wait_samples(samples_wanted);
    wait_status(RUNNING, 32'h0, 30, "STOP clears RUNNING after the interval in progress");
    wait_intervals(samples_wanted / 512, 3000, "ring reset, stop");
    reg_refused(1, COMMAND, START);
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(512);
    wait_intervals(1, 3072 + 3000, "ring reset, restart");

    // a frame in the first cycle after the node's reset ends and its idle cycle, with the core running
    samples_wanted = 100000;
    feeding = 1'b1;
    @(negedge ring_clk);
    #(2.0 + random_below(15));
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    reg_write(OFFSET, 32'h0000_05A5);
    expect_register(OFFSET, 32'hFFFF_FFFF, 32'h5A5, "an access right after a ring reset is handled normally");
    samples_wanted = (samples.size() / 512 + 1) * 512;
    wait_intervals(samples_wanted / 512, 3072 + 3000, "ring reset, profiles after the last reset");
  endtask

  // memory BIST as seen over the ring
  realtime bist_rise = 0.0;
  realtime bist_fall = 0.0;
  bit bist_shown = 1'b0;
  bit bist_cut_short = 1'b0;

  always @(negedge clk) begin
    if (bist_cut_short && (mbist_done || mbist_fail))
      fail($sformatf("mbist_done %b mbist_fail %b for a test that mbist_en ended early (Memory BIST)", mbist_done, mbist_fail));
  end

  task automatic raise_bist();
    mbist_en = 1'b1;
    bist_rise = $realtime;
    bist_fall = 0.0;
    bist_shown = 1'b0;
  endtask

  task automatic drop_bist();
    mbist_en = 1'b0;
    bist_fall = $realtime;
  endtask

  // once read as 1, BIST_ACTIVE must stay set until mbist_en falls
  task automatic read_bist_status(output bit [31:0] value);
    bit shown_before;
    bit requested;
    shown_before = bist_shown;
    reg_read(STATUS, value);
    requested = mbist_en || bist_fall > byte4_time;
    if (value & BIST_ACTIVE) begin
      bist_shown = 1'b1;
    end else if (requested && (shown_before || byte4_time > bist_rise + 20.0 * RING_PERIOD)) begin
      fail($sformatf("STATUS reads 0x%03h, BIST_ACTIVE clear %0d ring_clk cycles after mbist_en rose, with mbist_en still high (Memory BIST)",
                     value, int'((byte4_time - bist_rise) / RING_PERIOD)));
    end
  endtask

  // A START written more than 20 ring_clk cycles after the request must find BIST_ACTIVE or a
  // cleared CODE_VALID. An earlier one may also be accepted, but the core must drop it.
  task automatic start_after_bist(input string what, input bit must_refuse, output bit accepted);
    bit error;
    int delay;
    string outcome;
    reg_try(COMMAND, START, error);
    accepted = !error;
    delay = int'((byte7_time - bist_fall) / period_ns);
    outcome = error ? "refused" : "accepted";
    $display("note: %s, a START written %0d clk cycles after mbist_en fell was %s", what, delay, outcome);
    if (accepted && (must_refuse || byte7_time > bist_rise + 20.0 * RING_PERIOD + 3.0 * period_ns))
      fail($sformatf("%s, a START written %0d clk cycles after mbist_en fell was accepted, with CODE_VALID to be cleared by the test (Memory BIST)",
                     what, delay));
  endtask

  // A START frame posted just after a falling ring_clk edge starts on the next one, and byte 7 is taken
  // on the rising edge 7.5 cycles later. The fall of mbist_en is placed gap clk cycles before that
  // edge, after a request of width cycles when width is above 0.
  task automatic start_at_fall(input string what, input int width, input int gap, input bit must_refuse, output bit accepted);
    realtime byte7_edge;
    byte7_edge = 8.5 * RING_PERIOD - 1.0;
    @(negedge ring_clk);
    #1.0;
    fork
      start_after_bist(what, must_refuse, accepted);
      begin
        if (width > 0) begin
          #(byte7_edge - (gap + width) * period_ns);
          raise_bist();
          #(width * period_ns);
        end else begin
          #(byte7_edge - gap * period_ns);
        end
        drop_bist();
      end
    join
  endtask

  // BIST_ACTIVE reads 0 within 30 ring_clk cycles after mbist_en falls, with CODE_VALID still clear
  task automatic wait_bist_clear(input string rule);
    int left;
    left = 30 - int'(($realtime - bist_fall) / RING_PERIOD);
    wait_status(BIST_ACTIVE | BIST_DONE | BIST_FAIL | CODE_VALID | RUNNING, 32'h0, left, rule);
  endtask

  // A START that follows a short request must not run, whether the frame refused it or the core
  // dropped it (Memory BIST). From the last START, samples flow every sixth cycle as for a running
  // core. STATUS is read back to back until 30 ring_clk cycles after that START, and must never show
  // RUNNING, must show CODE_VALID clear from 20 ring_clk cycles after mbist_en rose, and BIST_ACTIVE,
  // BIST_DONE and BIST_FAIL clear from 30 ring_clk cycles after it fell. No beat may leave on the
  // stream until 1,500 clk cycles after the START, time for a whole interval and its profile at the
  // L*M of 64 of a cleared configuration. STICKY must then show no OVERRUN or DROPPED, and REFUSED
  // only if a START was refused, and DROP_COUNT must be unchanged. The failures of a START that ran
  // name DROP_RULE.
  localparam string DROP_RULE = "Memory BIST: a START after a request must not run";

  task automatic judge_start_dropped(input string what, input realtime first, input realtime last, input bit any_refused,
                                     input bit [31:0] drops_before);
    bit [31:0] value;
    longint watch_end;
    string start;
    start = first > 0.0 ? $sformatf("a START accepted %0d clk cycles after mbist_en fell", int'((first - bist_fall) / period_ns))
                        : "the refused STARTs";
    junk = 1'b1;
    beat_forbidden = $sformatf("%s, a beat left on the stream after %s (%s)", what, start, DROP_RULE);
    watch_end = cycle + 1500;
    do begin
      read_bist_status(value);
      if (value & RUNNING)
        fail($sformatf("%s, STATUS reads 0x%03h %0d ring_clk cycles after %s, RUNNING must stay 0 (%s)",
                       what, value, int'((byte4_time - (first > 0.0 ? first : last)) / RING_PERIOD), start, DROP_RULE));
      if ((value & CODE_VALID) && byte4_time > bist_rise + 20.0 * RING_PERIOD)
        fail($sformatf("%s, STATUS reads 0x%03h %0d ring_clk cycles after mbist_en rose, CODE_VALID must be clear once the request is shown (Memory BIST)",
                       what, value, int'((byte4_time - bist_rise) / RING_PERIOD)));
      if ((value & (BIST_ACTIVE | BIST_DONE | BIST_FAIL)) && byte4_time > bist_fall + 30.0 * RING_PERIOD)
        fail($sformatf("%s, STATUS reads 0x%03h %0d ring_clk cycles after mbist_en fell, BIST_ACTIVE, BIST_DONE and BIST_FAIL must be clear (Memory BIST)",
                       what, value, int'((byte4_time - bist_fall) / RING_PERIOD)));
    end while (byte4_time < last + 30.0 * RING_PERIOD);
    while (cycle < watch_end) @(negedge clk);
    junk = 1'b0;
    beat_forbidden = "";
    expect_register(STICKY, 32'hF, any_refused ? REFUSED : 32'h0,
                    $sformatf("%s, STICKY after %s: REFUSED only for a refused START, no OVERRUN or DROPPED (%s)", what, start, DROP_RULE));
    expect_register(DROP_COUNT, 32'hFFFF, drops_before, $sformatf("%s, DROP_COUNT after %s (%s)", what, start, DROP_RULE));
  endtask

  task automatic load_and_commit(output Setting setting);
    setting = random_setting(256, 1);
    load_code(setting);
    write_config(setting);
    commit(1'b1);
    wait_taken(60);
    expect_register(STATUS, RUNNING | CODE_VALID | BIST_ACTIVE, CODE_VALID, "a committed code with SWAP sets CODE_VALID");
  endtask

  task automatic run_bist();
    Setting setting;
    longint limit;
    longint fall_cycle;
    bit [31:0] value;
    bit accepted;
    int width;
    int short_gaps[8] = '{1, 2, 3, 4, 6, 9, 13, 18};
    int late_accepted;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail is not 0 before any test (Memory BIST)");
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(100000);
    load_code(random_setting(256, 2));
    wait_intervals(1, 6000, "bist, first interval");
    while (got.size() < 200) @(negedge clk);

    // whole test during traffic
    @(posedge clk);
    #(1.0 + random_below(4));
    raise_bist();
    bist_cut = 1'b1;
    feeding = 1'b0;
    junk = 1'b1;
    repeat (12) @(negedge clk);
    if (bist_cut) fail("m_axis_tvalid is still high 12 cycles after mbist_en rose (Memory BIST)");
    wait_status(RUNNING | BIST_ACTIVE | CODE_VALID, BIST_ACTIVE, 30, "Memory BIST: the core is held idle and CODE_VALID clears");
    bist_shown = 1'b1;
    reg_refused(1, COMMAND, START);
    reg_refused(1, COMMAND, COMMIT | SWAP);
    reg_refused(1, CODE_BASE + 4, 32'h0);
    reg_refused(1, COMMAND, STOP);
    read_bist_status(value);
    limit = cycle + 400000;
    while (!mbist_done) begin
      @(negedge clk);
      if (m_axis_tvalid) fail("m_axis_tvalid rose during memory BIST");
      if (cycle > limit) fail("mbist_done did not rise within 400000 cycles");
    end
    $display("note: memory BIST took %0d cycles", 400000 - (limit - cycle));
    repeat (20) begin
      @(negedge clk);
      if (!mbist_done || mbist_fail) fail($sformatf("mbist_done %b mbist_fail %b with good memories (Memory BIST)", mbist_done, mbist_fail));
    end
    wait_status(BIST_ACTIVE | BIST_DONE | BIST_FAIL | CODE_VALID | RUNNING, BIST_ACTIVE | BIST_DONE, 30, "Memory BIST status");
    expect_register(BIST_FAIL_MAP, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL_MAP with good memories");
    read_bist_status(value);

    // a START in the first frame after mbist_en falls
    @(negedge clk);
    #(random_below(4));
    drop_bist();
    junk = 1'b0;
    fork
      begin
        repeat (12) @(negedge clk);
        if (mbist_done) fail("mbist_done is still high 12 cycles after mbist_en fell (Memory BIST)");
      end
      start_after_bist("after the whole test", 1'b1, accepted);
    join
    wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls after the test");
    expect_register(BIST_FAIL_MAP, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL_MAP keeps the last result");
    start_after_bist("after the whole test, with BIST_ACTIVE clear", 1'b1, accepted);

    // both code buffers were loaded before the test and must now read as cleared, so commits with
    // SWAP and no code words correlate with a code of zeros
    for (int w = 0; w < word_count; w++) loadable_code[w] = 64'h0;
    setting = random_setting(256, 2);
    write_config(setting);
    commit(1'b1);
    wait_taken(60);
    start_core(4 * 512);
    wait_samples(100);
    commit(1'b1);
    wait_taken(4000);
    setting = random_setting(256, 2);
    load_code(setting);
    commit(1'b1);
    wait_taken(4000);
    wait_intervals(4, 4 * 3072 + 3000, "bist, after restart");
    if (history[session_floor].code[0] != setting.code[0]) fail("the last interval after the test did not use the loaded code");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
    no_more_profiles = 1'b1;

    // mbist_en falls during the march, on a running core
    bist_cut_short = 1'b1;
    @(posedge clk);
    #(1.0 + random_below(4));
    raise_bist();
    junk = 1'b1;
    fall_cycle = cycle + 300 + random_below(200);
    while (cycle + 60 < fall_cycle) read_bist_status(value);
    while (cycle < fall_cycle) @(negedge clk);
    junk = 1'b0;
    start_at_fall("after a test cut short", 0, 1 + random_below(3), 1'b1, accepted);
    repeat (2) start_after_bist("after a test cut short", 1'b1, accepted);
    wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls during the test");
    start_after_bist("after a test cut short, with BIST_ACTIVE clear", 1'b1, accepted);

    // Short requests on an idle core with a committed code. After the first two, three START frames
    // follow back to back, the first starting after the fall. After each of the other eight a single
    // START takes effect gap clk cycles after the fall, with the gaps of short_gaps in an order of the
    // seed's, so that every seed has STARTs that reach the core both while it may still be held (one to
    // three cycles) and after it is released, a few cycles after the fall, but before any status copy
    // can show the request. Each is judged by judge_start_dropped.
    foreach (short_gaps[g]) begin
      int other;
      int keep;
      other = random_below(g + 1);
      keep = short_gaps[g];
      short_gaps[g] = short_gaps[other];
      short_gaps[other] = keep;
    end
    late_accepted = 0;
    for (int pulse = 0; pulse < 10; pulse++) begin
      string what;
      realtime first;
      bit any_refused;
      bit [31:0] drops_before;
      int gap;
      load_and_commit(setting);
      clear_sticky();
      reg_read(DROP_COUNT, drops_before);
      repeat (random_below(48)) @(negedge clk);
      width = 2 + random_below(3);
      first = 0.0;
      any_refused = 1'b0;
      if (pulse < 2) begin
        what = $sformatf("after a request of %0d clk cycles", width);
        @(posedge clk);
        #(1.0 + random_below(4));
        raise_bist();
        repeat (width) @(posedge clk);
        #(1.0 + random_below(4));
        drop_bist();
        repeat (3) begin
          start_after_bist(what, 1'b0, accepted);
          if (accepted && first == 0.0) first = byte7_time;
          if (!accepted) any_refused = 1'b1;
        end
      end else begin
        gap = short_gaps[pulse - 2];
        what = $sformatf("after a request of %0d clk cycles with a START %0d clk cycles after its fall", width, gap);
        start_at_fall(what, width, gap, 1'b0, accepted);
        if (accepted) first = byte7_time;
        if (!accepted) any_refused = 1'b1;
        if (accepted && gap >= 4) late_accepted = late_accepted + 1;
      end
      judge_start_dropped(what, first, byte7_time, any_refused, drops_before);
      wait_bist_clear("Memory BIST: every request is shown in a status copy, so CODE_VALID clears");
    end
    bist_cut_short = 1'b0;
    $display("note: %0d STARTs accepted 4 or more clk cycles after a short request fell", late_accepted);
    if (late_accepted < 2)
      fail($sformatf("only %0d of the STARTs 4 to 18 clk cycles after a short request were accepted, so the case did not exercise the core's drop of a START after its release (Memory BIST)",
                     late_accepted));

    // the core serves again once a code is committed: the START is taken, STATUS shows RUNNING and
    // CODE_VALID with no BIST bit, the interval's profile matches the reference and STICKY stays clear
    load_and_commit(setting);
    clear_sticky();
    start_core(256);
    wait_intervals(1, 1536 + 3000, "bist, after the short requests");
    expect_register(STATUS, RUNNING | CODE_VALID | BIST_ACTIVE | BIST_DONE | BIST_FAIL, RUNNING | CODE_VALID,
                    "a START after a commit with SWAP runs (Memory BIST)");
    expect_register(STICKY, 32'hF, 32'h0, "a START after a commit with SWAP is accepted, with no overrun or drop");
  endtask

  task automatic run_overrun();
    Setting setting;
    setting = random_setting(128, 4);
    setup_setting(setting);
    start_core(2 * 512 - 1);
    wait_samples(512);
    while (!first_seen) @(negedge clk);
    spacing = 2;
    wait_status(RUNNING, 32'h0, 80, "Overrun clears RUNNING");
    if (samples.size() >= 2 * 512 - 1) fail("samples two cycles apart caused no overrun within the interval");
    feeding = 1'b0;
    spacing = 6;
    junk = 1'b1;
    expect_register(STICKY, OVERRUN, OVERRUN, "Overrun sets OVERRUN");
    wait_intervals(1, 3000, "overrun, the draining profile completes");
    quiet(3000);
    expect_register(STICKY, OVERRUN, OVERRUN, "OVERRUN is sticky");
    expect_register(STATUS, RUNNING, 32'h0, "samples are ignored until the next START");
    reg_write(STICKY, OVERRUN);
    expect_register(STICKY, OVERRUN, 32'h0, "OVERRUN clears when written with 1");
    start_core(2 * 512);
    wait_intervals(2, 2 * 3072 + 3000, "overrun, after restart");
    expect_register(STICKY, OVERRUN, 32'h0, "no overrun at one sample every sixth cycle");
  endtask

  task automatic run_hadamard();
    Setting setting;
    int full;
    int bin;
    setting = random_setting(512, 4);
    setting.offset = 0;
    setting.sign0 = 64'h0;
    setting.sign1 = 64'hAAAA_AAAA_AAAA_AAAA;
    setup_setting(setting);
    echo_setting = setting;
    echo_delay = 256;
    echo_delay_late = 224;
    echo_switch = 2048;
    pattern = 1;
    keep_profiles = 1'b1;
    start_core(2 * 2048);
    wait_intervals(2, 2 * 12288 + 3000, "hadamard");
    full = echo_amplitude * 2048;
    for (int interval = 0; interval < 2; interval++) begin
      int index;
      bin = interval == 0 ? echo_delay : echo_delay_late;
      index = interval * 2 * bin_count;
      if (bin_i(kept[index + bin_count + bin]) < full * 3 / 4)
        fail($sformatf("interval %0d: the alternating channel keeps I %0d at bin %0d, below three quarters of %0d (Profile arithmetic)",
                       interval, bin_i(kept[index + bin_count + bin]), bin, full));
      if (bin_i(kept[index + bin]) > full / 8 || bin_i(kept[index + bin]) < -full / 8)
        fail($sformatf("interval %0d: the constant channel shows I %0d at bin %0d for an echo sent on the alternating channel",
                       interval, bin_i(kept[index + bin]), bin));
      $display("note: interval %0d bin %0d, alternating channel I %0d, constant channel I %0d, full scale %0d",
               interval, bin, bin_i(kept[index + bin_count + bin]), bin_i(kept[index + bin]), full);
    end
  endtask

  // A commit that is free when a START reaches the core, while the stopped interval's last segment
  // is still replayed, so that the first interval of the new start is chosen with it. No sample comes
  // until a ring reset has cleared the ring side's record of the commit. Without swap a second commit,
  // with the other channel 0 sign row, is then accepted. The documents do not say which of the two
  // the first interval takes, since its replay is more than 64 cycles away, but it must take one of
  // them whole. With kept the second must then be used by the next interval, which the RTL of release
  // 1.4 does not do: it clears COMMIT_PENDING and keeps the first.
  // With swap the first interval has chosen a SWAP commit, so it reads the buffer that code words
  // would go to. COMMIT_PENDING must stay set after the reset and every write be refused until its
  // replay starts, and only then is the next code loaded, as firmware does after a ring reset. The
  // RTL of release 1.5 clears COMMIT_PENDING at the reset.
  localparam string SWAP_WAIT_RULE = "Commit and code swap, Resets: an interval chosen with a SWAP commit keeps COMMIT_PENDING set until its replay starts";

  task automatic run_commit_at_start(input bit kept, input bit swap);
    Setting first;
    Setting second;
    Setting third;
    bit [31:0] value;
    bit lost;
    int length;
    int first_choice;
    int second_index;
    int third_index;
    int word;
    int taken_by;
    length = 64 << random_below(3);
    first = random_setting(length, 256 / length);
    setup_setting(first);
    start_core(3 * 256);
    if (swap) begin
      second = random_setting(length, 256 / length);
      load_code(second);
    end
    wait_samples(2 * 256 + 60 + random_below(60));
    if (!swap) second = random_setting(length, 256 / length);
    write_config(second);
    commit(swap);
    second_index = history.size() - 1;
    reg_write(COMMAND, STOP);
    wait_samples(3 * 256);
    wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
    reg_write(COMMAND, START);
    wait_intervals(3, 3000, "commit at start, the stopped interval");
    wait_status(RUNNING, RUNNING, 30, "Commands: START sets RUNNING");
    reg_read(STATUS, value);
    if (!(value & COMMIT_PENDING))
      fail($sformatf("STATUS reads 0x%03h after the START with no sample taken, so the commit was taken before the START and the case missed its window (Commit and code swap)",
                     value));
    begin_session(256);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    third = random_setting(length, 256 / length);
    third.sign0 = ~second.sign0;

    if (swap) begin
      // refused while interval 0 waits, and a word written now would change its profile
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING, SWAP_WAIT_RULE);
      word = random_below(length / 64);
      reg_refused(1, CODE_BASE + 8 * word, ~second.code[word][31:0]);
      reg_refused(1, CODE_BASE + 8 * word + 4, ~second.code[word][63:32]);
      reg_refused(1, OFFSET, 32'(1 + random_below(4095)));
      expect_register(OFFSET, 32'hFFFF_FFFF, 32'h0, "a refused write has no effect");
      expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "REFUSED is set when an access is refused");
      clear_sticky();
      repeat (20 + random_below(100)) @(negedge ring_clk);
      expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, SWAP_WAIT_RULE);

      // the firmware's sequence after a ring reset, with samples coming and no stop
      report_takes = 1'b1;
      samples_wanted = 1000000;
      feeding = 1'b1;
      wait_taken(400);
      if (samples.size() < 64 || history[second_index].clear_seen + 2.0 * period_ns < sample_time[63])
        fail($sformatf("COMMIT_PENDING read 0 at %0.1f ns with %0d samples of interval 0 sent, before the interval chosen with the SWAP commit started its replay (%s)",
                       history[second_index].clear_seen, samples.size(), SWAP_WAIT_RULE));
      load_code(third);
      write_config(third);
      commit(1'b1);
      third_index = history.size() - 1;
      wait_taken(2 * 320);
      taken_by = samples.size() / 256;
      samples_wanted = (taken_by + 1) * 256;
      wait_intervals(taken_by + 1, (taken_by + 1) * 1536 + 3000, "commit at start with SWAP, the code loaded after the ring reset");
      $display("note: COMMIT_PENDING read 0 %0d cycles after the 64th sample of interval 0; the code loaded after that was used from interval %0d",
               int'((history[second_index].clear_seen - sample_time[63]) / period_ns), taken_by);
      if (session_floor != third_index)
        fail($sformatf("interval %0d, whose replay cleared COMMIT_PENDING, did not use the code and commit accepted after the ring reset (Commit and code swap)",
                       taken_by));
    end else begin
      write_config(third);
      commit(1'b0);
      third_index = history.size() - 1;
      history[third_index].uncertain = 1'b1;
      repeat (20 + random_below(100)) @(negedge ring_clk);

      report_takes = 1'b1;
      samples_wanted = 2 * 256;
      feeding = 1'b1;
      wait_intervals(1, 1536 + 3000, "commit at start, interval 0");
      first_choice = session_floor;
      wait_intervals(2, 1536 + 3000, "commit at start");
      reg_read(STATUS, value);
      lost = session_floor != third_index;
      $display("note: interval 0 took the commit %s, and the commit accepted after the ring reset was %s, with COMMIT_PENDING %0d",
               first_choice == third_index ? "accepted after the ring reset" : "free at the START",
               lost ? "not used by interval 1" : "used by interval 1", value[2]);
      if (kept && lost)
        fail($sformatf("STATUS reads 0x%03h, and interval 1 did not use the commit accepted after the ring reset (Commit and code swap)", value));
    end
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  // A ring reset in each phase of a commit, on a core that runs at L*M 256 throughout:
  // (a) before the accept, in byte 5 of the COMMIT frame, and then between the configuration writes
  // and the COMMIT, which is refused because the registers are back at their reset values;
  // (b1) after the accept and before the choice of the next interval's context; (b2) between that
  // choice and the start of the interval's replay, held back by a pause in the samples, for a commit
  // without SWAP; (b3) the same for a commit with SWAP; (c) after COMMIT_PENDING has read 0. Every
  // commit but that of (b2) has SWAP. The commit of (a) and (b1) must never be used, because the
  // handshake is cleared before any choice. That of (b2) may be used whole by the interval that chose
  // it, and never later. That of (b3) must be used by it, and keeps COMMIT_PENDING set, with every
  // write refused, until its replay starts. That of (c) stays in use. After each reset a new commit is
  // accepted, which the next interval to choose must use. In (b2) it comes during the pause, while the
  // chosen interval still waits for its replay, and in (b3) once COMMIT_PENDING has read 0. A reset
  // that misses its window fails the run.
  localparam string PHASE_RULE = "Commit and code swap, Resets";
  // the core sees ring_rst_n through a two-stage synchronizer
  localparam int RESET_MARGIN = 8;

  // The reset falls a little after the edge at which the caller resumed, which may be the
  // ring_clk edge at which the monitor judges ring_out_valid against ring_rst_n.
  task automatic fall_ring_reset(output realtime fall);
    #2.0;
    ring_rst_n = 1'b0;
    fall = $realtime;
  endtask

  task automatic reset_in_commit(input int phase);
    Setting setting;
    Setting after;
    Setting previous;
    string name;
    bit [31:0] value;
    int length;
    int interval;
    int index;
    int after_index;
    int after_interval;
    int used_by;
    int word;
    realtime fall;
    realtime choice;
    realtime replay;
    realtime accepted;
    realtime cut_byte7;
    realtime refused_fall;
    name = phase == 0 ? "a, before the accept" : phase == 1 ? "b1, before the choice"
         : phase == 2 ? "b2, between the choice and the replay" : phase == 3 ? "b3, between the choice and the replay, with SWAP"
         : "c, after the take-up";
    // the commit of (b2) keeps the code in use, so its length must be one that the code holds whole
    length = 64 << random_below(3);
    if (phase == 2 && length > active_code.length) length = active_code.length;
    setting = random_setting(length, 256 / length);
    load_code(setting);
    write_config(setting);

    // written once the interval in progress has started its replay, so that the next one is the
    // first that can choose it
    interval = (samples.size() + interval_samples - 70) / interval_samples;
    wait_samples(interval * interval_samples + 70 + random_below(40));
    previous = active_code;

    if (phase == 0) begin
      fork
        send_raw(1, COMMAND, COMMIT | SWAP);
        begin
          repeat (6) @(negedge ring_clk);
          #(5.0 + random_below(10));
          ring_rst_n = 1'b0;
          fall = $realtime;
          repeat (3) @(negedge ring_clk);
        end
      join
      release_ring_reset();
      cut_byte7 = byte7_time;
      if (fall >= cut_byte7)
        fail($sformatf("phase %s: the ring reset fell %0.1f ns after the edge that took byte 7 of the COMMIT frame, so the case missed its window (%s)",
                       name, fall - cut_byte7, PHASE_RULE));
      history.push_back(committed(1'b1));
      index = history.size() - 1;
      history[index].accepted = fall;
      history[index].withdrawn = 1'b1;
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, 32'h0, "Resets: a ring reset clears COMMIT_PENDING and CODE_VALID");

      // the configuration written before a reset is lost with it, and L*M of the reset values is 64
      write_config(setting);
      fall_ring_reset(refused_fall);
      repeat (3) @(negedge ring_clk);
      release_ring_reset();
      reg_refused(1, COMMAND, COMMIT | SWAP);
      expect_register(STATUS, COMMIT_PENDING, 32'h0, "a refused commit sets no COMMIT_PENDING");
    end else begin
      commit(phase != 2);
      index = history.size() - 1;
      accepted = history[index].accepted;
      history[index].uncertain = phase != 4;
      expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, "Commit and code swap: COMMIT_PENDING until the core takes the commit");
      if (phase == 1) begin
        while ($realtime < accepted + (GUARD_BEFORE + 40 + random_below(300)) * period_ns) @(negedge clk);
      end else if (phase == 2 || phase == 3) begin
        samples_wanted = (interval + 1) * interval_samples;
        wait_samples(samples_wanted);
        while ($realtime < sample_time[samples_wanted - 1] + (CHOICE_AFTER_LAST + 30) * period_ns) @(negedge clk);
      end else begin
        wait_taken(2 * 320);
        repeat (random_below(40)) @(negedge ring_clk);
      end
      fall_ring_reset(fall);
      if (phase == 4 && !(history[index].clear_seen > 0.0 && history[index].clear_seen < fall))
        fail($sformatf("phase %s: no STATUS read showed COMMIT_PENDING 0 before the ring reset (%s)", name, PHASE_RULE));
      repeat (3) @(negedge ring_clk);
      release_ring_reset();
      if (phase == 1) begin
        history[index].withdrawn = 1'b1;
        active_code = previous;
      end
    end

    // the ring side reports no commit pending after the reset, unless an interval chosen with SWAP
    // waits, which refuses every write until its replay
    if (phase != 3) begin
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, 32'h0, "Resets: a ring reset clears COMMIT_PENDING and CODE_VALID");
    end else begin
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING, SWAP_WAIT_RULE);
      word = random_below(setting.length / 64);
      reg_refused(1, CODE_BASE + 8 * word, ~setting.code[word][31:0]);
      reg_refused(1, CODE_BASE + 8 * word + 4, ~setting.code[word][63:32]);
      reg_refused(1, SIGN0_LO, 32'(1 + random_below(1000)));
      expect_register(SIGN0_LO, 32'hFFFF_FFFF, 32'h0, "a refused write has no effect");
      expect_register(STICKY, 32'hFFFF_FFFF, REFUSED, "REFUSED is set when an access is refused");
      clear_sticky();
      repeat (20 + random_below(100)) @(negedge ring_clk);
      expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, SWAP_WAIT_RULE);
      samples_wanted = 1000000;
      feeding = 1'b1;
      wait_taken(400);
      if (samples.size() < (interval + 1) * interval_samples + 64
          || history[index].clear_seen + 2.0 * period_ns < sample_time[(interval + 1) * interval_samples + 63])
        fail($sformatf("phase %s: COMMIT_PENDING read 0 at %0.1f ns, before interval %0d, chosen with the SWAP commit, started its replay (%s)",
                       name, history[index].clear_seen, interval + 1, SWAP_WAIT_RULE));
    end

    // A new commit after the reset, in (a) and (b1) once interval + 1 has started its replay, so
    // that its context shows the withdrawn commit unused. In (b2) it changes the configuration
    // alone, with a code length that the code in use holds whole, and the code_after_ring_reset run
    // loads a code at that point.
    if (phase < 2) wait_samples((interval + 1) * interval_samples + 64 + 10);
    length = 64 << random_below(3);
    if (phase == 2 && length > previous.length) length = previous.length;
    after = random_setting(length, 256 / length);
    if (phase == 2) after.sign0 = ~setting.sign0;
    if (phase != 2) load_code(after);
    write_config(after);
    commit(phase != 2);
    after_index = history.size() - 1;
    expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, "Commit and code swap: COMMIT_PENDING until the core takes the commit");
    if (phase == 2) begin
      history[after_index].uncertain = 1'b1;
      history[after_index].first_use = interval + 2;
      repeat (20 + random_below(100)) @(negedge ring_clk);
      samples_wanted = 1000000;
      feeding = 1'b1;
      wait_samples((interval + 1) * interval_samples + 64 + 60);
      reg_read(STATUS, value);
      if (!(value & COMMIT_PENDING))
        fail($sformatf("phase %s: STATUS reads 0x%03h after interval %0d started its replay, so the commit accepted after the ring reset was taken by an interval whose context was chosen before it (%s)",
                       name, value, interval + 1, PHASE_RULE));
    end

    // the outcome of the commit in the reset, from the interval after the one it was written in
    wait_intervals(interval + 2, 3 * 1536 + 3000, {"phase ", name});
    used_by = session_floor == index ? interval + 1 : -1;
    if (phase == 3 && used_by < 0)
      fail($sformatf("phase %s: interval %0d did not use the commit with SWAP that it had chosen before the ring reset (%s)",
                     name, interval + 1, PHASE_RULE));
    if (phase == 2 && used_by < 0) begin
      history[index].withdrawn = 1'b1;
      active_code = previous;
    end
    if (phase == 2) begin
      for (int w = 0; w < word_count; w++) history[after_index].code[w] = active_code.code[w];
      active_code = history[after_index];
    end

    // the commit after the reset must be used by the next interval to choose, in (b2) the one after
    // the chosen interval, otherwise the one whose replay takes it
    wait_taken(2 * 320);
    after_interval = phase == 2 ? interval + 2 : samples.size() / interval_samples;
    wait_intervals(after_interval + 1, 2 * 1536 + 3000, {"phase ", name, ", the commit after the reset"});
    if (session_floor != after_index)
      fail($sformatf("phase %s: interval %0d did not use the commit accepted after the ring reset, which COMMIT_PENDING showed pending until its replay (%s)",
                     name, after_interval, PHASE_RULE));

    // the reset against the moments of interval + 1, from its samples
    choice = sample_time[(interval + 1) * interval_samples - 1] + CHOICE_AFTER_LAST * period_ns;
    replay = sample_time[(interval + 1) * interval_samples + 63] + 2.0 * period_ns;
    if (phase == 1 && (fall < accepted + GUARD_BEFORE * period_ns || fall > choice - RESET_MARGIN * period_ns))
      fail($sformatf("phase %s: the ring reset fell %0d cycles after the accept and %0d before the choice of interval %0d, so the case missed its window (%s)",
                     name, int'((fall - accepted) / period_ns), int'((choice - fall) / period_ns), interval + 1, PHASE_RULE));
    if ((phase == 2 || phase == 3) && (fall < choice + RESET_MARGIN * period_ns || fall > replay - RESET_MARGIN * period_ns))
      fail($sformatf("phase %s: the ring reset fell %0d cycles after the choice of interval %0d and %0d before its replay, so the case missed its window (%s)",
                     name, int'((fall - choice) / period_ns), interval + 1, int'((replay - fall) / period_ns), PHASE_RULE));
    if (phase == 0)
      $display("note: phase %s, the COMMIT frame cut %0.1f ns before the edge that would take byte 7, then a COMMIT refused after a reset; the commit was never used, and the one after the resets was used from interval %0d",
               name, cut_byte7 - fall, after_interval);
    else
      $display("note: phase %s, ring reset %0d cycles from the choice of interval %0d and %0d from its replay; the commit %s, and the one after the reset was used from interval %0d",
               name, int'((fall - choice) / period_ns), interval + 1, int'((fall - replay) / period_ns),
               used_by >= 0 ? $sformatf("was used from interval %0d on", used_by) : "was never used", after_interval);
  endtask

  task automatic run_commit_ring_reset();
    Setting setting;
    int length;
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    setup_setting(setting);
    start_core(1000000);
    for (int phase = 0; phase < 5; phase++) reset_in_commit(phase);
    samples_wanted = (samples.size() / interval_samples + 1) * interval_samples;
    wait_intervals(samples_wanted / interval_samples, 2 * 1536 + 3000, "commit and ring reset, the last interval");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  // A ring reset with no interval chosen with a SWAP commit waiting: (0) at a random point of an
  // interval, long after the last commit was taken, and (1) between the choice and the replay of an
  // interval chosen with a commit without SWAP, its replay held back by a pause in the samples. Each
  // time COMMIT_PENDING reads 0 right after the reset, and a code loaded at once is accepted into the
  // loadable buffer. The commit with SWAP that follows is used whole by the next interval to choose,
  // and in (1) the waiting interval keeps the code in use.
  localparam string LOAD_RULE = "Commit and code swap: with no interval chosen with a SWAP commit waiting, code and configuration writes after a ring reset are accepted at once";

  task automatic load_at_once(Setting setting, int part);
    int address[$];
    bit [31:0] data[$];
    bit error;
    for (int w = 0; w < setting.length / 64; w++) begin
      address.push_back(CODE_BASE + 8 * w);
      data.push_back(setting.code[w][31:0]);
      address.push_back(CODE_BASE + 8 * w + 4);
      data.push_back(setting.code[w][63:32]);
    end
    address = {address, CODE_LENGTH, REPETITIONS, OFFSET, SIGN0_LO, SIGN0_HI, SIGN1_LO, SIGN1_HI};
    data = {data, 32'(setting.length / 64 - 1), 32'(setting.repetitions - 1), 32'(setting.offset),
            setting.sign0[31:0], setting.sign0[63:32], setting.sign1[31:0], setting.sign1[63:32]};
    foreach (address[a]) begin
      reg_try(address[a], data[a], error);
      if (error)
        fail($sformatf("part %0d: the write of %s right after the ring reset was refused (%s)", part, register_name(address[a]), LOAD_RULE));
    end
    for (int w = 0; w < setting.length / 64; w++) loadable_code[w] = setting.code[w];
    pending_config = new();
    pending_config.copy_from(setting);
  endtask

  task automatic run_code_after_ring_reset();
    Setting setting;
    Setting plain;
    Setting loaded;
    int length;
    int interval;
    int index;
    int loaded_index;
    int taken_by;
    realtime fall;
    realtime choice;
    realtime replay;
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    setup_setting(setting);
    start_core(1000000);

    for (int part = 0; part < 2; part++) begin
      interval = (samples.size() + 256 - 70) / 256;
      wait_samples(interval * 256 + 70 + random_below(40));
      if (part == 0) begin
        wait_samples(interval * 256 + 110 + random_below(140));
      end else begin
        length = 64 << random_below(3);
        if (length > active_code.length) length = active_code.length;
        plain = random_setting(length, 256 / length);
        write_config(plain);
        commit(1'b0);
        index = history.size() - 1;
        samples_wanted = (interval + 1) * 256;
        wait_samples(samples_wanted);
        while ($realtime < sample_time[samples_wanted - 1] + (CHOICE_AFTER_LAST + 30) * period_ns) @(negedge clk);
      end
      fall_ring_reset(fall);
      repeat (3) @(negedge ring_clk);
      release_ring_reset();
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, 32'h0, {"Resets: a ring reset clears COMMIT_PENDING and CODE_VALID, ", LOAD_RULE});

      // no wait before the code
      length = 64 << random_below(3);
      loaded = random_setting(length, 256 / length);
      if (part == 1) loaded.sign0 = ~plain.sign0;
      load_at_once(loaded, part);
      commit(1'b1);
      loaded_index = history.size() - 1;
      expect_register(STICKY, REFUSED, 32'h0, "no access was refused");

      if (part == 1) begin
        history[loaded_index].first_use = interval + 2;
        repeat (20 + random_below(100)) @(negedge ring_clk);
        samples_wanted = 1000000;
        feeding = 1'b1;
        wait_intervals(interval + 2, 2 * 1536 + 3000, "code after a ring reset, the interval chosen without SWAP");
        if (session_floor != index)
          fail($sformatf("part 1: interval %0d did not use the commit without SWAP that it had chosen before the ring reset (Commit and code swap, Resets)",
                         interval + 1));
        choice = sample_time[(interval + 1) * 256 - 1] + CHOICE_AFTER_LAST * period_ns;
        replay = sample_time[(interval + 1) * 256 + 63] + 2.0 * period_ns;
        if (fall < choice + RESET_MARGIN * period_ns || fall > replay - RESET_MARGIN * period_ns)
          fail($sformatf("part 1: the ring reset fell %0d cycles after the choice of interval %0d and %0d before its replay, so the case missed its window (%s)",
                         int'((fall - choice) / period_ns), interval + 1, int'((replay - fall) / period_ns), PHASE_RULE));
      end
      wait_taken(2 * 320);
      taken_by = samples.size() / 256;
      wait_intervals(taken_by + 1, 2 * 1536 + 3000, "code after a ring reset");
      if (session_floor != loaded_index)
        fail($sformatf("part %0d: interval %0d, whose replay cleared COMMIT_PENDING, did not use the code loaded right after the ring reset (%s)",
                       part, taken_by, LOAD_RULE));
      $display("note: part %0d, ring reset %0d cycles after the 64th sample of interval %0d; the code loaded at once was used from interval %0d",
               part, int'((fall - sample_time[interval * 256 + 63]) / period_ns), interval, taken_by);
    end
    samples_wanted = (samples.size() / 256 + 1) * 256;
    wait_intervals(samples_wanted / 256, 2 * 1536 + 3000, "code after a ring reset, the last interval");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  task automatic run_long_range();
    Setting setting;
    int gap;
    setting = random_setting(4096, 1);
    setting.offset = 3000;
    setup_setting(setting);
    start_core(2 * 4096 + 300);
    wait_samples(300);
    reg_write(OFFSET, 32'd4095);
    pending_config.offset = 4095;
    commit(1'b0);
    wait_taken(6000);
    wait_samples(4096 + 1000);
    reg_write(COMMAND, STOP);
    wait_samples(2 * 4096 - 120);
    expect_register(STATUS, RUNNING, RUNNING, "STOP: the interval in progress is still taken");
    wait_samples(2 * 4096 + 20);
    wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
    wait_intervals(2, 4000, "long range");
    if (history[session_floor].offset != 4095) fail("the second interval did not use offset 4095");
    wait_samples(2 * 4096 + 300);
    quiet(1500);

    // samples after the stop were ignored, so the next start begins at chip 0
    reg_write(CODE_LENGTH, 32'd0);
    reg_write(REPETITIONS, 32'd3);
    pending_config.length = 64;
    pending_config.repetitions = 4;
    commit(1'b0);
    wait_taken(60);
    start_core(256);
    wait_intervals(1, 1536 + 3000, "long range, restart after the stop");

    // a START as soon as RUNNING clears, while the stopped interval is still replayed
    samples_wanted = 3 * 256;
    feeding = 1'b1;
    wait_samples(2 * 256 + 100);
    reg_write(COMMAND, STOP);
    wait_samples(samples_wanted);
    wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
    reg_write(COMMAND, START);
    gap = int'((byte7_time - sample_time[samples_wanted - 1]) / period_ns);
    $display("note: START accepted %0d cycles after the last sample of the stopped interval", gap);
    if (gap > 250) fail($sformatf("the START came %0d cycles after the last sample, after the replay of the stopped interval", gap));
    wait_intervals(3, 3000, "long range, the stopped interval after a new START");
    wait_status(RUNNING, RUNNING, 30, "Commands: START sets RUNNING");
    begin_session(256);
    samples_wanted = 2 * 256;
    feeding = 1'b1;
    wait_intervals(2, 2 * 1536 + 3000, "long range, a START while the stopped interval is replayed");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  task automatic run_model_case();
    Setting setting;
    string folder;
    string names[4] = '{"config", "code", "samples", "profile"};
    bit [63:0] config_words [0:5];
    bit [63:0] code_words [0:63];
    int handle;
    int length;
    // the 48-lane case in the folder itself, any other lane count's in a folder of its own
    if (!$value$plusargs("model_case_dir=%s", folder)) folder = "tests/cases";
    if (lanes != 48) folder = $sformatf("%s/lanes_%0d", folder, lanes);
    foreach (names[n]) begin
      handle = $fopen({folder, "/model_case_", names[n], ".hex"}, "r");
      if (handle == 0) fail($sformatf("the model case file %s/model_case_%s.hex cannot be read", folder, names[n]));
      $fclose(handle);
    end
    for (int index = 0; index < 6; index++) config_words[index] = {64{1'b1}};
    for (int index = 0; index < word_count; index++) code_words[index] = 64'h0;
    for (int index = 0; index < 524288; index++) case_samples[index] = 25'h100_0000;
    for (int index = 0; index < 1536; index++) case_profile[index] = {67{1'b1}};
    $readmemh({folder, "/model_case_config.hex"}, config_words);
    $readmemh({folder, "/model_case_code.hex"}, code_words);
    $readmemh({folder, "/model_case_samples.hex"}, case_samples);
    $readmemh({folder, "/model_case_profile.hex"}, case_profile);
    if (config_words[5] == {64{1'b1}} || config_words[0] > 63 || config_words[1] > 63 || config_words[2] > 4095)
      fail("the model case configuration file does not hold six valid lines");
    if (config_words[5] != 64'(lanes))
      fail($sformatf("the model case in %s was made for %0d lanes, and ID gives LANES %0d", folder, config_words[5], lanes));
    setting = new();
    setting.copy_from(pending_config);
    setting.length = 64 * (int'(config_words[0]) + 1);
    setting.repetitions = int'(config_words[1]) + 1;
    setting.offset = int'(config_words[2]);
    setting.sign0 = config_words[3];
    setting.sign1 = config_words[4];
    for (int w = 0; w < word_count; w++) setting.code[w] = code_words[w];
    length = setting.length * setting.repetitions;
    if (length < 256) fail("the model case has L*M below 256");
    if (case_samples[2 * length - 1][24] || case_samples[0][24])
      fail($sformatf("the model case samples file has fewer than %0d lines", 2 * length));
    if (case_profile[4 * config_words[5] * 6 - 1] == {67{1'b1}} && case_profile[4 * config_words[5] * 6 - 2] == {67{1'b1}})
      fail("the model case profile file has fewer lines than two profiles");
    if (case_profile[6 * config_words[5] - 1][66:64] != 3'b100 || case_profile[12 * config_words[5] - 1][66:64] != 3'b101)
      fail("the model case profile file does not end each channel's packet with tlast (give each line tlast and tuser in its first digit)");
    $display("note: model case L %0d M %0d offset %0d", setting.length, setting.repetitions, setting.offset);
    $display("note: model case of %0d lanes from %s", lanes, folder);
    case_check = 1'b1;
    setup_setting(setting);
    pattern = 2;
    start_core(2 * length);
    wait_intervals(2, 2 * 6 * length + 3000, "model case");
  endtask

  task automatic wait_profile(input int interval, input int limit_cycles, input string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (next_interval < interval || !first_seen) begin
      @(negedge clk);
      if (cycle > limit) fail($sformatf("%s: no beat of the profile of interval %0d within %0d cycles", what, interval, limit_cycles));
    end
  endtask

  // The firmware's stop sequence after the STOP: STATUS polled until one read shows RUNNING 0 and
  // PROFILE_BUSY 0, which judge_profile_busy holds to the stream. RUNNING must read 0 within
  // running_cycles ring_clk cycles. Gives the polls that found PROFILE_BUSY set, and the reads judged
  // with the session's last profile owed and on the stream.
  task automatic poll_stop(input string what, input string action, input int profiles, input int running_cycles,
                           output int busy_polls, output int last_owed_reads);
    bit [31:0] value;
    realtime running_limit;
    realtime limit;
    stop_what = what;
    stop_action = action;
    stop_profiles = profiles;
    running_limit = $realtime + running_cycles * RING_PERIOD;
    limit = $realtime + 6000.0 * RING_PERIOD;
    busy_polls = 0;
    last_owed_reads = 0;
    do begin
      reg_read(STATUS, value);
      if ((value & RUNNING) && $realtime > running_limit)
        fail($sformatf("%s: STATUS is 0x%03h, RUNNING still set %0d ring_clk cycles into the poll (STOP: RUNNING clears after the last sample of the interval)",
                       what, value, running_cycles));
      if (value & PROFILE_BUSY) busy_polls = busy_polls + 1;
      if (busy_judgement == 1 && next_interval == profiles - 1 && got.size() > 0) last_owed_reads = last_owed_reads + 1;
      if ($realtime > limit) fail($sformatf("%s: PROFILE_BUSY still set 6000 ring_clk cycles after STOP (%s)", what, STOP_RULE));
    end while (value & (RUNNING | PROFILE_BUSY));
    stop_what = "";
  endtask

  // The profile of interval stopped-1 is held back by m_axis_tready low from its first beat until the
  // stopped interval has been finished, so that this one queues behind it. Meanwhile the firmware
  // writes STOP in the stopped interval and polls. The stream then runs with random back-pressure.
  // At least one read must find PROFILE_BUSY set while the queued profile alone was owed.
  task automatic stop_and_drain(input string what, input int stopped, input string action);
    int busy_polls;
    int queued_reads;
    wait_profile(stopped - 1, 3 * 1536 + 3000, what);
    ready_mode = 2;
    wait_samples(stopped * interval_samples + 40 + random_below(120));
    reg_write(COMMAND, STOP);
    samples_wanted = (stopped + 1) * interval_samples;
    fork
      begin
        wait_samples(samples_wanted);
        junk = 1'b1;
        while (cycle < sample_edge[samples_wanted - 1] + LATENCY_LIMIT + 100) @(negedge clk);
        ready_mode = 4;
      end
      poll_stop(what, action, stopped + 1, 1536 / 5 + 30, busy_polls, queued_reads);
    join
    $display("note: %s, RUNNING and PROFILE_BUSY read 0 %0d clk cycles after the last beat, with %0d reads of PROFILE_BUSY set while the queued profile was owed",
             what, int'(cycle - previous_profile_end), queued_reads);
    if (queued_reads == 0)
      fail($sformatf("%s: no STATUS read was judged while the queued profile alone was owed, so the case did not show PROFILE_BUSY through the queue (%s)",
                     what, BUSY_RULE));
  endtask

  // STATUS read back to back until the given time, with at least two reads judged where no profile
  // may be owed
  task automatic read_status_until(input realtime end_time, input string what);
    bit [31:0] value;
    int idle_before;
    idle_before = busy_reads_idle;
    while ($realtime < end_time) reg_read(STATUS, value);
    if (busy_reads_idle < idle_before + 2)
      fail($sformatf("%s: only %0d STATUS reads were judged where no profile may be owed (%s)", what, busy_reads_idle - idle_before, BUSY_RULE));
  endtask

  task automatic run_drain_stop();
    Setting setting;
    bit accepted;
    longint limit;
    latency_rule = 1'b0;
    ready_percent = 60;

    // STOP in interval 1, whose profile queues behind that of interval 0, then a core reset
    setting = random_setting(128, 2);
    setup_setting(setting);
    start_core(100000);
    stop_and_drain("a STOP before a core reset", 1, "a core reset");
    assert_core_reset();
    repeat (4) @(negedge ring_clk);
    release_core_reset();
    junk = 1'b0;
    wait_status(CORE_IN_RESET | RUNNING | PROFILE_BUSY, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");

    // the same in interval 2 with back-pressure from the start, then a whole memory test
    setting = random_setting(64, 4);
    setup_setting(setting);
    ready_mode = 4;
    start_core(100000);
    stop_and_drain("a STOP before BIST", 2, "BIST");
    raise_bist();
    bist_cut = 1'b1;
    limit = cycle + 400000;
    while (!mbist_done) begin
      @(negedge clk);
      if (cycle > limit) fail("mbist_done did not rise within 400000 cycles");
    end
    if (mbist_fail) fail("mbist_fail with good memories (Memory BIST)");
    drop_bist();
    junk = 1'b0;
    wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls after the test");

    // BIST in the middle of channel 1 abandons the profile, and PROFILE_BUSY reads 0 from 20 ring_clk
    // cycles after the request
    load_and_commit(setting);
    ready_percent = 70;
    start_core(100000);
    wait_profile(1, 2 * 1536 + 3000, "a request during a profile");
    while (got.size() < bin_count + 40) @(negedge clk);
    @(posedge clk);
    #(1.0 + random_below(4));
    raise_bist();
    bist_cut = 1'b1;
    feeding = 1'b0;
    junk = 1'b1;
    fork
      begin
        repeat (300) @(negedge clk);
        drop_bist();
      end
      read_status_until(bist_rise + 50.0 * RING_PERIOD, "a request during a profile");
    join
    junk = 1'b0;
    wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls during the test");

    // and so does a core reset, after it is released
    load_and_commit(setting);
    start_core(100000);
    wait_profile(1, 2 * 1536 + 3000, "a core reset during a profile");
    while (got.size() < bin_count + 40) @(negedge clk);
    assert_core_reset();
    repeat (6) @(negedge ring_clk);
    release_core_reset();
    junk = 1'b0;
    read_status_until($realtime + 50.0 * RING_PERIOD, "a core reset during a profile");

    // The same between the first interval's last sample and the drain, where only the owed profile
    // keeps PROFILE_BUSY set: BIST, then a core reset, abandon that profile.
    load_and_commit(setting);
    start_core(100000);
    wait_samples(interval_samples);
    while (cycle < sample_edge[interval_samples - 1] + 60 + random_below(200)) @(negedge clk);
    @(posedge clk);
    #(1.0 + random_below(4));
    raise_bist();
    bist_cut = 1'b1;
    feeding = 1'b0;
    junk = 1'b1;
    fork
      begin
        repeat (300) @(negedge clk);
        drop_bist();
      end
      read_status_until(bist_rise + 50.0 * RING_PERIOD, "a request before the drain");
    join
    junk = 1'b0;
    wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls during the test");
    load_and_commit(setting);
    start_core(100000);
    wait_samples(interval_samples);
    while (cycle < sample_edge[interval_samples - 1] + 60 + random_below(200)) @(negedge clk);
    assert_core_reset();
    repeat (6) @(negedge ring_clk);
    release_core_reset();
    junk = 1'b0;
    read_status_until($realtime + 50.0 * RING_PERIOD, "a core reset before the drain");
    ready_mode = 0;
  endtask

  // The same sequence when the stopped interval's profile is the only one owed: the profile before it
  // has been sent under random back-pressure before RUNNING reads 0. Without a wait the firmware polls
  // from the last sample on, as from release 1.4, and at least one read must be judged across that
  // sample. With wait_first it waits for RUNNING 0 and then 460 clk and 20 ring_clk cycles before the
  // poll, as parts of revision 0x03 need, and at least one poll must find PROFILE_BUSY set.
  task automatic run_stop_single(input bit wait_first);
    Setting setting;
    int busy_polls;
    int owed_reads;
    int across_before;
    latency_rule = 1'b0;
    // about 960 cycles a profile (60 % at 48 lanes), so that it has gone before the next interval's
    // last sample whatever the lane count
    ready_percent = 2 * bin_count * 100 / 960;
    ready_mode = 4;
    for (int round = 0; round < 2; round++) begin
      string what;
      string action;
      what = {"a STOP with one profile owed", wait_first ? " and a wait" : "", round == 0 ? ", before a core reset" : ", before BIST"};
      action = round == 0 ? "a core reset" : "BIST";
      setting = random_setting(128, 2);
      setup_setting(setting);
      start_core(100000);
      wait_samples(interval_samples + 40 + random_below(120));
      reg_write(COMMAND, STOP);
      samples_wanted = 2 * interval_samples;
      wait_samples(samples_wanted);
      junk = 1'b1;
      across_before = busy_reads_across;
      if (wait_first) begin
        wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
        repeat (LATENCY_LIMIT) @(negedge clk);
        repeat (20) @(negedge ring_clk);
      end
      poll_stop(what, action, 2, 30, busy_polls, owed_reads);
      $display("note: %s, RUNNING and PROFILE_BUSY read 0 %0d clk cycles after the last sample, after %0d polls that found PROFILE_BUSY set, %0d reads judged across the last sample and %0d with the profile on the stream",
               what, int'((byte4_time - sample_time[samples_wanted - 1]) / period_ns), busy_polls, busy_reads_across - across_before, owed_reads);
      if (wait_first && busy_polls == 0)
        fail($sformatf("%s: no poll found PROFILE_BUSY set after the wait, so the stopped interval's profile was never shown (%s)", what, BUSY_RULE));
      if (!wait_first && busy_reads_across == across_before)
        fail($sformatf("%s: no STATUS read was judged across the last sample of the stopped interval, so the case did not show RUNNING and PROFILE_BUSY through it (%s)",
                       what, ENGAGED_RULE));
      if (round == 0) begin
        assert_core_reset();
        repeat (4) @(negedge ring_clk);
        release_core_reset();
        junk = 1'b0;
        wait_status(CORE_IN_RESET | RUNNING | PROFILE_BUSY, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
      end else begin
        raise_bist();
        bist_cut = 1'b1;
        repeat (300) @(negedge clk);
        drop_bist();
        junk = 1'b0;
        wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls during the test");
      end
    end
    ready_mode = 0;
  endtask

  // interval chosen with SWAP, held by the core
  localparam bit [7:0] REVISION_16 = 8'h06;
  localparam string WAIT_RULE = "Commit and code swap";

  task automatic check_revision_16();
    bit [31:0] value;
    reg_read(ID, value);
    if (value != {16'h5143, REVISION_16, 8'(lanes)})
      fail($sformatf("ID reads 0x%08h, expected 0x%08h (Registers)", value, {16'h5143, REVISION_16, 8'(lanes)}));
  endtask

  task automatic pulse_ring_reset(input realtime width);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // An overrun ends interval 1's run while its last segment replays, and leaves the sample input on
  // that buffer. A START in that replay finds a commit with SWAP free, so the first interval of the
  // new run chooses it at once, and the first sample then overruns before any segment is complete.
  // An overrun that discards the interval clears its choice, so after a ring reset nothing may stay
  // pending, since START then needs a new code and a commit.
  task automatic run_swap_overrun();
    Setting first;
    Setting second;
    Setting third;
    bit [31:0] stopped_status;
    bit [31:0] value;
    bit start_refused;
    bit length_refused;
    bit code_refused;
    realtime replay_end;
    realtime arrival;
    realtime limit;
    int length;
    check_revision_16();
    length = 64 << random_below(3);
    first = random_setting(length, 256 / length);
    setup_setting(first);
    start_core(2 * 256);
    second = random_setting(length, 256 / length);
    load_code(second);
    write_config(second);

    // after interval 1 has chosen its context, so that the commit waits for interval 2
    wait_samples(256 + 70 + random_below(40));
    commit(1'b1);
    expect_register(STATUS, COMMIT_PENDING, COMMIT_PENDING, "Commit and code swap: COMMIT_PENDING until the core takes the commit");

    // interval 2 fills one buffer at a sample a cycle, and its 65th sample finds the other one
    // still replaying the last segment of interval 1
    wait_samples(2 * 256);
    replay_end = sample_time[2 * 256 - 1] + (2 + 6 * 64) * period_ns;
    spacing = 1;
    samples_wanted = 2 * 256 + 65;
    feeding = 1'b1;
    wait_status(RUNNING, 32'h0, 60, "Overrun clears RUNNING");
    spacing = 6;
    junk = 1'b1;
    reg_write(COMMAND, START);
    arrival = byte7_time + 3.0 * RING_PERIOD + 3.0 * period_ns;
    if (arrival > replay_end - 20.0 * period_ns)
      fail($sformatf("the START reached the core about %0d clk cycles after the last replay of interval 1 ended, so the case missed its window",
                     int'((arrival - replay_end) / period_ns)));

    // the next sample overruns, and the stream stops as after any overrun
    wait_intervals(2, 3000, "overrun after a START, interval 1");
    repeat (100) @(negedge ring_clk);
    junk = 1'b0;
    reg_read(STATUS, stopped_status);
    if (stopped_status & RUNNING)
      fail($sformatf("STATUS reads 0x%03h, RUNNING set after the START, so the START came after the replay and the case missed its window", stopped_status));
    expect_register(STICKY, OVERRUN, OVERRUN, "Overrun sets OVERRUN");
    $display("note: after the second overrun STATUS reads 0x%03h, RUNNING 0 and COMMIT_PENDING %0d", stopped_status, stopped_status[2]);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    expect_register(STATUS, CODE_VALID, 32'h0, "Resets: a ring reset clears CODE_VALID");
    limit = $realtime + 200.0 * RING_PERIOD;
    forever begin
      reg_read(STATUS, value);
      if (!(value & COMMIT_PENDING)) break;
      if ($realtime > limit) begin
        reg_try(COMMAND, START, start_refused);
        reg_try(CODE_LENGTH, 32'(length / 64 - 1), length_refused);
        reg_try(CODE_BASE + 4, 32'h0, code_refused);
        fail($sformatf("STATUS reads 0x%03h 200 ring_clk cycles after a ring reset, COMMIT_PENDING set with RUNNING 0, after an overrun abandoned the interval that had chosen the commit with SWAP (0x%03h before the reset); START was %s, CODE_LENGTH %s and CODE_HI %s, so only a core reset or BIST can bring the block back (%s, Overrun)",
                       value, stopped_status, start_refused ? "refused" : "accepted", length_refused ? "refused" : "accepted",
                       code_refused ? "refused" : "accepted", WAIT_RULE));
      end
    end

    // a new code, commit and start after the reset
    third = random_setting(length, 256 / length);
    load_code(third);
    write_config(third);
    commit(1'b1);
    wait_taken(60);
    clear_sticky();
    start_core(2 * 256);
    wait_intervals(2, 2 * 1536 + 3000, "overrun after a START, the run after the ring reset");
    if (session_floor != history.size() - 1)
      fail($sformatf("the run after the ring reset did not use the code and commit written after it (%s)", WAIT_RULE));
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  // An overrun whose sample meets the start of the last group of the replay of a segment that is
  // not the last of its interval, while the next segment waits whole for its replay. The core must
  // give up the interval at once: a commit written to the stopped core is taken, and the first
  // profile after the next START is made of that run's samples alone. The window is one cycle wide,
  // so the overrunning sample is swept over the cycles around that group start, one run each.
  task automatic run_overrun_last_group();
    Setting setting;
    Setting after;
    longint last_edge;
    longint target;
    int segment;
    int offset;
    bit [31:0] value;
    realtime limit;
    for (int step = 0; step < 14; step++) begin
      if (step > 0) next_case();
      setting = random_setting(256, 2);
      setup_setting(setting);

      // segments 0 to q at a sample every sixth cycle, q from 2 to 4 of the interval's 8
      segment = 2 + random_below(3);
      start_core((segment + 1) * 64);
      wait_samples((segment + 1) * 64);
      last_edge = sample_edge[(segment + 1) * 64 - 1];

      // segment q+1 at a sample a cycle, once the replay of the buffer that it takes has ended
      while (cycle < last_edge + 10) @(negedge clk);
      spacing = 1;
      samples_wanted = (segment + 2) * 64;
      feeding = 1'b1;
      wait_samples((segment + 2) * 64);

      // the first sample of segment q+2 into the buffer of q, whose replay is in its fifth or sixth group
      target = last_edge + 313 + step;
      while (cycle < target - 1) @(negedge clk);
      samples_wanted = (segment + 2) * 64 + 1;
      feeding = 1'b1;
      wait_samples((segment + 2) * 64 + 1);
      offset = int'(sample_edge[(segment + 2) * 64] - last_edge);
      spacing = 6;
      junk = 1'b1;
      wait_status(RUNNING, 32'h0, 60, "Overrun clears RUNNING");
      expect_register(STICKY, OVERRUN, OVERRUN, "Overrun sets OVERRUN");
      quiet(600);

      // the stopped core takes a commit at once
      after = random_setting(256, 2);
      load_code(after);
      write_config(after);
      commit(1'b1);
      limit = $realtime + 60.0 * RING_PERIOD;
      forever begin
        reg_read(STATUS, value);
        if (!value[2]) begin
          history[history.size() - 1].clear_seen = byte4_time;
          break;
        end
        if ($realtime > limit)
          fail($sformatf("STATUS reads 0x%03h 60 ring_clk cycles after a COMMIT to the core that an overrun stopped, COMMIT_PENDING set with RUNNING 0; the overrun sample came %0d cycles after the last sample of segment %0d, whose replay it met (Overrun; Commit and code swap: a core that is not running takes a commit at once)",
                         value, offset, segment));
      end

      // the next run counts from chip 0 of its own first interval
      clear_sticky();
      junk = 1'b0;
      start_core(512);
      wait_intervals(1, 3072 + 3000, $sformatf("overrun %0d cycles after the last sample of segment %0d, the run after it", offset, segment));
      expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop at one sample every sixth cycle");
    end
  endtask

  // A ring reset in each phase of a commit with SWAP, on a core that runs at L*M 256: (0) just after
  // the edge that accepts the COMMIT, before its request reaches the core; (1) offered and not yet
  // chosen; (2) chosen, with the samples of the chosen interval held back, first a short reset
  // between two clk edges that the core misses and then two in a row; (3) in the first cycles of
  // the replay, before the ring has seen the acknowledge; (4) after COMMIT_PENDING has read 0.
  // Each is followed by a whole new code and a commit with SWAP, the first word written in the
  // frame after the read that finds COMMIT_PENDING 0, and the next interval to choose must use it.
  task automatic swap_reset_phase(input int phase);
    Setting setting;
    Setting after;
    Setting previous;
    string name;
    bit [31:0] value;
    bit old_buffer;
    int length;
    int interval;
    int index;
    int after_index;
    int after_interval;
    realtime fall;
    realtime choice;
    realtime replay;
    realtime cleared;
    realtime limit;
    realtime mark;
    name = phase == 0 ? "accepted, not offered" : phase == 1 ? "offered, not chosen"
         : phase == 2 ? "chosen, waiting for its replay" : phase == 3 ? "taken, acknowledge not seen" : "after COMMIT_PENDING read 0";
    reg_read(STATUS, value);
    old_buffer = value[5];
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    load_code(setting);
    write_config(setting);
    interval = (samples.size() + interval_samples - 70) / interval_samples;
    wait_samples(interval * interval_samples + 70 + random_below(40));
    previous = active_code;

    if (phase == 0) begin
      mark = byte7_time;
      fork
        send_raw(1, COMMAND, COMMIT | SWAP);
        begin
          wait (byte7_time != mark);
          #(RING_PERIOD / 2.0 + 2.0);
          ring_rst_n = 1'b0;
          fall = $realtime;
          repeat (3) @(negedge ring_clk);
        end
      join
      release_ring_reset();
      history.push_back(committed(1'b1));
      index = history.size() - 1;
      history[index].accepted = fall;
      history[index].withdrawn = 1'b1;
      active_code = previous;
    end else begin
      commit(1'b1);
      index = history.size() - 1;
      if (phase == 1) begin
        while ($realtime < history[index].accepted + (GUARD_BEFORE + random_below(200)) * period_ns) @(negedge clk);
        fall_ring_reset(fall);
        repeat (3) @(negedge ring_clk);
        release_ring_reset();
        history[index].withdrawn = 1'b1;
        active_code = previous;
      end else if (phase == 2) begin
        samples_wanted = (interval + 1) * interval_samples;
        wait_samples(samples_wanted);
        while ($realtime < sample_time[samples_wanted - 1] + (CHOICE_AFTER_LAST + 30) * period_ns) @(negedge clk);
        @(posedge clk);
        #1.0;
        ring_rst_n = 1'b0;
        fall = $realtime;
        #3.0;
        ring_rst_n = 1'b1;
        ring_reset_seen = $realtime;
        repeat (4) @(negedge ring_clk);
        expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING,
                        "Resets: a chosen interval with SWAP keeps COMMIT_PENDING after a ring reset that the core missed");
        fall_ring_reset(mark);
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        fall_ring_reset(mark);
        repeat (3) @(negedge ring_clk);
        release_ring_reset();
        expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING,
                        "Resets: a chosen interval with SWAP keeps COMMIT_PENDING after two ring resets in a row");

        // refused as while any commit is pending
        clear_sticky();
        reg_refused(1, CODE_BASE, 32'h0);
        reg_refused(1, CODE_BASE + 4, 32'h0);
        reg_refused(1, OFFSET, 32'h0);
        expect_register(STICKY, REFUSED, REFUSED, "a refused write sets REFUSED");
        clear_sticky();
      end else if (phase == 3) begin
        wait_samples((interval + 1) * interval_samples + 64);
        replay = sample_time[(interval + 1) * interval_samples + 63] + 2.0 * period_ns;
        while ($realtime < replay + random_below(3) * period_ns) @(posedge clk);
        #1.0;
        ring_rst_n = 1'b0;
        fall = $realtime;
        repeat (3) @(negedge ring_clk);
        release_ring_reset();
      end else begin
        wait_taken(2 * 320);
        repeat (random_below(40)) @(negedge ring_clk);
        fall_ring_reset(fall);
        repeat (3) @(negedge ring_clk);
        release_ring_reset();
      end
    end

    if (phase != 2) begin
      reg_read(STATUS, value);
      cleared = $realtime - 30.0 * RING_PERIOD;
      if (value & (COMMIT_PENDING | CODE_VALID))
        fail($sformatf("phase %s: STATUS reads 0x%03h after the ring reset, with COMMIT_PENDING or CODE_VALID set (%s, Resets)",
                       name, value, WAIT_RULE));
    end else begin
      samples_wanted = 1000000;
      feeding = 1'b1;
      limit = $realtime + 200.0 * RING_PERIOD;
      forever begin
        reg_read(STATUS, value);
        if (!(value & COMMIT_PENDING)) break;
        if ($realtime > limit)
          fail($sformatf("phase %s: COMMIT_PENDING still set 200 ring_clk cycles after the samples resumed (%s)", name, WAIT_RULE));
      end
      cleared = byte4_time;
      if (samples.size() < (interval + 1) * interval_samples + 64
          || cleared < sample_time[(interval + 1) * interval_samples + 63] + 2.0 * period_ns)
        fail($sformatf("phase %s: STATUS reads 0x%03h before interval %0d started its replay, so code words could reach the buffer that it reads (%s)",
                       name, value, interval + 1, WAIT_RULE));
    end

    // the whole new code, its first word at once
    length = 64 << random_below(3);
    after = random_setting(length, 256 / length);
    load_words(after, 0, 0);
    reg_read(STATUS, value);
    if (byte4_time <= cleared + 20.0 * RING_PERIOD)
      fail($sformatf("phase %s: the STATUS read after the first code word came %0d ring_clk cycles after COMMIT_PENDING cleared, too early to judge ACTIVE_BUFFER",
                     name, int'((byte4_time - cleared) / RING_PERIOD)));
    if (value[5] == (phase < 2 ? !old_buffer : old_buffer))
      fail($sformatf("phase %s: STATUS reads 0x%03h %0d ring_clk cycles after COMMIT_PENDING cleared, ACTIVE_BUFFER still %0d (%s, Status fields)",
                     name, value, int'((byte4_time - cleared) / RING_PERIOD), value[5], WAIT_RULE));
    load_words(after, 1, length / 64 - 1);
    write_config(after);
    commit(1'b1);
    after_index = history.size() - 1;
    wait_taken(2 * 320);
    after_interval = samples.size() / interval_samples;
    wait_intervals(after_interval + 1, 2 * 1536 + 3000, {"phase ", name, ", the commit after the reset"});
    if (session_floor != after_index)
      fail($sformatf("phase %s: interval %0d did not use the code and commit written after the ring reset (%s)", name, after_interval, WAIT_RULE));

    choice = sample_time[(interval + 1) * interval_samples - 1] + CHOICE_AFTER_LAST * period_ns;
    replay = sample_time[(interval + 1) * interval_samples + 63] + 2.0 * period_ns;
    if ((phase == 1 && fall > choice - RESET_MARGIN * period_ns) || (phase == 2 && (fall < choice + RESET_MARGIN * period_ns || fall > replay))
        || (phase == 3 && (fall < replay || fall > replay + 4.0 * period_ns)))
      fail($sformatf("phase %s: the ring reset fell %0d cycles from the choice of interval %0d and %0d from its replay, so the case missed its window (%s)",
                     name, int'((fall - choice) / period_ns), interval + 1, int'((fall - replay) / period_ns), WAIT_RULE));
    $display("note: phase %s, ring reset %0d cycles from the choice of interval %0d and %0d from its replay; the code written after it was used from interval %0d",
             name, int'((fall - choice) / period_ns), interval + 1, int'((fall - replay) / period_ns), after_interval);
  endtask

  task automatic run_swap_reset();
    Setting setting;
    int length;
    check_revision_16();
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    setup_setting(setting);
    start_core(1000000);
    for (int phase = 0; phase < 5; phase++) swap_reset_phase(phase);
    samples_wanted = (samples.size() / interval_samples + 1) * interval_samples;
    wait_intervals(samples_wanted / interval_samples, 2 * 1536 + 3000, "swap and ring reset, the last interval");
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
  endtask

  // A commit with SWAP chosen for interval + 1, whose samples are held back, and a ring reset in the
  // wait, so that only the core's flag keeps COMMIT_PENDING. Then (0) a STOP, after which the chosen
  // interval is still sampled and sent; (1) BIST; (2) a core reset; (3) with no pause, the reset a
  // cycle after the choice and samples at one a cycle, so that an overrun discards the chosen
  // interval with one segment taken. BIST, the core reset and the overrun clear the choice, so
  // COMMIT_PENDING must read 0 at once. After each the core stops, and a new code, its commit and
  // a START must run.
  task automatic run_swap_hold(input int kind);
    Setting setting;
    Setting after;
    bit [31:0] value;
    string name;
    int length;
    int interval;
    int index;
    realtime choice;
    realtime fall;
    realtime limit;
    name = kind == 0 ? "STOP" : kind == 1 ? "BIST" : kind == 2 ? "core reset" : "overrun";
    check_revision_16();
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    setup_setting(setting);
    start_core(1000000);
    length = 64 << random_below(3);
    setting = random_setting(length, 256 / length);
    load_code(setting);
    write_config(setting);
    interval = (samples.size() + interval_samples - 70) / interval_samples;
    wait_samples(interval * interval_samples + 70 + random_below(40));
    commit(1'b1);
    index = history.size() - 1;
    if (kind < 3) begin
      samples_wanted = (interval + 1) * interval_samples;
      wait_samples(samples_wanted);
      choice = sample_time[samples_wanted - 1] + CHOICE_AFTER_LAST * period_ns;
      while ($realtime < choice + 30.0 * period_ns) @(negedge clk);
      fall_ring_reset(fall);
      repeat (3) @(negedge ring_clk);
      release_ring_reset();
      expect_register(STATUS, COMMIT_PENDING | CODE_VALID, COMMIT_PENDING,
                      "Commit and code swap: a chosen interval with SWAP keeps COMMIT_PENDING after a ring reset");
      wait_intervals(interval + 1, 3000, {"hold, ", name, ", the interval before the chosen one"});
    end else begin
      wait_samples((interval + 1) * interval_samples);
      choice = sample_time[(interval + 1) * interval_samples - 1] + CHOICE_AFTER_LAST * period_ns;
      while ($realtime < choice) @(posedge clk);
      #1.0;
      ring_rst_n = 1'b0;
      fall = $realtime;
      spacing = 1;
      samples_wanted = (interval + 1) * interval_samples + 65;
      repeat (3) @(negedge ring_clk);
      release_ring_reset();
      if (sample_time[samples_wanted - 1] < choice + 4.0 * period_ns
          || sample_time[samples_wanted - 1] > sample_time[(interval + 1) * interval_samples - 1] + (2 + 6 * 64 - 4) * period_ns)
        fail($sformatf("hold, %s: the 65th sample of interval %0d came %0d cycles after its choice, so the case missed its window",
                       name, interval + 1, int'((sample_time[samples_wanted - 1] - choice) / period_ns)));
      spacing = 6;
      wait_intervals(interval + 1, 3000, {"hold, ", name, ", the interval before the chosen one"});
    end

    if (kind == 0) begin
      reg_write(COMMAND, STOP);
      reg_refused(1, COMMAND, START);
      samples_wanted = (interval + 2) * interval_samples;
      feeding = 1'b1;
      wait_status(COMMIT_PENDING, 32'h0, 200, "Commit and code swap: COMMIT_PENDING clears when the chosen interval starts its replay");
      wait_intervals(interval + 2, 2 * 1536 + 3000, "hold, STOP, the chosen interval");
      wait_status(RUNNING | COMMIT_PENDING | CODE_VALID, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
      if (session_floor != index)
        fail($sformatf("hold, %s: interval %0d did not use the commit that it chose before the ring reset (%s)", name, interval + 1, WAIT_RULE));
    end else if (kind == 1) begin
      raise_bist();
      bist_cut = 1'b1;
      limit = $realtime + 60.0 * RING_PERIOD;
      forever begin
        read_bist_status(value);
        if ((value & (BIST_ACTIVE | COMMIT_PENDING)) == BIST_ACTIVE) break;
        if ($realtime > limit)
          fail($sformatf("hold, %s: STATUS reads 0x%03h 60 ring_clk cycles after mbist_en rose, expected BIST_ACTIVE with COMMIT_PENDING 0 (%s, Memory BIST)",
                         name, value, WAIT_RULE));
      end
      repeat (300) @(negedge clk);
      drop_bist();
      wait_bist_clear("Memory BIST: BIST_ACTIVE clears when mbist_en falls during the test");
    end else if (kind == 2) begin
      assert_core_reset();
      wait_status(RUNNING | CORE_IN_RESET | COMMIT_PENDING | CODE_VALID | CODE_BUSY, CORE_IN_RESET, 30,
                  "Resets: rst_n low alone clears COMMIT_PENDING");
      repeat (4) @(negedge ring_clk);
      release_core_reset();
      junk = 1'b0;
      wait_status(CORE_IN_RESET | RUNNING | COMMIT_PENDING, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    end else begin
      // the overrun falls in the ring reset, so the first status copy after it takes the count
      // without setting OVERRUN, and RUNNING 0 alone shows it
      history[index].withdrawn = 1'b1;
      wait_status(RUNNING | COMMIT_PENDING | CODE_VALID, 32'h0, 30,
                  "Commit and code swap: an overrun that discards the chosen interval clears the choice");
    end

    // the stopped core takes a new code and commit at once, and runs from a START
    reg_refused(1, COMMAND, START);
    clear_sticky();
    length = 64 << random_below(3);
    after = random_setting(length, 256 / length);
    load_code(after);
    write_config(after);
    commit(1'b1);
    wait_taken(60);
    start_core(2 * 256);
    wait_intervals(2, 2 * 1536 + 3000, {"hold, ", name, ", the run after it"});
    if (session_floor != history.size() - 1)
      fail($sformatf("hold, %s: the run after it did not use the code and commit written after it (%s)", name, WAIT_RULE));
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, "no overrun or drop");
    $display("note: hold, %s, ring reset %0d cycles after the choice of interval %0d", name, int'((fall - choice) / period_ns), interval + 1);
  endtask

  function automatic void seed_random(string name);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h0101_0101};
    for (int c = 0; c < name.len(); c++) rng_state = (rng_state ^ 64'(name[c])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 64'h0) rng_state = 64'h1;
  endfunction

  // Every case after the first starts from both resets, as at power-up, whether or not its seed
  // differs. A core reset alone would leave the ring registers that the case before wrote, since the
  // pending configuration keeps its values over it.
  task automatic next_case();
    quiet(200);
    assert_core_reset();
    ring_rst_n = 1'b0;
    junk = 1'b0;
    ready_mode = 0;
    stall_profiles = 0;
    stall_left = 0;
    ready_percent = 60;
    latency_rule = 1'b1;
    drops_allowed = 1'b0;
    keep_profiles = 1'b0;
    report_takes = 1'b0;
    case_check = 1'b0;
    pattern = 0;
    spacing = 6;
    repeat (4) @(negedge ring_clk);
    power_up();
    wait_status(CORE_IN_RESET | RUNNING, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
  endtask

  // +test=NAME[:SEED],... runs the cases in turn, each with its own seed or that of +seed
  initial begin
    string runs[$];
    int seeds[$];
    string list;
    int begin_at;
    int default_seed;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", default_seed)) default_seed = 1;
    begin_at = 0;
    for (int c = 0; c <= list.len(); c++) begin
      if (c == list.len() || list[c] == ",") begin
        string item;
        int colon;
        item = list.substr(begin_at, c - 1);
        colon = -1;
        for (int k = 0; k < item.len(); k++) if (item[k] == ":") colon = k;
        if (colon < 0) begin
          runs.push_back(item);
          seeds.push_back(default_seed);
        end else begin
          runs.push_back(item.substr(0, colon - 1));
          seeds.push_back(item.substr(colon + 1, item.len() - 1).atoi());
        end
        begin_at = c + 1;
      end
    end

    // watchdog, 5 ms a case
    fork
      begin
        #(5.0e6 * runs.size());
        fail($sformatf("watchdog: the run did not end within %0d ms", 5 * runs.size()));
      end
    join_none

    test_name = runs[0];
    seed = seeds[0];
    seed_random(test_name);
    power_up();
    if (test_name != "ring") clear_sticky();
    foreach (runs[index]) begin
      if (index > 0) begin
        test_name = runs[index];
        seed = seeds[index];
        next_case();
        if (test_name != "ring") clear_sticky();
        seed_random(test_name);
      end
      run_one();
    end
    finish_run(list);
  end

  task automatic run_one();
    case (test_name)
      "workload": run_workload();
      "alignment": run_alignment();
      "reconfig": run_reconfig();
      "stalls": run_stalls();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist": run_bist();
      "overrun": run_overrun();
      "hadamard": run_hadamard();
      "long_range": run_long_range();
      "commit_at_start": run_commit_at_start(1'b0, 1'b0);
      "commit_at_start_kept": run_commit_at_start(1'b1, 1'b0);
      "commit_at_start_swap": run_commit_at_start(1'b1, 1'b1);
      "commit_ring_reset": run_commit_ring_reset();
      "code_after_ring_reset": run_code_after_ring_reset();
      "model_case": run_model_case();
      "drain_stop": run_drain_stop();
      "stop_single": run_stop_single(1'b0);
      "stop_wait": run_stop_single(1'b1);
      "stall_budget_below": run_stall_budget(1'b0);
      "stall_budget_above": run_stall_budget(1'b1);
      "swap_overrun": run_swap_overrun();
      "overrun_last_group": run_overrun_last_group();
      "swap_reset": run_swap_reset();
      "swap_hold_stop": run_swap_hold(0);
      "swap_hold_bist": run_swap_hold(1);
      "swap_hold_core_reset": run_swap_hold(2);
      "swap_hold_overrun": run_swap_hold(3);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
