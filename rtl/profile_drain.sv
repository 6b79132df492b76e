module profile_drain #(
  parameter int LANES = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            scan_en,

  // a buffer is frozen when its last bin is written at the next edge
  input  logic            freeze,
  input  logic            freeze_buffer,
  output logic [1:0]      buffer_draining,
  // the cycle in which an interval's last sample is taken, and whether an accumulator buffer
  // is taking an interval (then the one whose last sample this is)
  input  logic            interval_done,
  input  logic            interval_accumulates,
  // a profile is owed from its interval's last sample until its last beat is taken
  output logic            profile_busy,

  // port a reads act at the next edge, index 2*channel+buffer
  output logic [3:0]      read_request,
  output logic [8:0]      read_address,
  input  logic [7:0][31:0] read_data,

  output logic [63:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic            m_axis_tlast,
  output logic [1:0]      m_axis_tuser
);

  localparam int BINS = 6 * LANES;
  localparam int DEPTH = 5;

  logic        draining;
  logic        profile_owed;
  logic        drain_buffer;
  logic        queued;
  logic        queued_buffer;
  logic        issue_channel;
  logic [8:0]  issue_bin;
  logic        issue_done;
  logic [2:0]  occupancy;
  logic [2:0]  count;

  logic        start_now;
  logic        source_buffer;
  logic        issue;
  logic        pop;
  logic        push;
  logic [2:0]  push_slot;
  logic        profile_sent;
  logic        push_first;
  logic        push_last;
  logic        push_channel;
  logic        push_buffer;
  logic [29:0] push_i;
  logic [29:0] push_q;
  logic        gated_clk;

  // read tags, one stage a cycle up to the capture
  logic [2:0]  tag_valid;
  logic [2:0]  tag_channel;
  logic [2:0]  tag_buffer;
  logic [2:0]  tag_first;
  logic [2:0]  tag_last;

  // output fifo, entry 0 drives the port
  logic [29:0] head_i;
  logic [29:0] head_q;
  logic [29:0] entry_i [1:DEPTH-1];
  logic [29:0] entry_q [1:DEPTH-1];
  logic        entry_channel [DEPTH];
  logic        entry_first [DEPTH];
  logic        entry_last [DEPTH];

  assign start_now = freeze && !draining;
  assign source_buffer = draining ? drain_buffer : freeze_buffer;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign issue = ((draining && !issue_done) || start_now) && (occupancy != 3'(DEPTH)) && !clear;
  assign profile_sent = pop && entry_last[0] && entry_channel[0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_request[r] = issue && (2'(r) == {issue_channel, source_buffer});
    end
  end

  assign read_address = issue_bin;
  assign profile_busy = draining || profile_owed;

  // A profile is owed from the cycle in which its interval's last sample is taken, and the drain
  // holds it from the cycle after its last bin is written (the freeze) until its last beat is taken.
  // This flag covers the gap between the two. Intervals are at least 1,536 cycles long and the
  // freeze follows the last sample by 455, so no last sample meets a freeze and one flag serves.
  // An interval that was dropped for want of a free buffer owes none: no buffer accumulates then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_owed <= 1'b0;
    end else if (clear || freeze) begin
      profile_owed <= 1'b0;
    end else if (interval_done && interval_accumulates) begin
      profile_owed <= 1'b1;
    end
  end

  always_comb begin
    buffer_draining[0] = (draining && !drain_buffer) || (queued && !queued_buffer);
    buffer_draining[1] = (draining && drain_buffer) || (queued && queued_buffer);
  end

  // profile order and read issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
      queued <= 1'b0;
      queued_buffer <= 1'b0;
      issue_channel <= 1'b0;
      issue_bin <= '0;
      issue_done <= 1'b0;
      occupancy <= '0;
      tag_valid <= '0;
    end else if (clear) begin
      draining <= 1'b0;
      queued <= 1'b0;
      issue_channel <= 1'b0;
      issue_bin <= '0;
      issue_done <= 1'b0;
      occupancy <= '0;
      tag_valid <= '0;
    end else begin
      occupancy <= occupancy + 3'(issue) - 3'(pop);
      tag_valid <= {tag_valid[1:0], issue};

      if (issue) begin
        if (issue_bin == 9'(BINS - 1)) begin
          issue_bin <= '0;
          issue_channel <= !issue_channel;
          if (issue_channel) begin
            issue_done <= 1'b1;
          end
        end else begin
          issue_bin <= issue_bin + 9'd1;
        end
      end

      // the read position is back at zero once the last read is issued
      if (profile_sent) begin
        issue_done <= 1'b0;
        if (queued) begin
          drain_buffer <= queued_buffer;
          queued <= freeze;
          queued_buffer <= freeze_buffer;
        end else if (freeze) begin
          drain_buffer <= freeze_buffer;
        end else begin
          draining <= 1'b0;
        end
      end else if (start_now) begin
        draining <= 1'b1;
        drain_buffer <= freeze_buffer;
      end else if (freeze) begin
        queued <= 1'b1;
        queued_buffer <= freeze_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_channel <= {tag_channel[1:0], issue_channel};
    tag_buffer <= {tag_buffer[1:0], source_buffer};
    tag_first <= {tag_first[1:0], issue_bin == 9'd0};
    tag_last <= {tag_last[1:0], issue_bin == 9'(BINS - 1)};
  end

  assign push = tag_valid[2];
  assign push_channel = tag_channel[2];
  assign push_buffer = tag_buffer[2];
  assign push_first = tag_first[2];
  assign push_last = tag_last[2];
  assign push_i = read_data[{push_channel, push_buffer, 1'b0}][29:0];
  assign push_q = read_data[{push_channel, push_buffer, 1'b1}][29:0];
  assign push_slot = pop ? count - 3'd1 : count;

  // skid fifo, sized for the five cycles from issue to a taken beat, so that
  // m_axis_tready reaches no read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      m_axis_tvalid <= 1'b0;
    end else if (clear) begin
      count <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      m_axis_tvalid <= (count + 3'(push) - 3'(pop)) != 3'd0;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the head is reset so that the port is never unknown
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_i <= '0;
      head_q <= '0;
    end else if (push && (push_slot == 3'd0)) begin
      head_i <= push_i;
      head_q <= push_q;
    end else if (pop) begin
      head_i <= entry_i[1];
      head_q <= entry_q[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 1; e < DEPTH; e++) begin
      if (push && (push_slot == 3'(e))) begin
        entry_i[e] <= push_i;
        entry_q[e] <= push_q;
      end else if (pop && (e < DEPTH - 1)) begin
        entry_i[e] <= entry_i[(e + 1) % DEPTH];
        entry_q[e] <= entry_q[(e + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_channel[e] <= 1'b0;
        entry_first[e] <= 1'b0;
        entry_last[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && (push_slot == 3'(e))) begin
          entry_channel[e] <= push_channel;
          entry_first[e] <= push_first;
          entry_last[e] <= push_last;
        end else if (pop && (e < DEPTH - 1)) begin
          entry_channel[e] <= entry_channel[(e + 1) % DEPTH];
          entry_first[e] <= entry_first[(e + 1) % DEPTH];
          entry_last[e] <= entry_last[(e + 1) % DEPTH];
        end
      end
    end
  end

  assign m_axis_tdata = {{2{head_q[29]}}, head_q, {2{head_i[29]}}, head_i};
  assign m_axis_tuser = {entry_first[0], entry_channel[0]};
  assign m_axis_tlast = entry_last[0];

endmodule
