module sample_input #(
  parameter bit VALID_REGISTER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  input  logic        start_pulse,
  input  logic        stop_pulse,

  // from the replay sequencer
  input  logic [1:0]  buffer_busy,
  input  logic        interval_length_valid,
  input  logic [12:0] interval_length,

  // sample buffer writes, the request acts at the next edge
  output logic [1:0]  write_request,
  output logic [5:0]  write_address,
  output logic [23:0] write_data,

  output logic        segment_done,
  // the interval's last sample is taken at the next edge
  output logic        interval_done,
  output logic        segment_buffer,
  output logic        overrun,
  output logic        overrun_discard_waiting,
  output logic        overrun_abort_replay,

  output logic        running,
  output logic [7:0]  overrun_count
);

  logic        stop_pending;
  logic        write_buffer;
  logic [11:0] segments_taken;
  logic [12:0] segments_needed;
  logic        length_known;

  logic        take;
  logic        collide;
  logic        accept;
  logic        segment_complete;
  logic        interval_complete;
  logic        start_accepted;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  // The option registers adc_valid with the sample, so that no counter sees the pin. Every sample
  // then reaches the counters and the buffer one cycle later.
  if (VALID_REGISTER) begin : g_valid_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_valid <= 1'b0;
      end else begin
        sample_valid <= adc_valid;
      end
    end

    always_ff @(posedge clk) begin
      sample_i <= adc_i;
      sample_q <= adc_q;
    end
  end else begin : g_valid_direct
    assign sample_valid = adc_valid;
    assign sample_i = adc_i;
    assign sample_q = adc_q;
  end

  assign take = sample_valid && running && !clear;
  assign collide = take && buffer_busy[write_buffer];
  assign accept = take && !collide;
  assign segment_complete = accept && (write_address == 6'd63);
  assign interval_complete = segment_complete && length_known && ({1'b0, segments_taken} + 13'd1 == segments_needed);
  assign start_accepted = start_pulse && !running && !clear;
  assign interval_done = interval_complete;

  assign write_request[0] = accept && !write_buffer;
  assign write_request[1] = accept && write_buffer;

  // input register
  always_ff @(posedge clk) begin
    write_data <= {sample_q, sample_i};
  end

  // sample and segment counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stop_pending <= 1'b0;
      write_buffer <= 1'b0;
      write_address <= '0;
      segments_taken <= '0;
      segments_needed <= '0;
      length_known <= 1'b0;
      segment_done <= 1'b0;
      segment_buffer <= 1'b0;
      overrun <= 1'b0;
      overrun_discard_waiting <= 1'b0;
      overrun_abort_replay <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      stop_pending <= 1'b0;
      write_buffer <= 1'b0;
      write_address <= '0;
      segments_taken <= '0;
      length_known <= 1'b0;
      segment_done <= 1'b0;
      overrun <= 1'b0;
      overrun_discard_waiting <= 1'b0;
      overrun_abort_replay <= 1'b0;
    end else begin
      segment_done <= segment_complete;
      overrun <= collide;
      overrun_discard_waiting <= collide && (segments_taken != 12'd0);
      overrun_abort_replay <= collide && (segments_taken > 12'd1);

      if (segment_complete) begin
        segment_buffer <= write_buffer;
      end

      if (start_accepted) begin
        running <= 1'b1;
        stop_pending <= 1'b0;
        write_address <= '0;
        segments_taken <= '0;
        length_known <= 1'b0;
      end else if (collide) begin
        running <= 1'b0;
        stop_pending <= 1'b0;
        write_address <= '0;
        segments_taken <= '0;
        length_known <= 1'b0;
      end else begin
        if (stop_pulse && running) begin
          stop_pending <= 1'b1;
        end

        if (accept) begin
          write_address <= write_address + 6'd1;
        end

        if (segment_complete) begin
          write_buffer <= !write_buffer;
          segments_taken <= segments_taken + 12'd1;
        end

        if (interval_complete) begin
          segments_taken <= '0;
          length_known <= 1'b0;
          if (stop_pending || (stop_pulse && running)) begin
            running <= 1'b0;
            stop_pending <= 1'b0;
          end
        end

        // the length of an interval arrives after its first sample
        if (interval_length_valid && running) begin
          segments_needed <= interval_length;
          length_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (collide) begin
      overrun_count <= overrun_count + 8'd1;
    end
  end

endmodule
