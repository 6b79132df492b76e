module correlator_core #(
  parameter int LANES = 64,
  parameter bit ADC_VALID_REGISTER = 1'b0,
  parameter bit ACCUMULATOR_WRITE_REGISTER = 1'b0,
  parameter bit MBIST_RESULT_REGISTER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // samples
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  // profile stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  // commands from the ring bridge
  input  logic        start_pulse,
  input  logic        stop_pulse,

  // commit offer, held stable while commit_valid is high
  input  logic        commit_valid,
  input  logic [5:0]  commit_code_length,
  input  logic [5:0]  commit_repetitions,
  input  logic [11:0] commit_offset,
  input  logic [63:0] commit_sign_0,
  input  logic [63:0] commit_sign_1,
  input  logic        commit_swap,
  output logic        commit_taken,
  output logic        swap_waiting,

  // code word offer, held stable while code_write_valid is high
  input  logic        code_write_valid,
  input  logic [5:0]  code_write_address,
  input  logic [63:0] code_write_data,
  output logic        code_write_done,

  // status to the ring bridge
  output logic        status_running,
  output logic        status_active_buffer,
  output logic [7:0]  status_overrun_count,
  output logic [15:0] status_drop_count,
  output logic        status_profile_busy,

  // memory bist
  input  logic        mbist_request,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [11:0] mbist_fail_map
);

  logic             core_hold;

  // sample path
  logic [1:0]       sample_write_request;
  logic [5:0]       sample_write_address;
  logic [23:0]      sample_write_data;
  logic             segment_done;
  logic             interval_done;
  logic             interval_accumulates;
  logic             segment_buffer;
  logic             overrun;
  logic             overrun_discard_waiting;
  logic             overrun_abort_replay;
  logic [1:0]       buffer_busy;
  logic             interval_length_valid;
  logic [12:0]      interval_length;
  logic [1:0]       sample_read_request;
  logic [5:0]       sample_read_address;
  logic             sample_select;
  logic [11:0]      sample_i;
  logic [11:0]      sample_q;

  // code and window
  logic             active_code_buffer;
  logic             code_read_request;
  logic             code_read_buffer;
  logic [5:0]       code_read_address;
  logic [63:0]      code_word_0;
  logic [63:0]      code_word_1;
  logic             window_reset;
  logic             window_prepare;
  logic [5:0]       window_word;
  logic [5:0]       window_offset;
  logic [5:0]       window_last_word;
  logic             window_buffer;
  logic             window_idle;
  logic             window_prepared;
  logic             window_load;
  logic             window_shift;
  logic [LANES-1:0] chips;

  // lanes
  logic             lane_enable;
  logic             lane_restart;
  logic             shadow_dump;
  logic             shadow_shift;
  logic [18:0]      partial_i;
  logic [18:0]      partial_q;

  // accumulation
  logic [1:0]       bin_read_request;
  logic [8:0]       bin_read_address;
  logic             bin_write;
  logic             bin_buffer;
  logic             bin_first;
  logic [8:0]       bin_address;
  logic             bin_negate_0;
  logic             bin_negate_1;
  logic             freeze;
  logic             freeze_buffer;
  logic [1:0]       buffer_draining;
  logic [3:0][1:0]  accumulator_write_enable;
  logic [3:0][8:0]  accumulator_write_address;
  logic [3:0][29:0] accumulator_write_data;
  logic [7:0][31:0] accumulator_read_data;
  logic [3:0]       drain_read_request;
  logic [8:0]       drain_read_address;

  // bist
  logic             bist_enable;
  logic             bist_small_enable;
  logic             bist_small_write;
  logic             bist_small_read;
  logic             bist_large_read;
  logic             bist_large_write;
  logic [8:0]       bist_address;
  logic             bist_data;
  logic             bist_check_small;
  logic             bist_check_large;
  logic             bist_expect;
  logic [11:0]      bist_mismatch;

  sample_input #(
    .VALID_REGISTER (ADC_VALID_REGISTER)
  ) u_sample_input (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (core_hold),
    .adc_valid               (adc_valid),
    .adc_i                   (adc_i),
    .adc_q                   (adc_q),
    .start_pulse             (start_pulse),
    .stop_pulse              (stop_pulse),
    .buffer_busy             (buffer_busy),
    .interval_length_valid   (interval_length_valid),
    .interval_length         (interval_length),
    .write_request           (sample_write_request),
    .write_address           (sample_write_address),
    .write_data              (sample_write_data),
    .segment_done            (segment_done),
    .interval_done           (interval_done),
    .segment_buffer          (segment_buffer),
    .overrun                 (overrun),
    .overrun_discard_waiting (overrun_discard_waiting),
    .overrun_abort_replay    (overrun_abort_replay),
    .running                 (status_running),
    .overrun_count           (status_overrun_count)
  );

  sample_buffer u_sample_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (core_hold),
    .write_request      (sample_write_request),
    .write_address      (sample_write_address),
    .write_data         (sample_write_data),
    .read_request       (sample_read_request),
    .read_address       (sample_read_address),
    .sample_select      (sample_select),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_small_enable),
    .bist_write_enable  (bist_small_write),
    .bist_read_enable   (bist_small_read),
    .bist_address       (bist_address[5:0]),
    .bist_data          (bist_data),
    .bist_check         (bist_check_small),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch[3:2])
  );

  replay_sequencer #(
    .LANES (LANES)
  ) u_replay_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (core_hold),
    .running                 (status_running),
    .start_pulse             (start_pulse),
    .segment_done            (segment_done),
    .segment_buffer          (segment_buffer),
    .overrun                 (overrun),
    .overrun_discard_waiting (overrun_discard_waiting),
    .overrun_abort_replay    (overrun_abort_replay),
    .buffer_busy             (buffer_busy),
    .interval_length_valid   (interval_length_valid),
    .interval_length         (interval_length),
    .sample_read_request     (sample_read_request),
    .sample_read_address     (sample_read_address),
    .sample_select           (sample_select),
    .lane_enable             (lane_enable),
    .lane_restart            (lane_restart),
    .shadow_dump             (shadow_dump),
    .shadow_shift            (shadow_shift),
    .window_reset            (window_reset),
    .window_prepare          (window_prepare),
    .window_word             (window_word),
    .window_offset           (window_offset),
    .window_last_word        (window_last_word),
    .window_buffer           (window_buffer),
    .window_idle             (window_idle),
    .window_prepared         (window_prepared),
    .window_load             (window_load),
    .window_shift            (window_shift),
    .commit_valid            (commit_valid),
    .commit_code_length      (commit_code_length),
    .commit_repetitions      (commit_repetitions),
    .commit_offset           (commit_offset),
    .commit_sign_0           (commit_sign_0),
    .commit_sign_1           (commit_sign_1),
    .commit_swap             (commit_swap),
    .commit_take             (commit_taken),
    .active_code_buffer      (active_code_buffer),
    .swap_waiting            (swap_waiting),
    .buffer_draining         (buffer_draining),
    .bin_read_request        (bin_read_request),
    .bin_read_address        (bin_read_address),
    .bin_write               (bin_write),
    .bin_buffer              (bin_buffer),
    .bin_first               (bin_first),
    .bin_address             (bin_address),
    .bin_negate_0            (bin_negate_0),
    .bin_negate_1            (bin_negate_1),
    .freeze                  (freeze),
    .freeze_buffer           (freeze_buffer),
    .interval_accumulates    (interval_accumulates),
    .drop_count              (status_drop_count)
  );

  assign status_active_buffer = active_code_buffer;

  code_store u_code_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (core_hold),
    .active_buffer      (active_code_buffer),
    .code_write_valid   (code_write_valid),
    .code_write_address (code_write_address),
    .code_write_data    (code_write_data),
    .code_write_done    (code_write_done),
    .read_request       (code_read_request),
    .read_buffer        (code_read_buffer),
    .read_address       (code_read_address),
    .code_word_0        (code_word_0),
    .code_word_1        (code_word_1),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_small_enable),
    .bist_write_enable  (bist_small_write),
    .bist_read_enable   (bist_small_read),
    .bist_address       (bist_address[5:0]),
    .bist_data          (bist_data),
    .bist_check         (bist_check_small),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch[1:0])
  );

  code_window #(
    .LANES (LANES)
  ) u_code_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (window_reset),
    .scan_en           (scan_en),
    .prepare           (window_prepare),
    .prepare_word      (window_word),
    .prepare_offset    (window_offset),
    .prepare_last_word (window_last_word),
    .prepare_buffer    (window_buffer),
    .idle              (window_idle),
    .prepared          (window_prepared),
    .read_request      (code_read_request),
    .read_buffer       (code_read_buffer),
    .read_address      (code_read_address),
    .code_word_0       (code_word_0),
    .code_word_1       (code_word_1),
    .load              (window_load),
    .shift             (window_shift),
    .chips             (chips)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .chips        (chips),
    .lane_enable  (lane_enable),
    .lane_restart (lane_restart),
    .shadow_dump  (shadow_dump),
    .shadow_shift (shadow_shift),
    .partial_i    (partial_i),
    .partial_q    (partial_q)
  );

  accumulate_loop #(
    .WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER)
  ) u_accumulate_loop_c0_i (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (core_hold),
    .scan_en             (scan_en),
    .bin_write           (bin_write),
    .bin_buffer          (bin_buffer),
    .bin_first           (bin_first),
    .bin_address         (bin_address),
    .bin_negate          (bin_negate_0),
    .partial             (partial_i),
    .read_data_0         (accumulator_read_data[0]),
    .read_data_1         (accumulator_read_data[2]),
    .macro_write_enable  (accumulator_write_enable[0]),
    .macro_write_address (accumulator_write_address[0]),
    .macro_write_data    (accumulator_write_data[0])
  );

  accumulate_loop #(
    .WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER)
  ) u_accumulate_loop_c0_q (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (core_hold),
    .scan_en             (scan_en),
    .bin_write           (bin_write),
    .bin_buffer          (bin_buffer),
    .bin_first           (bin_first),
    .bin_address         (bin_address),
    .bin_negate          (bin_negate_0),
    .partial             (partial_q),
    .read_data_0         (accumulator_read_data[1]),
    .read_data_1         (accumulator_read_data[3]),
    .macro_write_enable  (accumulator_write_enable[1]),
    .macro_write_address (accumulator_write_address[1]),
    .macro_write_data    (accumulator_write_data[1])
  );

  accumulate_loop #(
    .WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER)
  ) u_accumulate_loop_c1_i (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (core_hold),
    .scan_en             (scan_en),
    .bin_write           (bin_write),
    .bin_buffer          (bin_buffer),
    .bin_first           (bin_first),
    .bin_address         (bin_address),
    .bin_negate          (bin_negate_1),
    .partial             (partial_i),
    .read_data_0         (accumulator_read_data[4]),
    .read_data_1         (accumulator_read_data[6]),
    .macro_write_enable  (accumulator_write_enable[2]),
    .macro_write_address (accumulator_write_address[2]),
    .macro_write_data    (accumulator_write_data[2])
  );

  accumulate_loop #(
    .WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER)
  ) u_accumulate_loop_c1_q (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (core_hold),
    .scan_en             (scan_en),
    .bin_write           (bin_write),
    .bin_buffer          (bin_buffer),
    .bin_first           (bin_first),
    .bin_address         (bin_address),
    .bin_negate          (bin_negate_1),
    .partial             (partial_q),
    .read_data_0         (accumulator_read_data[5]),
    .read_data_1         (accumulator_read_data[7]),
    .macro_write_enable  (accumulator_write_enable[3]),
    .macro_write_address (accumulator_write_address[3]),
    .macro_write_data    (accumulator_write_data[3])
  );

  accumulator_memories #(
    .WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER)
  ) u_accumulator_memories (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (core_hold),
    .loop_read_request  (bin_read_request),
    .loop_read_address  (bin_read_address),
    .drain_read_request (drain_read_request),
    .drain_read_address (drain_read_address),
    .write_enable       (accumulator_write_enable),
    .write_address      (accumulator_write_address),
    .write_data         (accumulator_write_data),
    .read_data          (accumulator_read_data),
    .bist_enable        (bist_enable),
    .bist_read          (bist_large_read),
    .bist_write         (bist_large_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_check         (bist_check_large),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch[11:4])
  );

  profile_drain #(
    .LANES (LANES)
  ) u_profile_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (core_hold),
    .scan_en         (scan_en),
    .freeze          (freeze),
    .freeze_buffer   (freeze_buffer),
    .buffer_draining (buffer_draining),
    .interval_done   (interval_done),
    .interval_accumulates (interval_accumulates),
    .profile_busy    (status_profile_busy),
    .read_request    (drain_read_request),
    .read_address    (drain_read_address),
    .read_data       (accumulator_read_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  memory_bist #(
    .RESULT_REGISTER (MBIST_RESULT_REGISTER)
  ) u_memory_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .mbist_request     (mbist_request),
    .mbist_active      (mbist_active),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_fail_map    (mbist_fail_map),
    .core_hold         (core_hold),
    .bist_enable       (bist_enable),
    .bist_small_enable (bist_small_enable),
    .bist_small_write  (bist_small_write),
    .bist_small_read   (bist_small_read),
    .bist_large_read   (bist_large_read),
    .bist_large_write  (bist_large_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_check_small  (bist_check_small),
    .bist_check_large  (bist_check_large),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch)
  );

endmodule
