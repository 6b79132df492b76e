module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  output logic        access_write,
  output logic        access_refused,
  input  logic [31:0] read_data,
  input  logic        read_allowed,
  input  logic        write_allowed
);

  localparam logic [3:0] LAST_INDEX = 4'd9;

  logic        armed;
  logic [3:0]  byte_index;
  logic        serving;
  logic        operation_read;
  logic        operation_write;
  logic        refused;
  logic [23:0] data_shift;

  logic        byte_valid;
  logic        byte_0;
  logic        byte_1;
  logic        address_byte;
  logic        byte_4;
  logic        read_byte;
  logic        byte_7;
  logic        byte_8;
  logic        served_in;
  logic [6:0]  hop_count_in;
  logic [7:0]  byte_out;

  // after reset, wait for a gap so a frame tail is never taken as a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  assign byte_valid = ring_in_valid && armed;

  // byte position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 4'd0;
    end else if (!byte_valid) begin
      byte_index <= 4'd0;
    end else if (byte_index != LAST_INDEX) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  assign byte_0 = byte_valid && (byte_index == 4'd0);
  assign byte_1 = byte_valid && (byte_index == 4'd1);
  assign address_byte = byte_valid && ((byte_index == 4'd2) || (byte_index == 4'd3));
  assign byte_4 = byte_valid && (byte_index == 4'd4);
  assign read_byte = byte_valid && (byte_index >= 4'd5) && (byte_index <= 4'd7);
  assign byte_7 = byte_valid && (byte_index == 4'd7);
  assign byte_8 = byte_valid && (byte_index == 4'd8);

  assign served_in = ring_in_data[7];
  assign hop_count_in = ring_in_data[6:0];

  // frame header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      operation_read <= 1'b0;
      operation_write <= 1'b0;
    end else begin
      if (byte_0) begin
        serving <= !served_in && (hop_count_in == 7'd0);
      end
      if (byte_1) begin
        operation_read <= (ring_in_data == 8'd0);
        operation_write <= (ring_in_data == 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_byte) begin
      access_address <= {access_address[7:0], ring_in_data};
    end
  end

  // write bytes shift in; a read loads its word at byte 4 and shifts it out
  always_ff @(posedge clk) begin
    if (byte_4 && operation_read) begin
      data_shift <= read_data[23:0];
    end else begin
      data_shift <= {data_shift[15:0], ring_in_data};
    end
  end

  assign access_write_data = {data_shift, ring_in_data};

  // register access at byte 7
  assign access_write = byte_7 && serving && operation_write;
  assign access_refused = byte_7 && serving && (operation_write ? !write_allowed : refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (byte_4 && serving) begin
      refused <= !(operation_read && read_allowed);
    end else if (byte_7 && serving && operation_write) begin
      refused <= !write_allowed;
    end
  end

  // outgoing byte
  always_comb begin
    byte_out = ring_in_data;
    if (byte_0 && !served_in) begin
      if (hop_count_in == 7'd0) begin
        byte_out = 8'h80;
      end else begin
        byte_out = {1'b0, hop_count_in - 7'd1};
      end
    end else if (serving && operation_read && byte_4) begin
      byte_out = read_data[31:24];
    end else if (serving && operation_read && read_byte) begin
      byte_out = data_shift[23:16];
    end else if (serving && byte_8) begin
      byte_out = {7'd0, refused};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= byte_valid ? byte_out : 8'd0;
    end
  end

endmodule
