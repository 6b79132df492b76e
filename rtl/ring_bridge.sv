module ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_port_n,
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        ring_reset_port_n,
  input  logic        scan_en,

  // ring side requests
  input  logic        start_request,
  input  logic        stop_request,
  input  logic        commit_request,
  input  logic        commit_swap,
  input  logic [5:0]  code_length,
  input  logic [5:0]  repetitions,
  input  logic [11:0] offset,
  input  logic [63:0] sign_0,
  input  logic [63:0] sign_1,
  input  logic        code_request,
  input  logic [5:0]  code_address,
  input  logic [63:0] code_data,

  // ring side state
  output logic        core_in_reset,
  output logic        command_busy,
  output logic        commit_pending,
  output logic        code_busy,
  output logic        copy_running,
  output logic        copy_active_buffer,
  output logic [15:0] copy_drop_count,
  output logic        copy_bist_active,
  output logic        copy_bist_done,
  output logic        copy_profile_busy,
  output logic        copy_bist_fail,
  output logic [11:0] copy_bist_fail_map,
  output logic        overrun_event,
  output logic        drop_event,

  // core side
  output logic        start_pulse,
  output logic        stop_pulse,
  output logic        commit_valid,
  output logic [5:0]  commit_code_length,
  output logic [5:0]  commit_repetitions,
  output logic [11:0] commit_offset,
  output logic [63:0] commit_sign_0,
  output logic [63:0] commit_sign_1,
  output logic        commit_swap_core,
  input  logic        commit_taken,
  input  logic        swap_waiting,
  output logic        code_write_valid,
  output logic [5:0]  code_write_address,
  output logic [63:0] code_write_data,
  input  logic        code_write_done,
  input  logic        status_running,
  input  logic        status_active_buffer,
  input  logic [7:0]  status_overrun_count,
  input  logic [15:0] status_drop_count,
  input  logic        status_profile_busy,
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [11:0] mbist_fail_map
);

  localparam int STATUS_WIDTH = 42;

  logic         core_ready_ring;
  logic         ring_ready_core;
  logic         ring_in_reset;

  logic         command_wait;
  logic         command_request_ring;
  logic         command_stop_hold;
  logic         command_acknowledge_sync;
  logic [1:0]   command_settle;
  logic         command_request_sync;
  logic         command_acknowledge;

  logic         commit_wait;
  logic         commit_request_ring;
  logic         commit_acknowledge_sync;
  logic [1:0]   commit_settle;
  logic         commit_request_sync;
  logic         commit_acknowledge;
  logic         commit_clk;
  logic         swap_waiting_ring;

  logic         code_wait;
  logic         code_request_ring;
  logic         code_acknowledge_sync;
  logic         code_request_sync;
  logic         code_acknowledge;
  logic         code_clk;

  logic [STATUS_WIDTH-1:0] status_live;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic         status_started;
  logic         bist_seen;
  logic         start_barred;
  logic         status_load;
  logic         status_loaded;
  logic         status_request;
  logic         status_acknowledge_sync;
  logic         status_clk;
  logic         status_request_sync;
  logic         status_acknowledge;
  logic         status_capture;
  logic         status_primed;
  logic [7:0]   copy_overrun_count;
  logic         hold_running;
  logic         hold_active_buffer;
  logic [7:0]   hold_overrun_count;
  logic [15:0]  hold_drop_count;
  logic         hold_profile_busy;
  logic         hold_bist_active;
  logic         hold_bist_done;
  logic         hold_bist_fail;
  logic [11:0]  hold_bist_fail_map;

  // each reset as seen by the other domain
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_ring_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (core_reset_port_n),
    .data_out (core_ready_ring)
  );

  assign core_in_reset = !core_ready_ring;

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_ring_reset_core_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (ring_reset_port_n),
    .data_out (ring_ready_core)
  );

  assign ring_in_reset = !ring_ready_core;

  // start and stop, ring side
  always_ff @(posedge ring_clock) begin
    if (start_request || stop_request) begin
      command_stop_hold <= stop_request;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_wait <= 1'b0;
      command_request_ring <= 1'b0;
      command_settle <= 2'd0;
    end else if (core_in_reset) begin
      command_wait <= 1'b0;
      command_request_ring <= 1'b0;
      command_settle <= 2'd0;
    end else if (command_request_ring && command_acknowledge_sync) begin
      command_wait <= 1'b0;
      command_request_ring <= 1'b0;
      command_settle <= 2'd2;
    end else begin
      if (start_request || stop_request) begin
        command_wait <= 1'b1;
      end
      if (command_wait && !command_request_ring && !command_acknowledge_sync) begin
        command_request_ring <= 1'b1;
      end
      if (status_capture && (command_settle != 2'd0)) begin
        command_settle <= command_settle - 2'd1;
      end
    end
  end

  // busy until a status copy taken after the core acted has arrived
  assign command_busy = command_wait || (command_settle != 2'd0);

  bit_sync u_command_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (command_request_ring),
    .data_out (command_request_sync)
  );

  bit_sync u_command_acknowledge_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (command_acknowledge),
    .data_out (command_acknowledge_sync)
  );

  // start and stop, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
      start_pulse <= 1'b0;
      stop_pulse <= 1'b0;
    end else begin
      command_acknowledge <= command_request_sync && !ring_in_reset;
      start_pulse <= command_request_sync && !command_acknowledge && !ring_in_reset && !command_stop_hold && !start_barred;
      stop_pulse <= command_request_sync && !command_acknowledge && !ring_in_reset && command_stop_hold;
    end
  end

  // A START that the ring took before any status copy could show a test finds the core's
  // configuration and code cleared by that test. The core drops such a START until it has taken a
  // COMMIT with SWAP after the test, as the ring side refuses one until CODE_VALID is set again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_barred <= 1'b0;
    end else if (mbist_active) begin
      start_barred <= 1'b1;
    end else if (commit_valid && commit_taken && commit_swap_core) begin
      start_barred <= 1'b0;
    end
  end

  // commit, ring side
  clock_gate u_commit_clock_gate (
    .clk         (ring_clock),
    .enable      (commit_request),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_code_length <= code_length;
    commit_repetitions <= repetitions;
    commit_offset <= offset;
    commit_sign_0 <= sign_0;
    commit_sign_1 <= sign_1;
    commit_swap_core <= commit_swap;
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      commit_wait <= 1'b0;
      commit_request_ring <= 1'b0;
      commit_settle <= 2'd0;
    end else if (core_in_reset) begin
      commit_wait <= 1'b0;
      commit_request_ring <= 1'b0;
      commit_settle <= 2'd0;
    end else if (commit_request_ring && commit_acknowledge_sync) begin
      commit_wait <= 1'b0;
      commit_request_ring <= 1'b0;
      commit_settle <= 2'd2;
    end else begin
      if (commit_request) begin
        commit_wait <= 1'b1;
      end
      if (commit_wait && !commit_request_ring && !commit_acknowledge_sync) begin
        commit_request_ring <= 1'b1;
      end
      if (status_capture && (commit_settle != 2'd0)) begin
        commit_settle <= commit_settle - 2'd1;
      end
    end
  end

  // A context that the core chose with a SWAP commit reads the loadable code buffer until its replay
  // starts. A ring reset clears the handshake above but not that choice, so the core's flag keeps the
  // commit pending, and code writes refused, from the core's side. Its bit_sync is reset by
  // ring_rst_n and shows the core's flag again two ring_clk edges after the release, before the ring
  // node can serve its first frame.
  bit_sync u_swap_waiting_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (swap_waiting),
    .data_out (swap_waiting_ring)
  );

  assign commit_pending = commit_wait || (commit_settle != 2'd0) || swap_waiting_ring;

  bit_sync u_commit_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (commit_request_ring),
    .data_out (commit_request_sync)
  );

  bit_sync u_commit_acknowledge_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_sync)
  );

  // commit, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else if (ring_in_reset || !commit_request_sync) begin
      commit_valid <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else if (commit_valid && commit_taken) begin
      commit_valid <= 1'b0;
      commit_acknowledge <= 1'b1;
    end else if (!commit_acknowledge) begin
      commit_valid <= 1'b1;
    end
  end

  // code word, ring side
  clock_gate u_code_clock_gate (
    .clk         (ring_clock),
    .enable      (code_request),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_write_address <= code_address;
    code_write_data <= code_data;
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      code_wait <= 1'b0;
      code_request_ring <= 1'b0;
    end else if (core_in_reset) begin
      code_wait <= 1'b0;
      code_request_ring <= 1'b0;
    end else if (code_request_ring && code_acknowledge_sync) begin
      code_wait <= 1'b0;
      code_request_ring <= 1'b0;
    end else begin
      if (code_request) begin
        code_wait <= 1'b1;
      end
      if (code_wait && !code_request_ring && !code_acknowledge_sync) begin
        code_request_ring <= 1'b1;
      end
    end
  end

  assign code_busy = code_wait || code_acknowledge_sync;

  bit_sync u_code_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (code_request_ring),
    .data_out (code_request_sync)
  );

  bit_sync u_code_acknowledge_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (code_acknowledge),
    .data_out (code_acknowledge_sync)
  );

  // code word, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_write_valid <= 1'b0;
      code_acknowledge <= 1'b0;
    end else if (ring_in_reset || !code_request_sync) begin
      code_write_valid <= 1'b0;
      code_acknowledge <= 1'b0;
    end else if (code_write_valid && code_write_done) begin
      code_write_valid <= 1'b0;
      code_acknowledge <= 1'b1;
    end else if (!code_acknowledge) begin
      code_write_valid <= 1'b1;
    end
  end

  // status snapshot, core side
  assign status_live = {
    status_profile_busy,
    status_running,
    status_active_buffer,
    status_overrun_count,
    status_drop_count,
    mbist_active || bist_seen,
    mbist_done,
    mbist_fail,
    mbist_fail_map
  };

  // the hold stays still in reset, since the ring may still be reading it until it sees the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_started <= 1'b0;
    end else begin
      status_started <= 1'b1;
    end
  end

  assign status_load = status_started && !status_loaded && !status_request && !status_acknowledge_sync && !ring_in_reset;

  clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= status_live;
  end

  // A test too short for any snapshot to see it must still reach the ring, which refuses commands
  // while it reads BIST. So the bit stays set until a snapshot taken after the release has loaded it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
    end else if (mbist_active) begin
      bist_seen <= 1'b1;
    end else if (status_load) begin
      bist_seen <= 1'b0;
    end
  end

  assign {
    hold_profile_busy,
    hold_running,
    hold_active_buffer,
    hold_overrun_count,
    hold_drop_count,
    hold_bist_active,
    hold_bist_done,
    hold_bist_fail,
    hold_bist_fail_map
  } = status_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_loaded <= 1'b0;
      status_request <= 1'b0;
    end else if (ring_in_reset) begin
      status_loaded <= 1'b0;
      status_request <= 1'b0;
    end else if (status_load) begin
      status_loaded <= 1'b1;
    end else if (status_loaded) begin
      status_loaded <= 1'b0;
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  bit_sync u_status_request_sync (
    .clk      (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  bit_sync u_status_acknowledge_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // status snapshot, ring side
  assign status_capture = status_request_sync && !status_acknowledge && !core_in_reset;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync && !core_in_reset;
    end
  end

  // copies read as a core in reset while it is in reset
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_primed <= 1'b0;
      overrun_event <= 1'b0;
      drop_event <= 1'b0;
      copy_running <= 1'b0;
      copy_active_buffer <= 1'b0;
      copy_overrun_count <= 8'd0;
      copy_drop_count <= 16'd0;
      copy_bist_active <= 1'b0;
      copy_bist_done <= 1'b0;
      copy_bist_fail <= 1'b0;
      copy_bist_fail_map <= 12'd0;
      copy_profile_busy <= 1'b0;
    end else if (core_in_reset) begin
      status_primed <= 1'b0;
      overrun_event <= 1'b0;
      drop_event <= 1'b0;
      copy_running <= 1'b0;
      copy_active_buffer <= 1'b0;
      copy_overrun_count <= 8'd0;
      copy_drop_count <= 16'd0;
      copy_bist_active <= 1'b0;
      copy_bist_done <= 1'b0;
      copy_bist_fail <= 1'b0;
      copy_bist_fail_map <= 12'd0;
      copy_profile_busy <= 1'b0;
    end else if (status_capture) begin
      status_primed <= 1'b1;
      overrun_event <= status_primed && (hold_overrun_count != copy_overrun_count);
      drop_event <= status_primed && (hold_drop_count != copy_drop_count);
      copy_running <= hold_running;
      copy_active_buffer <= hold_active_buffer;
      copy_overrun_count <= hold_overrun_count;
      copy_drop_count <= hold_drop_count;
      copy_bist_active <= hold_bist_active;
      copy_bist_done <= hold_bist_done;
      copy_bist_fail <= hold_bist_fail;
      copy_bist_fail_map <= hold_bist_fail_map;
      copy_profile_busy <= hold_profile_busy;
    end else begin
      overrun_event <= 1'b0;
      drop_event <= 1'b0;
    end
  end

endmodule
