module quenda_corr #(
  parameter int LANES = 48,
  parameter bit STREAM_SLICE = 1'b0,
  parameter bit ADC_VALID_REGISTER = 1'b0,
  parameter bit ACCUMULATOR_WRITE_REGISTER = 1'b0,
  parameter bit MBIST_RESULT_REGISTER = 1'b0
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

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

  // register ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic        core_reset_n;
  logic        ring_clock;
  logic        ring_reset_n;
  logic        mbist_request;

  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_write;
  logic        access_refused;
  logic [31:0] read_data;
  logic        read_allowed;
  logic        write_allowed;

  logic        core_in_reset;
  logic        command_busy;
  logic        commit_pending;
  logic        code_busy;
  logic        copy_running;
  logic        copy_active_buffer;
  logic [15:0] copy_drop_count;
  logic        copy_bist_active;
  logic        copy_bist_done;
  logic        copy_bist_fail;
  logic [11:0] copy_bist_fail_map;
  logic        overrun_event;
  logic        drop_event;

  logic        start_request;
  logic        stop_request;
  logic        commit_request;
  logic        commit_swap;
  logic [5:0]  code_length;
  logic [5:0]  repetitions;
  logic [11:0] offset;
  logic [63:0] sign_0;
  logic [63:0] sign_1;
  logic        code_request;
  logic [5:0]  code_address;
  logic [63:0] code_data;

  logic        start_pulse;
  logic        stop_pulse;
  logic        commit_valid;
  logic [5:0]  commit_code_length;
  logic [5:0]  commit_repetitions;
  logic [11:0] commit_offset;
  logic [63:0] commit_sign_0;
  logic [63:0] commit_sign_1;
  logic        commit_swap_core;
  logic        commit_taken;
  logic        swap_waiting;
  logic        code_write_valid;
  logic [5:0]  code_write_address;
  logic [63:0] code_write_data;
  logic        code_write_done;
  logic        status_running;
  logic        status_active_buffer;
  logic [7:0]  status_overrun_count;
  logic [15:0] status_drop_count;
  logic        status_profile_busy;
  logic        copy_profile_busy;
  logic        mbist_active;
  logic [11:0] mbist_fail_map;

  logic [63:0] stream_tdata;
  logic        stream_tvalid;
  logic        stream_tready;
  logic        stream_tlast;
  logic [1:0]  stream_tuser;
  logic        core_profile_busy;

  // clocks and resets
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // scan shifts the ring domain on clk
  clock_mux u_ring_clock_mux (
    .clk_0   (ring_clk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  bit_sync u_mbist_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (mbist_en),
    .data_out (mbist_request)
  );

  // register ring
  ring_node u_ring_node (
    .clk               (ring_clock),
    .rst_n             (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_write      (access_write),
    .access_refused    (access_refused),
    .read_data         (read_data),
    .read_allowed      (read_allowed),
    .write_allowed     (write_allowed)
  );

  ring_registers #(
    .LANES (LANES)
  ) u_ring_registers (
    .clk                (ring_clock),
    .rst_n              (ring_reset_n),
    .scan_en            (scan_en),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_write       (access_write),
    .access_refused     (access_refused),
    .read_data          (read_data),
    .read_allowed       (read_allowed),
    .write_allowed      (write_allowed),
    .core_in_reset      (core_in_reset),
    .command_busy       (command_busy),
    .commit_pending     (commit_pending),
    .code_busy          (code_busy),
    .copy_running       (copy_running),
    .copy_active_buffer (copy_active_buffer),
    .copy_drop_count    (copy_drop_count),
    .copy_bist_active   (copy_bist_active),
    .copy_bist_done     (copy_bist_done),
    .copy_profile_busy  (copy_profile_busy),
    .copy_bist_fail     (copy_bist_fail),
    .copy_bist_fail_map (copy_bist_fail_map),
    .overrun_event      (overrun_event),
    .drop_event         (drop_event),
    .start_request      (start_request),
    .stop_request       (stop_request),
    .commit_request     (commit_request),
    .commit_swap        (commit_swap),
    .code_length        (code_length),
    .repetitions        (repetitions),
    .offset             (offset),
    .sign_0             (sign_0),
    .sign_1             (sign_1),
    .code_request       (code_request),
    .code_address       (code_address),
    .code_data          (code_data)
  );

  ring_bridge u_ring_bridge (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .core_reset_port_n    (rst_n),
    .ring_clock           (ring_clock),
    .ring_reset_n         (ring_reset_n),
    .ring_reset_port_n    (ring_rst_n),
    .scan_en              (scan_en),
    .start_request        (start_request),
    .stop_request         (stop_request),
    .commit_request       (commit_request),
    .commit_swap          (commit_swap),
    .code_length          (code_length),
    .repetitions          (repetitions),
    .offset               (offset),
    .sign_0               (sign_0),
    .sign_1               (sign_1),
    .code_request         (code_request),
    .code_address         (code_address),
    .code_data            (code_data),
    .core_in_reset        (core_in_reset),
    .command_busy         (command_busy),
    .commit_pending       (commit_pending),
    .code_busy            (code_busy),
    .copy_running         (copy_running),
    .copy_active_buffer   (copy_active_buffer),
    .copy_drop_count      (copy_drop_count),
    .copy_bist_active     (copy_bist_active),
    .copy_bist_done       (copy_bist_done),
    .copy_profile_busy    (copy_profile_busy),
    .copy_bist_fail       (copy_bist_fail),
    .copy_bist_fail_map   (copy_bist_fail_map),
    .overrun_event        (overrun_event),
    .drop_event           (drop_event),
    .start_pulse          (start_pulse),
    .stop_pulse           (stop_pulse),
    .commit_valid         (commit_valid),
    .commit_code_length   (commit_code_length),
    .commit_repetitions   (commit_repetitions),
    .commit_offset        (commit_offset),
    .commit_sign_0        (commit_sign_0),
    .commit_sign_1        (commit_sign_1),
    .commit_swap_core     (commit_swap_core),
    .commit_taken         (commit_taken),
    .swap_waiting         (swap_waiting),
    .code_write_valid     (code_write_valid),
    .code_write_address   (code_write_address),
    .code_write_data      (code_write_data),
    .code_write_done      (code_write_done),
    .status_running       (status_running),
    .status_active_buffer (status_active_buffer),
    .status_overrun_count (status_overrun_count),
    .status_drop_count    (status_drop_count),
    .status_profile_busy  (status_profile_busy),
    .mbist_active         (mbist_active),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_fail_map       (mbist_fail_map)
  );

  // correlator
  correlator_core #(
    .LANES                      (LANES),
    .ADC_VALID_REGISTER         (ADC_VALID_REGISTER),
    .ACCUMULATOR_WRITE_REGISTER (ACCUMULATOR_WRITE_REGISTER),
    .MBIST_RESULT_REGISTER      (MBIST_RESULT_REGISTER)
  ) u_core (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .adc_valid            (adc_valid),
    .adc_i                (adc_i),
    .adc_q                (adc_q),
    .m_axis_tdata         (stream_tdata),
    .m_axis_tvalid        (stream_tvalid),
    .m_axis_tready        (stream_tready),
    .m_axis_tlast         (stream_tlast),
    .m_axis_tuser         (stream_tuser),
    .start_pulse          (start_pulse),
    .stop_pulse           (stop_pulse),
    .commit_valid         (commit_valid),
    .commit_code_length   (commit_code_length),
    .commit_repetitions   (commit_repetitions),
    .commit_offset        (commit_offset),
    .commit_sign_0        (commit_sign_0),
    .commit_sign_1        (commit_sign_1),
    .commit_swap          (commit_swap_core),
    .commit_taken         (commit_taken),
    .swap_waiting         (swap_waiting),
    .code_write_valid     (code_write_valid),
    .code_write_address   (code_write_address),
    .code_write_data      (code_write_data),
    .code_write_done      (code_write_done),
    .status_running       (status_running),
    .status_active_buffer (status_active_buffer),
    .status_overrun_count (status_overrun_count),
    .status_drop_count    (status_drop_count),
    .status_profile_busy  (core_profile_busy),
    .mbist_request        (mbist_request),
    .mbist_active         (mbist_active),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_fail_map       (mbist_fail_map)
  );

  // profile stream
  if (STREAM_SLICE) begin : g_stream_slice
    // The output register and a skid register take m_axis_tready off the drain, which sees only
    // the registered room. The skid takes every beat that enters and holds one only when room
    // falls, so that m_axis_tready reaches the output register alone. A held beat still counts as
    // owed in PROFILE_BUSY.
    logic        room;
    logic        output_load;
    logic        beat_in;
    logic [66:0] stream_beat;
    logic [66:0] skid_beat;
    logic [66:0] output_beat;

    assign stream_tready = room;
    assign beat_in = stream_tvalid && room;
    assign output_load = !m_axis_tvalid || m_axis_tready;
    assign stream_beat = {stream_tlast, stream_tuser, stream_tdata};
    assign output_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    assign status_profile_busy = core_profile_busy || m_axis_tvalid;

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        m_axis_tvalid <= 1'b0;
        room <= 1'b1;
      end else if (mbist_active) begin
        m_axis_tvalid <= 1'b0;
        room <= 1'b1;
      end else if (output_load) begin
        m_axis_tvalid <= beat_in || !room;
        room <= 1'b1;
      end else if (beat_in) begin
        room <= 1'b0;
      end
    end

    // the output is reset so that the port is never unknown
    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= '0;
      end else if (output_load) begin
        {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= room ? stream_beat : skid_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_in) begin
        skid_beat <= stream_beat;
      end
    end

    // checks
    slice_beat_held : assert property (
      @(posedge clk) disable iff (!core_reset_n)
      m_axis_tvalid && !m_axis_tready && !mbist_active |-> !output_load
    ) else $error("%m: stream slice changed or dropped a beat that waited for m_axis_tready");

    slice_skid_when_stalled : assert property (
      @(posedge clk) disable iff (!core_reset_n)
      $past(core_reset_n) && $past(room) && !room |->
      $past(m_axis_tvalid && !m_axis_tready && stream_tvalid && !mbist_active)
    ) else $error("%m: stream slice skid took a beat while the output was not stalled");

    slice_enter_with_room : assert property (
      @(posedge clk) disable iff (!core_reset_n)
      (!(stream_tvalid && stream_tready) || room) && (room || m_axis_tvalid)
    ) else $error("%m: stream slice took a beat without room");

    slice_beat_order : assert property (
      @(posedge clk) disable iff (!core_reset_n)
      $past(core_reset_n) && !$past(mbist_active) |->
      ($past(!room && output_load) ? (m_axis_tvalid && room && (output_beat == $past(skid_beat))) : 1'b1)
      && ($past(beat_in && output_load) ? (m_axis_tvalid && (output_beat == $past(stream_beat))) : 1'b1)
      && ($past(beat_in && !output_load) ? (!room && (skid_beat == $past(stream_beat))) : 1'b1)
      && ($past(!room && !output_load) ? (!room && (skid_beat == $past(skid_beat))) : 1'b1)
      && ((m_axis_tvalid && !$past(m_axis_tvalid && !m_axis_tready)) ? $past(beat_in || !room) : 1'b1)
    ) else $error("%m: stream slice lost, repeated or reordered a beat");
  end else begin : g_stream_direct
    assign m_axis_tdata = stream_tdata;
    assign m_axis_tvalid = stream_tvalid;
    assign m_axis_tlast = stream_tlast;
    assign m_axis_tuser = stream_tuser;
    assign stream_tready = m_axis_tready;
    assign status_profile_busy = core_profile_busy;
  end

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
