`timescale 1ns/1ps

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

  // ID bits 15:8, 0x03 from release 1.2 (0x02 in release 1.1, 0x01 in release 1.0)
  localparam bit [7:0] REVISION = 8'h03;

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

  localparam real RING_PERIOD = 40.0;
  localparam int LATENCY_LIMIT = 460;

  // a commit accepted this many cycles before an interval's 64th sample must be used by it,
  // and one accepted later than the second guard must not be
  localparam int GUARD_BEFORE = 140;
  localparam int GUARD_AFTER = 10;

  class Setting;
    int length;
    int repetitions;
    int offset;
    bit [63:0] sign0;
    bit [63:0] sign1;
    bit [63:0] code [64];
    realtime accepted;
    bit uncertain;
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

  quenda_corr dut (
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
  int lanes = 64;
  int bin_count = 384;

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
    $display("BENCH FAIL %s: %s (at %0.1f ns, clk cycle %0d)", test_name, reason, $realtime, cycle);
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
  // 4 random with no limit
  int ready_mode = 0;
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
  // its first beat until its last beat is taken, and may be owed from the last sample of an
  // interval that can still have a profile. Neither holds while the core is in reset or BIST.
  // Rises of the sure level are taken late and its falls early, and the other way round for the
  // possible level, so that the clock edges never make a false failure.
  localparam real BUSY_WINDOW = 20.0 * RING_PERIOD;
  localparam string BUSY_RULE = "Status fields: PROFILE_BUSY";
  realtime sure_time[$];
  bit sure_level[$];
  realtime maybe_time[$];
  bit maybe_level[$];
  realtime ring_reset_seen = -1.0e9;
  int busy_reads_owed = 0;
  int busy_reads_idle = 0;
  int busy_judgement = 0;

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

  function automatic void note_busy_reference();
    bit held;
    bit sure;
    bit maybe;
    held = !rst_n || mbist_en || core_cut || bist_cut;
    sure = !held && (got.size() > 0 || first_seen);
    maybe = !held && (sure || m_axis_tvalid
                      || (!no_more_profiles && interval_samples > 0 && samples.size() >= (next_interval + 1) * interval_samples));
    note_level(sure_time, sure_level, sure, $realtime);
    note_level(maybe_time, maybe_level, maybe, maybe ? $realtime : $realtime + period_ns);
  endfunction

  // A STATUS read taken at moment shows the core at some time in the 20 ring_clk cycles before it.
  // PROFILE_BUSY must then read 0 if no profile may have been owed in that window, and 1 if one was
  // surely owed throughout it. After a ring reset the copy is given 30 ring_clk cycles to show 1.
  function automatic void judge_profile_busy(input bit [31:0] value, input realtime moment);
    realtime from;
    from = moment - BUSY_WINDOW - 6.0 * period_ns;
    busy_judgement = 0;
    if (level_held(maybe_time, maybe_level, 1'b0, from, moment)) begin
      busy_judgement = -1;
      busy_reads_idle = busy_reads_idle + 1;
      if (value & PROFILE_BUSY)
        fail($sformatf("STATUS reads 0x%03h with PROFILE_BUSY set, but no profile was owed to the stream in the 20 ring_clk cycles before the read (%s)",
                       value, BUSY_RULE));
    end else if (level_held(sure_time, sure_level, 1'b1, from, moment) && ring_reset_seen < moment - 30.0 * RING_PERIOD) begin
      busy_judgement = 1;
      busy_reads_owed = busy_reads_owed + 1;
      if (!(value & PROFILE_BUSY))
        fail($sformatf("STATUS reads 0x%03h with PROFILE_BUSY clear, but a profile was owed to the stream throughout the 20 ring_clk cycles before the read, %0d beats of it taken (%s)",
                       value, got.size(), BUSY_RULE));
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
      if (!history[j].uncertain && history[j].accepted < moment - GUARD_BEFORE * period_ns) low = j;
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
          fail({"profile mismatch (Profile arithmetic), ", miss, high > low ? " (an older or newer setting did not match either)" : ""});
        end
      end
    end

    if (interval > next_interval && !drops_allowed)
      fail($sformatf("interval %0d has no profile", next_interval));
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
      if (c == 7) byte7_time = $realtime + RING_PERIOD / 2.0;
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
    no_more_profiles = 1'b0;
    previous_profile_end = 0;
    kept = {};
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
    lanes = value[7:0];
    if (lanes < 48 || lanes > 64)
      fail($sformatf("ID gives LANES = %0d, outside 48 to 64", lanes));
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

  task automatic finish_run();
    quiet(200);
    $display("summary %s, seed %0d: LANES %0d, %0d profiles checked, %0d beats (checksum %016h), %0d dropped, %0d cut, %0d refusals",
             test_name, seed, lanes, total_profiles, total_beats, beat_checksum, total_drops, total_cut, total_refusals);
    $display("summary %s: PROFILE_BUSY judged in %0d STATUS reads, %0d with a profile owed and %0d with none",
             test_name, busy_reads_owed + busy_reads_idle, busy_reads_owed, busy_reads_idle);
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
    int owed_before;
    Setting first;
    Setting second;

    // reset values, except the core's ACTIVE_BUFFER and a core reset seen at power-up
    check_id("ID with REVISION 0x03");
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

    // STATUS read back to back until one read falls well inside a profile
    owed_before = busy_reads_owed;
    while (busy_reads_owed == owed_before && next_interval < 3) reg_read(STATUS, status_before);
    if (busy_reads_owed == owed_before)
      fail($sformatf("ring: no STATUS read fell 20 ring_clk cycles inside a profile, so PROFILE_BUSY was never judged set (%s)", BUSY_RULE));
    wait_intervals(3, 3 * 6144 + 3000, "ring");
    if (session_floor != committed_index)
      fail("the interval after the commit did not use the committed setting");
  endtask

  task automatic run_core_reset();
    Setting setting;
    Setting next;
    bit error;
    bit [31:0] value;
    setting = random_setting(256, 2);
    setup_setting(setting);
    start_core(100000);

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
    if (!$value$plusargs("model_case_dir=%s", folder)) folder = "tests/cases";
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
    if (config_words[5] == {64{1'b1}} || config_words[0] > 63 || config_words[1] > 63 || config_words[2] > 4095
        || config_words[5] < 48 || config_words[5] > 64)
      fail("the model case configuration file does not hold six valid lines");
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
    if (lanes == int'(config_words[5])) case_check = 1'b1;
    else $display("note: LANES is %0d and the model case was made for %0d, so the profiles are checked against the bench's own reference only", lanes, int'(config_words[5]));
    setup_setting(setting);
    pattern = 2;
    start_core(2 * length);
    wait_intervals(2, 2 * 6 * length + 3000, "model case");
  endtask

  // Firmware that stops the core waits for RUNNING 0 and then PROFILE_BUSY 0 before it enters BIST or
  // resets the core, and must find no packet on the stream when it does (Status fields).
  localparam string STOP_RULE = "Status fields: STOP, RUNNING 0 and PROFILE_BUSY 0 before BIST or a core reset";

  task automatic wait_profile(input int interval, input int limit_cycles, input string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (next_interval < interval || !first_seen) begin
      @(negedge clk);
      if (cycle > limit) fail($sformatf("%s: no beat of the profile of interval %0d within %0d cycles", what, interval, limit_cycles));
    end
  endtask

  // nothing may be on the stream, and every profile up to the stopped interval must have been sent
  task automatic expect_stream_idle(input string what, input string action, input int profiles);
    if (got.size() > 0 || first_seen || m_axis_tvalid)
      fail($sformatf("%s: PROFILE_BUSY read 0 and %s would cut the stream, with m_axis_tvalid %b and %0d beats of the profile of interval %0d taken (%s)",
                     what, action, m_axis_tvalid, got.size(), next_interval, STOP_RULE));
    if (next_interval != profiles)
      fail($sformatf("%s: PROFILE_BUSY read 0 with %0d of the %0d profiles of the stopped session sent (%s)",
                     what, next_interval, profiles, STOP_RULE));
  endtask

  // The profile of interval stopped-1 is held back by m_axis_tready low from its first beat until the
  // stopped interval has been finished, so that this one queues behind it. Meanwhile the firmware
  // writes STOP in the stopped interval, waits for RUNNING 0 and polls PROFILE_BUSY until it reads 0.
  // The stream then runs with random back-pressure. At least one read must find PROFILE_BUSY set
  // while the queued profile alone was owed.
  task automatic stop_and_drain(input string what, input int stopped, input string action);
    bit [31:0] value;
    realtime limit;
    int queued_reads;
    wait_profile(stopped - 1, 3 * 1536 + 3000, what);
    ready_mode = 2;
    wait_samples(stopped * interval_samples + 40 + random_below(120));
    reg_write(COMMAND, STOP);
    samples_wanted = (stopped + 1) * interval_samples;
    queued_reads = 0;
    fork
      begin
        wait_samples(samples_wanted);
        junk = 1'b1;
        while (cycle < sample_edge[samples_wanted - 1] + LATENCY_LIMIT + 100) @(negedge clk);
        ready_mode = 4;
      end
      begin
        wait_status(RUNNING, 32'h0, 1536 / 5 + 30, "STOP: RUNNING clears after the last sample of the interval");
        limit = $realtime + 6000.0 * RING_PERIOD;
        forever begin
          reg_read(STATUS, value);
          if (!(value & PROFILE_BUSY)) break;
          if (busy_judgement == 1 && next_interval == stopped && got.size() > 0) queued_reads = queued_reads + 1;
          if ($realtime > limit) fail($sformatf("%s: PROFILE_BUSY still set 6000 ring_clk cycles after STOP (%s)", what, STOP_RULE));
        end
      end
    join
    expect_stream_idle(what, action, stopped + 1);
    $display("note: %s, PROFILE_BUSY read 0 %0d clk cycles after the last beat, with %0d reads of it set while the queued profile was owed",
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
    ready_mode = 0;
  endtask

  // The same sequence when the stopped interval's profile is the only one owed: the profile before it
  // has been sent under random back-pressure before RUNNING reads 0. The firmware's first PROFILE_BUSY
  // read then comes before the stopped interval has been finished. Seen to fail on this RTL.
  task automatic run_stop_single();
    Setting setting;
    bit [31:0] value;
    realtime limit;
    latency_rule = 1'b0;
    ready_percent = 60;
    ready_mode = 4;
    for (int round = 0; round < 2; round++) begin
      string what;
      what = round == 0 ? "a STOP with one profile owed, before a core reset" : "a STOP with one profile owed, before BIST";
      setting = random_setting(128, 2);
      setup_setting(setting);
      start_core(100000);
      wait_samples(interval_samples + 40 + random_below(120));
      reg_write(COMMAND, STOP);
      samples_wanted = 2 * interval_samples;
      wait_samples(samples_wanted);
      junk = 1'b1;
      wait_status(RUNNING, 32'h0, 30, "STOP: RUNNING clears after the last sample of the interval");
      limit = $realtime + 6000.0 * RING_PERIOD;
      do begin
        reg_read(STATUS, value);
        if ($realtime > limit) fail($sformatf("%s: PROFILE_BUSY still set 6000 ring_clk cycles after STOP (%s)", what, STOP_RULE));
      end while (value & PROFILE_BUSY);
      $display("note: %s, PROFILE_BUSY read 0 %0d clk cycles after the last sample, with %0d profiles sent and %0d beats taken",
               what, int'((byte4_time - sample_time[samples_wanted - 1]) / period_ns), next_interval, got.size());
      expect_stream_idle(what, round == 0 ? "a core reset" : "BIST", 2);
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

  // watchdog
  initial begin
    #5ms;
    fail("watchdog: the run did not end within 5 ms");
  end

  function automatic void seed_random(string name);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h0101_0101};
    for (int c = 0; c < name.len(); c++) rng_state = (rng_state ^ 64'(name[c])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 64'h0) rng_state = 64'h1;
  endfunction

  // the next run of a list starts from a core reset, with the bench's modes as at power-up
  task automatic next_run();
    quiet(200);
    assert_core_reset();
    repeat (4) @(negedge ring_clk);
    release_core_reset();
    junk = 1'b0;
    ready_mode = 0;
    ready_percent = 60;
    latency_rule = 1'b1;
    drops_allowed = 1'b0;
    keep_profiles = 1'b0;
    report_takes = 1'b0;
    case_check = 1'b0;
    pattern = 0;
    spacing = 6;
    wait_status(CORE_IN_RESET | RUNNING, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    clear_sticky();
  endtask

  initial begin
    string runs[$];
    string list;
    int begin_at;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    begin_at = 0;
    for (int c = 0; c <= list.len(); c++) begin
      if (c == list.len() || list[c] == ",") begin
        runs.push_back(list.substr(begin_at, c - 1));
        begin_at = c + 1;
      end
    end
    test_name = runs[0];
    seed_random(test_name);
    power_up();
    if (test_name != "ring") clear_sticky();
    foreach (runs[index]) begin
      if (index > 0) begin
        next_run();
        test_name = runs[index];
        seed_random(test_name);
      end
      run_one();
    end
    finish_run();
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
      "model_case": run_model_case();
      "drain_stop": run_drain_stop();
      "stop_single": run_stop_single();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
