`timescale 1ns/1ps

module quenda_corr_f144_tb;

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

  localparam bit [31:0] START  = 32'h1;
  localparam bit [31:0] STOP   = 32'h2;
  localparam bit [31:0] COMMIT = 32'h4;
  localparam bit [31:0] SWAP   = 32'h8;

  localparam bit [31:0] RUNNING        = 32'h001;
  localparam bit [31:0] CORE_IN_RESET  = 32'h002;
  localparam bit [31:0] COMMIT_PENDING = 32'h004;
  localparam bit [31:0] CODE_VALID     = 32'h008;
  localparam bit [31:0] BIST_ACTIVE    = 32'h040;
  localparam bit [31:0] BIST_DONE      = 32'h080;
  localparam bit [31:0] BIST_FAIL      = 32'h100;

  localparam bit [31:0] OVERRUN         = 32'h1;
  localparam bit [31:0] DROPPED         = 32'h2;
  localparam bit [31:0] CORE_RESET_SEEN = 32'h4;

  localparam int LANES = 48;
  localparam int BINS = 6 * LANES;
  localparam int BEATS = 2 * BINS;
  localparam real RING_PERIOD = 40.0;
  localparam int LATENCY_LIMIT = 460;

  // ready patterns of the sink
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_GAPS   = 3;
  localparam int READY_AFTER  = 4;
  localparam int READY_STALL  = 5;
  localparam int READY_RANDOM = 6;
  localparam int READY_BURSTS = 7;

  class Setting;
    int length;
    int repetitions;
    int offset;
    bit [63:0] sign0;
    bit [63:0] sign1;
    bit [63:0] code [64];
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

  quenda_corr_f144 dut (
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

  string test_name = "toggle";
  int seed = 1;
  real period_ns = 6.944;
  longint cycle = 0;
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  // a variable loop bound, because Verilator copies a constant 64-step loop into every caller
  int word_count = 64;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.944;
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

  function automatic Setting random_setting(int length, int repetitions);
    Setting setting;
    setting = new();
    setting.length = length;
    setting.repetitions = repetitions;
    setting.offset = random_below(4096);
    setting.sign0 = random64();
    setting.sign1 = random64();
    for (int w = 0; w < word_count; w++) setting.code[w] = random64();
    return setting;
  endfunction

  // session: samples counted by the core since the last accepted start
  Setting active;
  bit [23:0] samples[$];
  longint sample_edge[$];
  int interval_samples = 0;
  int samples_wanted = 0;
  int spacing = 6;
  int spacing_count = 0;
  bit feeding = 1'b0;
  bit junk = 1'b0;

  always @(negedge clk) begin
    bit [31:0] noise;
    bit [23:0] value;
    noise = random32();
    value = noise[23:0];
    adc_valid = 1'b0;
    adc_i = value[11:0];
    adc_q = value[23:12];
    if (spacing_count > 0) spacing_count = spacing_count - 1;
    if (feeding && samples.size() >= samples_wanted) feeding = 1'b0;
    if ((feeding || junk) && spacing_count == 0) begin
      if (feeding) begin
        samples.push_back(value);
        sample_edge.push_back(cycle + 1);
      end
      adc_valid = 1'b1;
      spacing_count = spacing;
    end
  end

  // reference of the profile arithmetic, as the sign-off bench computes it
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
  bit sink_armed = 1'b0;
  bit stream_open = 1'b0;
  string closed_reason = "a beat is presented with no session running";
  int profile_limit = 32'h7FFF_FFFF;
  string limit_reason = "";
  int next_interval = 0;
  bit in_profile = 1'b0;
  int taken = 0;
  longint first_edge = 0;
  longint previous_profile_end = 0;
  bit [63:0] expected[$];
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit [63:0] previous_data = 64'h0;
  bit [1:0] previous_user = 2'b00;
  bit previous_last = 1'b0;
  bit cut_pending = 1'b0;
  bit cut_fell = 1'b0;
  longint cut_deadline = 0;
  string cut_reason = "";
  int latency_last = 0;
  int latency_max = 0;
  int latency_checked = 0;
  int total_profiles = 0;
  longint total_beats = 0;
  longint total_stalled = 0;
  int total_cut = 0;

  bit watch_armed = 1'b0;
  bit watch_hit = 1'b0;
  int watch_interval = 0;
  int watch_index = 0;

  int ready_mode = READY_HIGH;
  int toggle_phase = 0;
  int gap_period = 4;
  int gap_phase = 0;
  int gap_length = 1;
  int gap_left = 0;
  int gap_index = -1;
  bit idle_low = 1'b0;
  int after_delay = 0;
  int after_low = 0;
  int stall_at = 0;
  int stall_length = 0;
  int stall_left = 0;
  bit stall_armed = 1'b0;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_level = 1'b1;

  // per profile: low while idle, cycles high after valid rises, then cycles low
  localparam int AFTER_PLAN [10][3] = '{'{0, 1, 1}, '{0, 1, 2}, '{0, 1, 3}, '{0, 1, 8}, '{0, 0, 1},
                                       '{0, 0, 2}, '{1, 0, 1}, '{1, 0, 2}, '{0, 2, 1}, '{0, 2, 2}};
  // the beat held for the long stall, -1 for low from before the first beat
  localparam int STALL_PLAN [7] = '{-1, 0, 1, 2, BINS - 1, BINS, BEATS - 1};
  localparam int RANDOM_PLAN [6] = '{85, 85, 60, 60, 40, 40};

  function automatic string beat_name(int index);
    return $sformatf("beat %0d (channel %0d bin %0d)", index, index / BINS, index % BINS);
  endfunction

  // the beats of the next profile, for the pattern of its interval
  function automatic void plan_profile(int interval);
    gap_left = 0;
    gap_index = -1;
    stall_left = 0;
    stall_armed = 1'b0;
    case (test_name)
      "toggle": begin
        ready_mode = READY_TOGGLE;
        toggle_phase = interval % 2;
      end
      "gaps": begin
        ready_mode = READY_GAPS;
        gap_period = 4;
        gap_phase = interval % 4;
        gap_length = 1 + (interval / 4) % 2;
      end
      "ready_after_valid": begin
        ready_mode = READY_AFTER;
        idle_low = AFTER_PLAN[interval % 10][0] != 0;
        after_delay = AFTER_PLAN[interval % 10][1];
        after_low = AFTER_PLAN[interval % 10][2];
      end
      "stall_long": begin
        ready_mode = READY_STALL;
        stall_at = STALL_PLAN[interval % 7];
        stall_length = 2000;
        stall_armed = 1'b1;
      end
      "random": begin
        ready_mode = interval < 6 ? READY_RANDOM : READY_BURSTS;
        ready_percent = RANDOM_PLAN[interval % 6];
      end
      default: ;
    endcase
  endfunction

  function automatic bit sink_ready();
    bit offer;
    int age;
    offer = m_axis_tvalid === 1'b1;
    age = in_profile ? int'(cycle + 1 - first_edge) : 0;
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_TOGGLE: return 1'(cycle + toggle_phase);
      READY_GAPS: begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          return 1'b0;
        end
        if (offer && taken % gap_period == gap_phase && gap_index != taken) begin
          gap_index = taken;
          gap_left = gap_length - 1;
          return 1'b0;
        end
        return 1'b1;
      end
      READY_AFTER: begin
        if (!offer && !in_profile) return !idle_low;
        if (age < after_delay) return 1'b1;
        return age >= after_delay + after_low;
      end
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          return 1'b0;
        end
        if (stall_armed && (stall_at < 0 || (offer && taken == stall_at))) begin
          if (offer) begin
            stall_armed = 1'b0;
            stall_left = stall_length - 1;
          end
          return 1'b0;
        end
        return 1'b1;
      end
      READY_RANDOM: return random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_left = 1 + random_below(12);
          burst_level = random_below(2) == 0;
        end
        burst_left = burst_left - 1;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void start_profile();
    int interval;
    longint last_edge;
    interval = next_interval;
    if (interval >= profile_limit) fail(limit_reason);
    if (interval_samples == 0 || (interval + 1) * interval_samples > samples.size())
      fail($sformatf("a profile began for interval %0d, whose samples have not all been sent (%0d of %0d)",
                     interval, samples.size() - interval * interval_samples, interval_samples));
    last_edge = sample_edge[(interval + 1) * interval_samples - 1];
    latency_last = int'(first_edge - last_edge);
    if (latency_last <= 0)
      fail($sformatf("the profile of interval %0d began %0d cycles before its last sample", interval, -latency_last));
    if (previous_profile_end < last_edge) begin
      if (latency_last > LATENCY_LIMIT)
        fail($sformatf("interval %0d: %0d cycles from its last sample to the first beat of its profile, above the limit of %0d (Profile stream)",
                       interval, latency_last, LATENCY_LIMIT));
      if (latency_last > latency_max) latency_max = latency_last;
      latency_checked = latency_checked + 1;
    end
    predict(active, interval * interval_samples, BINS, word_count, samples, expected);
  endfunction

  function automatic string beat_hint(int index);
    for (int other = index - 3; other <= index + 3; other++) begin
      if (other != index && other >= 0 && other < BEATS && m_axis_tdata === expected[other])
        return other < index ? $sformatf(", which is beat %0d again", other)
                             : $sformatf(", which is beat %0d, so a beat was lost", other);
    end
    return "";
  endfunction

  function automatic void take_beat();
    bit [1:0] user;
    bit last;
    user = {taken % BINS == 0, taken >= BINS};
    last = taken % BINS == BINS - 1;
    if (m_axis_tdata !== expected[taken])
      fail($sformatf("interval %0d, %s: got tdata 0x%016h, expected 0x%016h%s (Profile stream)",
                     next_interval, beat_name(taken), m_axis_tdata, expected[taken], beat_hint(taken)));
    if (m_axis_tuser !== user || m_axis_tlast !== last)
      fail($sformatf("interval %0d, %s carries tuser %b tlast %b, expected tuser %b tlast %b (Profile stream)",
                     next_interval, beat_name(taken), m_axis_tuser, m_axis_tlast, user, last));
    taken = taken + 1;
    total_beats = total_beats + 1;
    if (taken == BEATS) begin
      in_profile = 1'b0;
      taken = 0;
      next_interval = next_interval + 1;
      total_profiles = total_profiles + 1;
      previous_profile_end = cycle + 1;
      plan_profile(next_interval);
    end
  endfunction

  // the profile on its way is given up, and no beat may follow until the next session
  function automatic void close_stream(string reason);
    if (in_profile || taken > 0) total_cut = total_cut + 1;
    in_profile = 1'b0;
    taken = 0;
    stream_open = 1'b0;
    closed_reason = reason;
    previous_valid = 1'b0;
  endfunction

  function automatic void sink_step(bit ready);
    if (scan_out != 8'h00) fail($sformatf("scan_out is 0x%02h in functional mode (Test)", scan_out));
    if (!rst_n) begin
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b while rst_n is low (Resets)", m_axis_tvalid));
      previous_valid = 1'b0;
      return;
    end
    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail($sformatf("m_axis_tvalid is %b after reset", m_axis_tvalid));
    // The request passes a synchronizer, so beats may still come in the first cycles after it, and
    // each must be right. A beat that falls may not come back.
    if (cut_pending) begin
      if (cycle > cut_deadline) begin
        if (m_axis_tvalid) fail("m_axis_tvalid is still high 12 cycles after mbist_en rose (Memory BIST)");
        cut_pending = 1'b0;
        close_stream(cut_reason);
        return;
      end
      if (m_axis_tvalid && cut_fell)
        fail($sformatf("m_axis_tvalid rose again after it fell for memory BIST, with %s of interval %0d (Memory BIST)",
                       beat_name(taken), next_interval));
      if (!m_axis_tvalid && previous_valid) cut_fell = 1'b1;
    end else if (previous_valid && !previous_ready) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before %s of interval %0d was taken (Profile stream)", beat_name(taken), next_interval));
      if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last)
        fail($sformatf("%s of interval %0d changed while m_axis_tready was low (Profile stream)", beat_name(taken), next_interval));
    end
    if (m_axis_tvalid) begin
      if (!stream_open) fail(closed_reason);
      if (!in_profile) begin
        in_profile = 1'b1;
        first_edge = cycle + 1;
        start_profile();
      end
      if (watch_armed && next_interval == watch_interval && taken >= watch_index) begin
        watch_armed = 1'b0;
        watch_hit = 1'b1;
      end
      if (ready) take_beat();
      else total_stalled = total_stalled + 1;
    end
    previous_valid = m_axis_tvalid;
    previous_ready = ready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = sink_ready();
    if (sink_armed) sink_step(ready);
    m_axis_tready = ready;
  end

  // ring controller
  function automatic void build_frame(output bit [7:0] frame[$], input int operation, input int address, input bit [31:0] data);
    frame = {};
    frame.push_back(8'h00);
    frame.push_back(8'(operation));
    frame.push_back(8'(address >> 8));
    frame.push_back(8'(address));
    frame.push_back(data[31:24]);
    frame.push_back(data[23:16]);
    frame.push_back(data[15:8]);
    frame.push_back(data[7:0]);
    frame.push_back(8'h00);
  endfunction

  // want_error: 0 accepted, 1 refused
  task automatic access(input int operation, input int address, input bit [31:0] data, input int want_error,
                        output bit [31:0] value);
    bit [7:0] frame[$];
    bit [7:0] reply[$];
    bit [31:0] noise;
    bit error;
    build_frame(frame, operation, address, data);
    for (int c = 0; c <= frame.size(); c++) begin
      @(negedge ring_clk);
      if (c > 0 && ring_out_valid === 1'b1) reply.push_back(ring_out_data);
      noise = random32();
      ring_in_valid = c < frame.size();
      ring_in_data = c < frame.size() ? frame[c] : noise[7:0];
    end
    if (reply.size() != 9 || reply[0] !== 8'h80)
      fail($sformatf("ring: the access of 0x%04h came back as %0d bytes (Frames)", address, reply.size()));
    error = reply[8][0];
    value = {reply[4], reply[5], reply[6], reply[7]};
    if (want_error == 0 && error) fail($sformatf("ring: the %s of 0x%04h was refused", operation == 0 ? "read" : "write", address));
    if (want_error == 1 && !error) fail($sformatf("ring: the %s of 0x%04h was accepted but must be refused", operation == 0 ? "read" : "write", address));
  endtask

  task automatic reg_read(input int address, output bit [31:0] value);
    access(0, address, 32'h0, 0, value);
  endtask

  task automatic reg_write(input int address, input bit [31:0] data);
    bit [31:0] value;
    access(1, address, data, 0, value);
  endtask

  task automatic expect_register(input int address, input bit [31:0] mask, input bit [31:0] want, input string rule);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h (%s)", address, value, want, mask, rule));
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] want, input int ring_cycles, input string rule);
    bit [31:0] value;
    realtime limit;
    limit = $realtime + ring_cycles * RING_PERIOD;
    forever begin
      reg_read(STATUS, value);
      if ((value & mask) == want) break;
      if ($realtime > limit)
        fail($sformatf("STATUS is 0x%03h, still not 0x%03h under mask 0x%03h after %0d ring_clk cycles (%s)",
                       value, want, mask, ring_cycles, rule));
    end
  endtask

  // loading, commit and start
  task automatic setup_setting(Setting setting);
    for (int w = 0; w < setting.length / 64; w++) begin
      reg_write(CODE_BASE + 8 * w, setting.code[w][31:0]);
      reg_write(CODE_BASE + 8 * w + 4, setting.code[w][63:32]);
    end
    reg_write(CODE_LENGTH, 32'(setting.length / 64 - 1));
    reg_write(REPETITIONS, 32'(setting.repetitions - 1));
    reg_write(OFFSET, 32'(setting.offset));
    reg_write(SIGN0_LO, setting.sign0[31:0]);
    reg_write(SIGN0_HI, setting.sign0[63:32]);
    reg_write(SIGN1_LO, setting.sign1[31:0]);
    reg_write(SIGN1_HI, setting.sign1[63:32]);
    reg_write(COMMAND, COMMIT | SWAP);
    wait_status(COMMIT_PENDING, 32'h0, 60, "Commit and code swap: the core takes a commit at once when it is not running");
    active = setting;
  endtask

  // The core counts every valid sample after the START, so none is sent from the START until
  // RUNNING is seen.
  task automatic start_session(int intervals);
    junk = 1'b0;
    spacing = 6;
    reg_write(COMMAND, START);
    wait_status(RUNNING, RUNNING, 30, "Commands: START sets RUNNING");
    samples = {};
    sample_edge = {};
    interval_samples = active.length * active.repetitions;
    next_interval = 0;
    in_profile = 1'b0;
    taken = 0;
    previous_profile_end = 0;
    profile_limit = 32'h7FFF_FFFF;
    stream_open = 1'b1;
    closed_reason = "";
    plan_profile(0);
    samples_wanted = intervals * interval_samples;
    feeding = 1'b1;
  endtask

  task automatic wait_profiles(int count, int limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (next_interval < count) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("%s: %0d of %0d profiles after %0d cycles, %0d samples sent", what, next_interval, count, limit_cycles, samples.size()));
    end
  endtask

  task automatic wait_cycle(longint moment);
    while (cycle < moment) @(negedge clk);
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) @(negedge clk);
    if (in_profile) fail($sformatf("a profile is still on the stream (%0d beats taken) where none is expected", taken));
  endtask

  // every interval of the session had its profile, none was dropped and no sample was lost
  task automatic expect_clean(string what);
    expect_register(STICKY, OVERRUN | DROPPED, 32'h0, {what, ": no overrun or dropped interval"});
    expect_register(DROP_COUNT, 32'hFFFF, 32'h0, {what, ": no dropped interval"});
  endtask

  task automatic power_up();
    repeat (4) @(negedge ring_clk);
    sink_armed = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_register(ID, 32'hFFFF_00FF, {16'h5143, 8'h00, 8'(LANES)}, "Registers: ID");
    wait_status(CORE_IN_RESET | RUNNING, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
    reg_write(STICKY, 32'hF);
  endtask

  // core reset asserted asynchronously, just after a clock edge so that no beat is half taken
  task automatic assert_core_reset(string reason);
    @(posedge clk);
    #(0.5 + random_below(20) / 10.0);
    rst_n = 1'b0;
    feeding = 1'b0;
    junk = 1'b1;
    close_stream(reason);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(CORE_IN_RESET, 32'h0, 30, "CORE_IN_RESET clears a few cycles after rst_n rises");
  endtask

  // runs
  task automatic run_pattern(int length, int repetitions, int intervals);
    Setting setting;
    setting = random_setting(length, repetitions);
    setup_setting(setting);
    start_session(intervals);
    wait_profiles(intervals, (intervals + 1) * interval_samples * 6 + 3000, test_name);
    quiet(100);
    expect_clean(test_name);
  endtask

  // Memory BIST is raised a set number of cycles after the last sample of an interval, early in
  // the replay of its last segment and again while its last bins are written. Each test must pass,
  // and the first interval after it must give the whole profile of its own samples alone.
  localparam int BIST_BACK [4] = '{100, 60, 40, 24};

  task automatic run_bist_in_flight();
    Setting setting;
    int offsets[$];
    int latency;
    longint last_edge;
    longint limit;
    bit [31:0] value;
    setting = random_setting(64, 4);
    setup_setting(setting);
    start_session(2);
    wait_profiles(1, 3 * interval_samples * 6 + 3000, "bist_in_flight, first interval");
    latency = latency_last;
    offsets = '{0, 1, 2, 3, 100, 200, 300};
    foreach (BIST_BACK[c]) offsets.push_back(latency - BIST_BACK[c]);
    for (int back = 16; back >= 0; back--) offsets.push_back(latency - back);
    foreach (offsets[c]) begin
      wait_samples_done();
      last_edge = sample_edge[2 * interval_samples - 1];
      wait_cycle(last_edge + offsets[c]);
      #(random_below(20) / 10.0);
      if (next_interval != 1) fail($sformatf("the profile of interval 0 has not been sent before the test at offset %0d", offsets[c]));
      mbist_en = 1'b1;
      cut_pending = 1'b1;
      cut_fell = 1'b0;
      cut_deadline = cycle + 12;
      cut_reason = $sformatf("a beat is presented during memory BIST raised %0d cycles after the last sample of interval 1, or after it before the next START (Memory BIST)",
                             offsets[c]);
      profile_limit = 2;
      limit_reason = "a second profile began for interval 1 after memory BIST was raised (Memory BIST)";
      junk = 1'b1;
      limit = cycle + 20000;
      while (mbist_done !== 1'b1) begin
        @(negedge clk);
        if (cycle > limit) fail($sformatf("mbist_done did not rise within 20000 cycles of mbist_en, raised %0d cycles after the last sample", offsets[c]));
      end
      repeat (4) @(negedge clk);
      if (mbist_fail !== 1'b0)
        fail($sformatf("mbist_fail is %b after memory BIST raised %0d cycles after the last sample of an interval (Memory BIST)", mbist_fail, offsets[c]));
      wait_status(BIST_ACTIVE | BIST_DONE | BIST_FAIL | CODE_VALID | RUNNING, BIST_ACTIVE | BIST_DONE, 30, "Memory BIST status");
      expect_register(BIST_FAIL_MAP, 32'hFFF, 32'h0, $sformatf("BIST_FAIL_MAP with good memories, BIST raised %0d cycles after the last sample", offsets[c]));
      if (cut_pending) fail("m_axis_tvalid did not fall during memory BIST (Memory BIST)");
      @(negedge clk);
      mbist_en = 1'b0;
      wait_status(BIST_ACTIVE | BIST_DONE, 32'h0, 40, "Memory BIST: the core is released when mbist_en falls");
      setting = random_setting(64, 4);
      setup_setting(setting);
      start_session(2);
      wait_profiles(1, 3 * interval_samples * 6 + 3000, $sformatf("the first interval after memory BIST raised %0d cycles after the last sample", offsets[c]));
    end
    wait_profiles(2, 3 * interval_samples * 6 + 3000, "bist_in_flight, the last session");
    quiet(100);
    expect_clean(test_name);
    $display("note: memory BIST raised at %0d offsets from the last sample of an interval, up to %0d cycles (the first beat came after %0d)",
             offsets.size(), offsets[offsets.size() - 1], latency);
  endtask

  task automatic wait_samples_done();
    while (samples.size() < samples_wanted) @(negedge clk);
  endtask

  // wait until the beat given is held on the stream with m_axis_tready low
  task automatic wait_stalled(int index, int cycles);
    int held;
    held = 0;
    while (held < cycles) begin
      @(negedge clk);
      if (in_profile && taken == index && m_axis_tvalid === 1'b1 && !m_axis_tready) held = held + 1;
      else held = 0;
    end
  endtask

  // A core reset while beats of the second profile wait on a stalled stream: m_axis_tvalid must fall
  // at once and stay low, with m_axis_tready low and then high, until the next session, whose first
  // profile must be whole.
  task automatic run_reset_stalled();
    Setting setting;
    int positions[7] = '{0, 1, 2, 3, BINS - 1, BINS, BEATS - 1};
    foreach (positions[c]) begin
      setting = random_setting(64, 4);
      setup_setting(setting);
      start_session(3);
      wait_profiles(1, 2 * interval_samples * 6 + 3000, "the first profile after a core reset");
      ready_mode = READY_STALL;
      stall_at = positions[c];
      stall_length = 32'h7FFF_FFFF;
      stall_armed = 1'b1;
      wait_stalled(positions[c], 8 + random_below(8));
      assert_core_reset($sformatf("a beat appeared after a core reset with %s waiting, before the next START (Resets)", beat_name(positions[c])));
      repeat (10) @(negedge ring_clk);
      release_core_reset();
      ready_mode = READY_LOW;
      quiet(100);
      ready_mode = READY_HIGH;
      quiet(600);
      expect_register(STICKY, CORE_RESET_SEEN, CORE_RESET_SEEN, "Resets: CORE_RESET_SEEN");
      reg_write(STICKY, 32'hF);
    end
    run_pattern(64, 4, 2);
    $display("note: core reset with beats %0d, %0d, %0d, %0d, %0d, %0d and %0d waiting", positions[0], positions[1], positions[2],
             positions[3], positions[4], positions[5], positions[6]);
  endtask

  // An overrun while beats of the draining profile wait: that profile must complete whole once
  // m_axis_tready rises, the abandoned interval must send nothing, and the next start must be whole.
  task automatic run_overrun_stalled();
    Setting setting;
    int positions[4] = '{0, 1, 2, BINS + 11};
    setting = random_setting(128, 4);
    setup_setting(setting);
    foreach (positions[c]) begin
      start_session(2);
      ready_mode = READY_STALL;
      stall_at = positions[c];
      stall_length = 32'h7FFF_FFFF;
      stall_armed = 1'b1;
      wait_stalled(positions[c], 8);
      profile_limit = 1;
      limit_reason = "a profile began for interval 1, which the overrun abandoned (Overrun)";
      spacing = 2;
      wait_status(RUNNING, 32'h0, 80, "Overrun clears RUNNING");
      if (samples.size() >= 2 * interval_samples) fail("samples two cycles apart caused no overrun within the interval");
      feeding = 1'b0;
      spacing = 6;
      junk = 1'b1;
      expect_register(STICKY, OVERRUN, OVERRUN, "Overrun sets OVERRUN");
      if (taken != positions[c]) fail($sformatf("%0d beats taken while m_axis_tready was low from beat %0d", taken, positions[c]));
      ready_mode = READY_HIGH;
      wait_profiles(1, 3000, "the profile that drained during the overrun");
      quiet(2000);
      reg_write(STICKY, OVERRUN);
      expect_register(STICKY, OVERRUN, 32'h0, "OVERRUN clears when written with 1");
    end
    start_session(2);
    wait_profiles(2, 3 * interval_samples * 6 + 3000, "overrun_stalled, after the last overrun");
    quiet(100);
    expect_clean(test_name);
  endtask

  // Ring resets while a profile streams under random back-pressure: the core keeps its context and
  // no beat may change.
  task automatic run_ring_reset_stream();
    Setting setting;
    int positions[5] = '{0, 150, BINS - 1, BINS, BEATS - 1};
    bit [31:0] value;
    setting = random_setting(64, 4);
    setup_setting(setting);
    start_session(6);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    foreach (positions[c]) begin
      watch_interval = c;
      watch_index = positions[c];
      watch_hit = 1'b0;
      watch_armed = 1'b1;
      while (!watch_hit) @(negedge clk);
      #(random_below(30) / 10.0);
      ring_rst_n = 1'b0;
      repeat (3 + random_below(6)) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
    end
    wait_profiles(6, 7 * interval_samples * 6 + 3000, test_name);
    reg_read(STATUS, value);
    if (!(value & RUNNING) || (value & CODE_VALID))
      fail($sformatf("STATUS reads 0x%03h after ring resets, expected RUNNING set and CODE_VALID clear (Resets)", value));
    quiet(100);
    expect_clean(test_name);
  endtask

  task automatic seed_random(string name);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h0101_0101};
    for (int c = 0; c < name.len(); c++) rng_state = (rng_state ^ 64'(name[c])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 64'h0) rng_state = 64'h1;
  endtask

  task automatic next_case();
    quiet(200);
    assert_core_reset("a beat is presented between two cases");
    ring_rst_n = 1'b0;
    junk = 1'b0;
    ready_mode = READY_HIGH;
    repeat (4) @(negedge ring_clk);
    power_up();
  endtask

  task automatic run_one();
    case (test_name)
      "toggle": run_pattern(64, 4, 4);
      "gaps": run_pattern(64, 4, 8);
      "ready_after_valid": run_pattern(64, 4, 10);
      "stall_long": run_pattern(128, 4, 7);
      "random": run_pattern(128, 4, 8);
      "bist_in_flight": run_bist_in_flight();
      "reset_stalled": run_reset_stalled();
      "overrun_stalled": run_overrun_stalled();
      "ring_reset_stream": run_ring_reset_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // +test=NAME[:SEED],... runs the cases in turn, each with its own seed or that of +seed
  initial begin
    string runs[$];
    int seeds[$];
    string list;
    int begin_at;
    int default_seed;
    if (!$value$plusargs("test=%s", list)) list = "toggle";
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

    // watchdog, 3 ms a case
    fork
      begin
        #(3.0e6 * runs.size());
        fail($sformatf("watchdog: the run did not end within %0d ms", 3 * runs.size()));
      end
    join_none

    foreach (runs[index]) begin
      test_name = runs[index];
      seed = seeds[index];
      seed_random(test_name);
      if (index == 0) power_up();
      else next_case();
      run_one();
    end
    quiet(200);
    $display("summary %s: %0d profiles checked, %0d beats, %0d cycles with a beat held, %0d profiles cut, latency %0d cycles at most over %0d profiles",
             list, total_profiles, total_beats, total_stalled, total_cut, latency_max, latency_checked);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
