module code_window #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,

  // preparation of the next group's window from base chip 64*word+offset
  input  logic             prepare,
  input  logic [5:0]       prepare_word,
  input  logic [5:0]       prepare_offset,
  input  logic [5:0]       prepare_last_word,
  input  logic             prepare_buffer,
  output logic             idle,
  output logic             prepared,

  // code reads act at the next edge
  output logic             read_request,
  output logic             read_buffer,
  output logic [5:0]       read_address,
  input  logic [63:0]      code_word_0,
  input  logic [63:0]      code_word_1,

  // window steps, act at the next edge
  input  logic             load,
  input  logic             shift,
  output logic [LANES-1:0] chips
);

  localparam int STREAM_BITS = LANES + 63;

  logic [5:0]             word;
  logic [5:0]             last_word;
  logic [6:0]             shift_left;
  logic [1:0]             reads_left;
  logic [2:0]             read_pipe;
  logic                   shifting;
  logic [191:0]           funnel;
  logic [STREAM_BITS-1:0] stream;
  logic [63:0]            captured_word;
  logic                   word_arrives;
  logic                   gate_enable;
  logic                   gated_clk;

  assign idle = !prepared && !shifting && (reads_left == 2'd0) && (read_pipe == 3'd0);
  assign read_request = (reads_left != 2'd0);
  assign read_address = word;
  assign word_arrives = read_pipe[2];
  assign captured_word = read_buffer ? code_word_1 : code_word_0;

  // words W-1, W and W+1 are read in turn, then the funnel shifts by offset+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      last_word <= '0;
      read_buffer <= 1'b0;
      shift_left <= '0;
      reads_left <= '0;
      read_pipe <= '0;
      shifting <= 1'b0;
      prepared <= 1'b0;
    end else if (clear) begin
      reads_left <= '0;
      read_pipe <= '0;
      shifting <= 1'b0;
      prepared <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_request};

      if (prepare) begin
        word <= (prepare_word == 6'd0) ? prepare_last_word : prepare_word - 6'd1;
        last_word <= prepare_last_word;
        read_buffer <= prepare_buffer;
        shift_left <= {1'b0, prepare_offset} + 7'd1;
        reads_left <= 2'd3;
      end else if (read_request) begin
        word <= (word == last_word) ? 6'd0 : word + 6'd1;
        reads_left <= reads_left - 2'd1;
      end

      if (word_arrives && !read_pipe[1]) begin
        shifting <= 1'b1;
      end else if (shifting) begin
        if (shift_left >= 7'd8) begin
          shift_left <= shift_left - 7'd8;
        end else if (shift_left != 7'd0) begin
          shift_left <= shift_left - 7'd1;
        end else begin
          shifting <= 1'b0;
          prepared <= 1'b1;
        end
      end

      if (load) begin
        prepared <= 1'b0;
      end
    end
  end

  assign gate_enable = word_arrives || shifting || load || shift;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // funnel and window
  always_ff @(posedge gated_clk) begin
    if (word_arrives) begin
      funnel <= {captured_word, funnel[191:64]};
    end else if (shifting && (shift_left >= 7'd8)) begin
      funnel <= {8'd0, funnel[191:8]};
    end else if (shifting && (shift_left != 7'd0)) begin
      funnel <= {1'b0, funnel[191:1]};
    end

    if (load) begin
      stream <= funnel[126:64-LANES];
    end else if (shift) begin
      stream <= {1'b0, stream[STREAM_BITS-1:1]};
    end
  end

  // lane j sees chip base + step - j
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      chips[j] = stream[LANES-1-j];
    end
  end

endmodule
