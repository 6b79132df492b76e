module replay_sequencer #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // sample input
  input  logic        running,
  input  logic        start_pulse,
  input  logic        segment_done,
  input  logic        segment_buffer,
  input  logic        overrun,
  input  logic        overrun_discard_waiting,
  input  logic        overrun_abort_replay,
  output logic [1:0]  buffer_busy,
  output logic        interval_length_valid,
  output logic [12:0] interval_length,

  // sample buffer reads act at the next edge
  output logic [1:0]  sample_read_request,
  output logic [5:0]  sample_read_address,
  output logic        sample_select,

  // lanes and shadow chain
  output logic        lane_enable,
  output logic        lane_restart,
  output logic        shadow_dump,
  output logic        shadow_shift,

  // code window
  output logic        window_reset,
  output logic        window_prepare,
  output logic [5:0]  window_word,
  output logic [5:0]  window_offset,
  output logic [5:0]  window_last_word,
  output logic        window_buffer,
  input  logic        window_idle,
  input  logic        window_prepared,
  output logic        window_load,
  output logic        window_shift,

  // commit offer, stable while commit_valid is high
  input  logic        commit_valid,
  input  logic [5:0]  commit_code_length,
  input  logic [5:0]  commit_repetitions,
  input  logic [11:0] commit_offset,
  input  logic [63:0] commit_sign_0,
  input  logic [63:0] commit_sign_1,
  input  logic        commit_swap,
  output logic        commit_take,
  output logic        active_code_buffer,
  output logic        swap_waiting,

  // accumulate loops
  input  logic [1:0]  buffer_draining,
  output logic [1:0]  bin_read_request,
  output logic [8:0]  bin_read_address,
  output logic        bin_write,
  output logic        bin_buffer,
  output logic        bin_first,
  output logic [8:0]  bin_address,
  output logic        bin_negate_0,
  output logic        bin_negate_1,
  output logic        freeze,
  output logic        freeze_buffer,
  output logic        interval_accumulates,
  output logic [15:0] drop_count
);

  // sign_quotient and sign_remainder hold k*D+s-q(offset) as quotient mod M and remainder mod D,
  // base_word and base_offset the window base chip of group 0
  typedef struct packed {
    logic       first;
    logic       last;
    logic [5:0] segment;
    logic [5:0] repetition;
    logic [5:0] sign_quotient;
    logic [5:0] sign_remainder;
    logic [5:0] base_word;
    logic [5:0] base_offset;
    logic [5:0] range_low;
    logic [5:0] last_word;
    logic [5:0] last_repetition;
    logic       code_buffer;
    logic       accumulator_buffer;
    logic       accumulate;
    logic       use_commit;
  } segment_context_t;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_DIVIDE_RANGE,
    SETUP_RANGE_DONE,
    SETUP_DIVIDE_SIGN,
    SETUP_SIGN_DONE,
    SETUP_MULTIPLY
  } setup_phase_t;

  // applied configuration
  logic [5:0]  applied_code_length;
  logic [5:0]  applied_repetitions;
  logic [11:0] applied_offset;
  logic [63:0] applied_sign_0;
  logic [63:0] applied_sign_1;
  logic        applied_buffer;

  // commit taken at the choice, applied when its interval starts
  logic [5:0]  staged_code_length;
  logic [5:0]  staged_repetitions;
  logic [11:0] staged_offset;
  logic [63:0] staged_sign_0;
  logic [63:0] staged_sign_1;

  // replay state, the request now in the sample buffer registers
  logic        active;
  logic [2:0]  group;
  logic [5:0]  step;
  logic        replay_buffer;
  logic [1:0]  full;
  logic        newest;

  segment_context_t replay;
  segment_context_t next;
  segment_context_t continuation;
  segment_context_t chosen;
  logic        next_valid;
  logic        next_ready;
  logic        next_prepared;

  logic        start_choice_pending;
  logic        commit_used;
  logic        commit_taken;
  logic [1:0]  accumulating;
  logic [5:0]  prepared_word;
  logic [5:0]  prepared_offset;

  // interval setup
  setup_phase_t setup_phase;
  logic [2:0]  setup_step;
  logic [6:0]  setup_dividend;
  logic [6:0]  setup_divisor;
  logic [6:0]  setup_remainder;
  logic [6:0]  setup_quotient;
  logic [12:0] setup_product;
  logic [6:0]  setup_words;
  logic [6:0]  setup_repetitions;
  logic [5:0]  setup_low_offset;
  logic [6:0]  trial;
  logic        trial_fits;
  logic [6:0]  remainder_next;
  logic [6:0]  quotient_next;
  logic [5:0]  range_remainder;
  logic [6:0]  sign_dividend;
  logic [12:0] product_next;

  // pipeline toward lanes, window and shadow chain
  logic        lane_valid_1;
  logic        lane_restart_1;
  logic        lane_buffer_1;
  logic        lane_valid_2;
  logic        lane_restart_2;

  // group tokens, bin emission and sign tracker
  logic        token_valid;
  logic [2:0]  token_group;
  logic        token_accumulate;
  logic        token_first;
  logic        token_last;
  logic        token_buffer;
  logic        emit_active;
  logic [5:0]  emit_lane;
  logic [8:0]  emit_address;
  logic [2:0]  emit_group;
  logic        emit_accumulate;
  logic        emit_first;
  logic        emit_last;
  logic        emit_buffer;
  logic [5:0]  tracker_quotient;
  logic [5:0]  tracker_remainder;
  logic [5:0]  tracker_range;
  logic [5:0]  tracker_last_word;
  logic [5:0]  tracker_last_repetition;
  logic [63:0] bin_sign_0;
  logic [63:0] bin_sign_1;
  logic [5:0]  range_next;

  logic        stage1_valid;
  logic        stage1_write;
  logic        stage1_buffer;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_head;
  logic        stage1_negate_0;
  logic        stage1_negate_1;
  logic        stage2_write;
  logic        stage2_buffer;
  logic        stage2_first;
  logic        stage2_last;
  logic [8:0]  stage2_address;
  logic        stage2_negate_0;
  logic        stage2_negate_1;
  logic        bin_last;

  // decisions of this cycle
  logic [1:0]  full_now;
  logic        newest_now;
  logic        have_segment;
  logic        pick;
  logic        segment_end;
  logic        group_end;
  logic        enter_last_group;
  logic        abandon;
  logic        discard_next;
  logic        start_segment;
  logic        choose;
  logic        continue_interval;
  logic        idle_take;
  logic        prepare_group;
  logic        prepare_segment;
  logic        next_active;
  logic        next_buffer;
  logic [5:0]  next_step;
  logic        commit_free;
  logic        dropped;
  logic [1:0]  buffer_free;
  logic [5:0]  chosen_length;
  logic [5:0]  chosen_repetitions;
  logic [11:0] chosen_offset;
  logic [12:0] range_quotient;
  logic [6:0]  group_step_back;
  logic [5:0]  group_word;
  logic [5:0]  group_offset;

  // buffers with a whole segment waiting, oldest first
  assign full_now[0] = full[0] || (segment_done && !segment_buffer);
  assign full_now[1] = full[1] || (segment_done && segment_buffer);
  assign newest_now = segment_done ? segment_buffer : newest;
  assign have_segment = full_now[0] || full_now[1];
  assign pick = (full_now[0] && full_now[1]) ? !newest_now : full_now[1];

  assign segment_end = active && (group == 3'd5) && (step == 6'd63);
  assign group_end = active && (step == 6'd63);
  assign enter_last_group = active && (group == 3'd4) && (step == 6'd63);
  assign abandon = overrun && overrun_abort_replay;
  // An overrun gives up the interval being sampled. Its context may already be chosen before its
  // first segment is taken, by a START while an earlier replay still runs, and is discarded too.
  assign discard_next = overrun && (overrun_discard_waiting || (next_valid && next.first));

  assign buffer_busy[0] = full[0] || (active && !replay_buffer && !segment_end);
  assign buffer_busy[1] = full[1] || (active && replay_buffer && !segment_end);

  assign start_segment = (!active || segment_end) && have_segment && next_valid && next_ready && next_prepared
    && window_prepared && !discard_next;

  // replay counters
  always_comb begin
    next_active = active;
    next_buffer = replay_buffer;
    next_step = step;
    if (abandon) begin
      next_active = 1'b0;
    end else if (start_segment) begin
      next_active = 1'b1;
      next_buffer = pick;
      next_step = 6'd0;
    end else if (segment_end) begin
      next_active = 1'b0;
    end else if (active) begin
      next_step = step + 6'd1;
    end
  end

  assign sample_read_request[0] = next_active && !next_buffer;
  assign sample_read_request[1] = next_active && next_buffer;
  assign sample_read_address = next_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      step <= '0;
      replay_buffer <= 1'b0;
      full <= '0;
      newest <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      group <= '0;
      step <= '0;
      full <= '0;
    end else begin
      active <= next_active;
      replay_buffer <= next_buffer;
      step <= next_step;
      if (start_segment) begin
        group <= '0;
      end else if (group_end) begin
        group <= group + 3'd1;
      end

      newest <= newest_now;
      if (discard_next) begin
        full <= '0;
      end else begin
        full[0] <= full_now[0] && !(start_segment && !pick);
        full[1] <= full_now[1] && !(start_segment && pick);
      end
    end
  end

  // next segment of the same interval
  always_comb begin
    continuation = replay;
    continuation.first = 1'b0;
    if (replay.segment == replay.last_word) begin
      continuation.segment = '0;
      continuation.repetition = replay.repetition + 6'd1;
    end else begin
      continuation.segment = replay.segment + 6'd1;
    end
    continuation.last = (continuation.segment == replay.last_word) && (continuation.repetition == replay.last_repetition);
    if (replay.sign_remainder == replay.last_word) begin
      continuation.sign_remainder = '0;
      continuation.sign_quotient = (replay.sign_quotient == replay.last_repetition) ? 6'd0 : replay.sign_quotient + 6'd1;
    end else begin
      continuation.sign_remainder = replay.sign_remainder + 6'd1;
    end
    continuation.base_word = (replay.base_word == replay.last_word) ? 6'd0 : replay.base_word + 6'd1;
  end

  // first segment of a new interval, chosen once
  assign commit_free = commit_valid && !commit_used;
  assign buffer_free = ~accumulating & ~buffer_draining;
  assign chosen_length = commit_free ? commit_code_length : applied_code_length;
  assign chosen_repetitions = commit_free ? commit_repetitions : applied_repetitions;
  assign chosen_offset = commit_free ? commit_offset : applied_offset;

  always_comb begin
    chosen = '0;
    chosen.first = 1'b1;
    chosen.last = (chosen_length == 6'd0) && (chosen_repetitions == 6'd0);
    chosen.range_low = chosen_offset[5:0];
    chosen.base_offset = 6'd0 - chosen_offset[5:0];
    chosen.last_word = chosen_length;
    chosen.last_repetition = chosen_repetitions;
    chosen.code_buffer = (commit_free && commit_swap) ? !applied_buffer : applied_buffer;
    chosen.accumulator_buffer = !buffer_free[0];
    chosen.accumulate = buffer_free[0] || buffer_free[1];
    chosen.use_commit = commit_free;
  end

  // An overrun in the cycle that would choose the next segment of the interval gives that interval up:
  // its continuation is not chosen, as no context is chosen in a cycle of discard_next.
  assign continue_interval = enter_last_group && !replay.last && !next_valid && !discard_next;
  assign choose = running && !next_valid && replay.last && (enter_last_group || start_choice_pending)
    && !start_segment && !discard_next && !clear;
  assign idle_take = commit_free && !running && !active && !next_valid && !have_segment && !start_choice_pending
    && (setup_phase == SETUP_IDLE) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay <= '0;
      replay.last <= 1'b1;
      next <= '0;
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_prepared <= 1'b0;
      start_choice_pending <= 1'b0;
      commit_used <= 1'b0;
      commit_taken <= 1'b0;
      accumulating <= '0;
      applied_code_length <= '0;
      applied_repetitions <= '0;
      applied_offset <= '0;
      applied_sign_0 <= '0;
      applied_sign_1 <= '0;
      applied_buffer <= 1'b0;
    end else if (clear) begin
      replay.last <= 1'b1;
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_prepared <= 1'b0;
      start_choice_pending <= 1'b0;
      commit_used <= 1'b0;
      commit_taken <= 1'b0;
      accumulating <= '0;
      applied_code_length <= '0;
      applied_repetitions <= '0;
      applied_offset <= '0;
      applied_sign_0 <= '0;
      applied_sign_1 <= '0;
      applied_buffer <= 1'b0;
    end else begin
      commit_taken <= 1'b0;

      if (start_pulse && !running) begin
        start_choice_pending <= 1'b1;
      end

      if (!commit_valid) begin
        commit_used <= 1'b0;
      end

      if (freeze) begin
        accumulating[freeze_buffer] <= 1'b0;
      end

      // the replay takes the prepared segment
      if (start_segment) begin
        replay <= next;
        next_valid <= 1'b0;
        next_ready <= 1'b0;
        next_prepared <= 1'b0;
        if (next.first && next.use_commit) begin
          commit_taken <= 1'b1;
          applied_code_length <= staged_code_length;
          applied_repetitions <= staged_repetitions;
          applied_offset <= staged_offset;
          applied_sign_0 <= staged_sign_0;
          applied_sign_1 <= staged_sign_1;
          applied_buffer <= next.code_buffer;
        end
      end

      if (continue_interval) begin
        next <= continuation;
        next_valid <= 1'b1;
        next_ready <= 1'b1;
        next_prepared <= 1'b0;
      end

      if (choose) begin
        next <= chosen;
        next_valid <= 1'b1;
        next_ready <= 1'b0;
        next_prepared <= 1'b0;
        start_choice_pending <= 1'b0;
        if (commit_free) begin
          commit_used <= 1'b1;
        end
        if (chosen.accumulate) begin
          accumulating[chosen.accumulator_buffer] <= 1'b1;
        end
      end

      if (setup_phase == SETUP_RANGE_DONE) begin
        next.sign_remainder <= range_remainder;
        if ((setup_low_offset != 6'd0) && (setup_low_offset <= 6'd32)) begin
          next.base_word <= (range_remainder == 6'd0) ? 6'(setup_words - 7'd1) : range_remainder - 6'd1;
        end else begin
          next.base_word <= range_remainder;
        end
      end

      if (setup_phase == SETUP_SIGN_DONE) begin
        next.sign_quotient <= (setup_remainder == 7'd0) ? 6'd0 : 6'(setup_repetitions - setup_remainder);
        next_ready <= 1'b1;
      end

      if (prepare_segment) begin
        next_prepared <= 1'b1;
      end

      if (idle_take) begin
        commit_used <= 1'b1;
        commit_taken <= 1'b1;
        applied_code_length <= commit_code_length;
        applied_repetitions <= commit_repetitions;
        applied_offset <= commit_offset;
        applied_sign_0 <= commit_sign_0;
        applied_sign_1 <= commit_sign_1;
        applied_buffer <= commit_swap ? !applied_buffer : applied_buffer;
      end

      // overrun: the interval being sampled is given up
      if (discard_next) begin
        start_choice_pending <= 1'b0;
        if (next_valid) begin
          next_valid <= 1'b0;
          next_ready <= 1'b0;
          next_prepared <= 1'b0;
          if (next.first && next.accumulate) begin
            accumulating[next.accumulator_buffer] <= 1'b0;
          end
          if (next.first && next.use_commit) begin
            commit_used <= 1'b0;
          end
        end
      end else if (overrun) begin
        start_choice_pending <= 1'b0;
      end

      if (abandon) begin
        replay.last <= 1'b1;
        if (replay.accumulate) begin
          accumulating[replay.accumulator_buffer] <= 1'b0;
        end
      end
    end
  end

  // A ring reset withdraws the offer (commit_valid low for at least one clk cycle, which clears
  // commit_used) but not the choice already staged for an interval whose replay has not started.
  // The commit offered after that reset is then not the one chosen, so the start of that replay
  // takes it only if it has been chosen itself: it stays pending for the next interval's choice.
  assign commit_take = commit_taken && commit_used;

  assign active_code_buffer = applied_buffer;

  // A context chosen with a SWAP commit reads the buffer that code words are written into (the one
  // that is not applied_buffer) from its choice until its replay starts. The ring side refuses code
  // writes over that time as long as its commit handshake is pending, but a ring reset clears that
  // handshake and not this choice. This flag, registered so that it can cross, keeps COMMIT_PENDING
  // set from the core's side until the replay starts, an overrun discards the context, or a core
  // reset or BIST clears it; a ring reset leaves it alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
    end else begin
      swap_waiting <= next_valid && (next.code_buffer != applied_buffer);
    end
  end
  assign interval_accumulates = accumulating[0] || accumulating[1];

  // interval setup: q = (offset+31)/64 = a*D+c, then k*D+s-q for k = s = 0 is
  // quotient -a-(c!=0) mod M and remainder -c mod D
  assign trial = {setup_remainder[5:0], setup_dividend[6]};
  assign trial_fits = trial >= setup_divisor;
  assign remainder_next = trial_fits ? trial - setup_divisor : trial;
  assign quotient_next = {setup_quotient[5:0], trial_fits};
  assign range_remainder = (setup_remainder == 7'd0) ? 6'd0 : 6'(setup_words - setup_remainder);
  assign sign_dividend = setup_quotient + ((setup_remainder != 7'd0) ? 7'd1 : 7'd0);
  assign product_next = {setup_product[11:0], 1'b0} + (setup_dividend[6] ? {6'd0, setup_words} : 13'd0);
  assign range_quotient = {1'b0, chosen_offset} + 13'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_phase <= SETUP_IDLE;
      setup_step <= '0;
      setup_dividend <= '0;
      setup_divisor <= '0;
      setup_remainder <= '0;
      setup_quotient <= '0;
      setup_product <= '0;
      setup_words <= '0;
      setup_repetitions <= '0;
      setup_low_offset <= '0;
      interval_length_valid <= 1'b0;
      interval_length <= '0;
    end else if (clear || discard_next) begin
      setup_phase <= SETUP_IDLE;
      interval_length_valid <= 1'b0;
    end else begin
      interval_length_valid <= 1'b0;
      if (choose) begin
        setup_phase <= SETUP_DIVIDE_RANGE;
        setup_step <= 3'd6;
        setup_dividend <= range_quotient[12:6];
        setup_divisor <= {1'b0, chosen_length} + 7'd1;
        setup_remainder <= '0;
        setup_quotient <= '0;
        setup_words <= {1'b0, chosen_length} + 7'd1;
        setup_repetitions <= {1'b0, chosen_repetitions} + 7'd1;
        setup_low_offset <= chosen_offset[5:0];
      end else begin
        case (setup_phase)
          SETUP_DIVIDE_RANGE,
          SETUP_DIVIDE_SIGN: begin
            setup_remainder <= remainder_next;
            setup_quotient <= quotient_next;
            setup_dividend <= {setup_dividend[5:0], 1'b0};
            setup_step <= setup_step - 3'd1;
            if (setup_step == 3'd0) begin
              setup_phase <= (setup_phase == SETUP_DIVIDE_RANGE) ? SETUP_RANGE_DONE : SETUP_SIGN_DONE;
            end
          end
          SETUP_RANGE_DONE: begin
            setup_phase <= SETUP_DIVIDE_SIGN;
            setup_step <= 3'd6;
            setup_dividend <= sign_dividend;
            setup_divisor <= setup_repetitions;
            setup_remainder <= '0;
            setup_quotient <= '0;
          end
          SETUP_SIGN_DONE: begin
            setup_phase <= SETUP_MULTIPLY;
            setup_step <= 3'd6;
            setup_dividend <= setup_repetitions;
            setup_product <= '0;
          end
          SETUP_MULTIPLY: begin
            setup_product <= product_next;
            setup_dividend <= {setup_dividend[5:0], 1'b0};
            setup_step <= setup_step - 3'd1;
            if (setup_step == 3'd0) begin
              setup_phase <= SETUP_IDLE;
              interval_length <= product_next;
              interval_length_valid <= 1'b1;
            end
          end
          default: begin
            setup_phase <= SETUP_IDLE;
          end
        endcase
      end
    end
  end

  // window preparation, one group ahead
  assign group_step_back = {1'b0, prepared_offset} - 7'(LANES);
  assign group_offset = group_step_back[5:0];
  assign group_word = !group_step_back[6] ? prepared_word
    : (prepared_word == 6'd0) ? replay.last_word : prepared_word - 6'd1;

  assign prepare_group = active && (group != 3'd5) && (step == 6'd3) && !abandon;
  assign prepare_segment = next_valid && next_ready && !next_prepared && window_idle && !discard_next
    && (!active || ((group == 3'd5) && (step >= 6'd3)));

  always_comb begin
    window_prepare = prepare_group || prepare_segment;
    if (prepare_segment) begin
      window_word = next.base_word;
      window_offset = next.base_offset;
      window_last_word = next.last_word;
      window_buffer = next.code_buffer;
    end else begin
      window_word = group_word;
      window_offset = group_offset;
      window_last_word = replay.last_word;
      window_buffer = replay.code_buffer;
    end
  end

  assign window_reset = clear || abandon || (discard_next && next_prepared);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_word <= '0;
      prepared_offset <= '0;
    end else if (window_prepare) begin
      prepared_word <= window_word;
      prepared_offset <= window_offset;
    end
  end

  // the lanes add step k three edges after its read request, the window moves one edge before that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_1 <= 1'b0;
      lane_restart_1 <= 1'b0;
      lane_buffer_1 <= 1'b0;
      lane_valid_2 <= 1'b0;
      lane_restart_2 <= 1'b0;
      lane_enable <= 1'b0;
      lane_restart <= 1'b0;
      sample_select <= 1'b0;
      window_load <= 1'b0;
      window_shift <= 1'b0;
    end else if (clear) begin
      lane_valid_1 <= 1'b0;
      lane_valid_2 <= 1'b0;
      lane_enable <= 1'b0;
      window_load <= 1'b0;
      window_shift <= 1'b0;
    end else begin
      lane_valid_1 <= active;
      lane_restart_1 <= (step == 6'd0);
      lane_buffer_1 <= replay_buffer;
      lane_valid_2 <= lane_valid_1;
      lane_restart_2 <= lane_restart_1;
      sample_select <= lane_buffer_1;
      window_load <= lane_valid_1 && lane_restart_1;
      window_shift <= lane_valid_1 && !lane_restart_1;
      lane_enable <= lane_valid_2;
      lane_restart <= lane_restart_2;
    end
  end

  // bins leave the shadow chain one a cycle in increasing range; the tracker
  // steps down once when the range crosses 33 mod 64
  assign range_next = tracker_range + 6'd1;

  // a group's bins reach the chain output five edges after its last read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_group <= '0;
      token_accumulate <= 1'b0;
      token_first <= 1'b0;
      token_last <= 1'b0;
      token_buffer <= 1'b0;
    end else if (clear) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= group_end;
      if (group_end) begin
        token_group <= group;
        token_accumulate <= replay.accumulate;
        token_first <= replay.first;
        token_last <= replay.last;
        token_buffer <= replay.accumulator_buffer;
      end
    end
  end

  // the replay context still holds the segment of a group 0 token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_lane <= '0;
      emit_address <= '0;
      emit_group <= '0;
      emit_accumulate <= 1'b0;
      emit_first <= 1'b0;
      emit_last <= 1'b0;
      emit_buffer <= 1'b0;
      tracker_quotient <= '0;
      tracker_remainder <= '0;
      tracker_range <= '0;
      tracker_last_word <= '0;
      tracker_last_repetition <= '0;
    end else if (clear) begin
      emit_active <= 1'b0;
    end else begin
      if (emit_active) begin
        emit_lane <= emit_lane + 6'd1;
        emit_address <= emit_address + 9'd1;
        if (emit_lane == 6'(LANES - 1)) begin
          emit_active <= 1'b0;
        end
        tracker_range <= range_next;
        if (range_next == 6'd33) begin
          if (tracker_remainder == 6'd0) begin
            tracker_remainder <= tracker_last_word;
            tracker_quotient <= (tracker_quotient == 6'd0) ? tracker_last_repetition : tracker_quotient - 6'd1;
          end else begin
            tracker_remainder <= tracker_remainder - 6'd1;
          end
        end
      end

      if (token_valid) begin
        emit_active <= 1'b1;
        emit_lane <= '0;
        emit_address <= 9'(token_group) * 9'(LANES);
        emit_group <= token_group;
        emit_accumulate <= token_accumulate;
        emit_first <= token_first;
        emit_last <= token_last;
        emit_buffer <= token_buffer;
        if (token_group == 3'd0) begin
          tracker_quotient <= replay.sign_quotient;
          tracker_remainder <= replay.sign_remainder;
          tracker_range <= replay.range_low;
          tracker_last_word <= replay.last_word;
          tracker_last_repetition <= replay.last_repetition;
        end
      end
    end
  end

  // The whole commit is copied at the choice, because a ring reset and a new commit may change the
  // bridge's offer before the interval that took it starts its replay.
  always_ff @(posedge clk) begin
    if (choose && commit_free) begin
      staged_code_length <= commit_code_length;
      staged_repetitions <= commit_repetitions;
      staged_offset <= commit_offset;
      staged_sign_0 <= commit_sign_0;
      staged_sign_1 <= commit_sign_1;
    end
  end

  // sign rows of the interval whose bins are leaving
  always_ff @(posedge clk) begin
    if (token_valid && (token_group == 3'd0) && token_first) begin
      bin_sign_0 <= applied_sign_0;
      bin_sign_1 <= applied_sign_1;
    end
  end

  // stage 1 reads, stage 2 moves the shadow chain, stage 3 meets the bin at the chain output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage1_head <= 1'b0;
      bin_read_request <= '0;
      stage2_write <= 1'b0;
      shadow_dump <= 1'b0;
      shadow_shift <= 1'b0;
      bin_write <= 1'b0;
      bin_last <= 1'b0;
      freeze <= 1'b0;
      freeze_buffer <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      bin_read_request <= '0;
      stage2_write <= 1'b0;
      shadow_dump <= 1'b0;
      shadow_shift <= 1'b0;
      bin_write <= 1'b0;
      bin_last <= 1'b0;
      freeze <= 1'b0;
    end else begin
      stage1_valid <= emit_active;
      stage1_write <= emit_active && emit_accumulate;
      stage1_head <= (emit_lane == 6'd0);
      bin_read_request[0] <= emit_active && emit_accumulate && !emit_first && !emit_buffer;
      bin_read_request[1] <= emit_active && emit_accumulate && !emit_first && emit_buffer;

      stage2_write <= stage1_write;
      shadow_dump <= stage1_valid && stage1_head;
      shadow_shift <= stage1_valid && !stage1_head;

      bin_write <= stage2_write;
      bin_last <= stage2_write && stage2_last;

      freeze <= bin_write && bin_last;
      freeze_buffer <= bin_buffer;
    end
  end

  always_ff @(posedge clk) begin
    stage1_buffer <= emit_buffer;
    stage1_first <= emit_first;
    stage1_last <= emit_last && (emit_group == 3'd5) && (emit_lane == 6'(LANES - 1));
    stage1_negate_0 <= bin_sign_0[tracker_quotient];
    stage1_negate_1 <= bin_sign_1[tracker_quotient];
    bin_read_address <= emit_address;

    stage2_buffer <= stage1_buffer;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_address <= bin_read_address;
    stage2_negate_0 <= stage1_negate_0;
    stage2_negate_1 <= stage1_negate_1;

    bin_buffer <= stage2_buffer;
    bin_first <= stage2_first;
    bin_address <= stage2_address;
    bin_negate_0 <= stage2_negate_0;
    bin_negate_1 <= stage2_negate_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      drop_count <= '0;
    end else begin
      dropped <= choose && !chosen.accumulate;
      if (dropped) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
