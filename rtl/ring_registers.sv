module ring_registers #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // node access
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic        access_write,
  input  logic        access_refused,
  output logic [31:0] read_data,
  output logic        read_allowed,
  output logic        write_allowed,

  // state from the bridge
  input  logic        core_in_reset,
  input  logic        command_busy,
  input  logic        commit_pending,
  input  logic        code_busy,
  input  logic        copy_running,
  input  logic        copy_active_buffer,
  input  logic [15:0] copy_drop_count,
  input  logic        copy_bist_active,
  input  logic        copy_bist_done,
  input  logic        copy_profile_busy,
  input  logic        copy_bist_fail,
  input  logic [11:0] copy_bist_fail_map,
  input  logic        overrun_event,
  input  logic        drop_event,

  // requests to the bridge
  output logic        start_request,
  output logic        stop_request,
  output logic        commit_request,
  output logic        commit_swap,
  output logic [5:0]  code_length,
  output logic [5:0]  repetitions,
  output logic [11:0] offset,
  output logic [63:0] sign_0,
  output logic [63:0] sign_1,
  output logic        code_request,
  output logic [5:0]  code_address,
  output logic [63:0] code_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_STICKY = 16'h000C;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST_FAIL_MAP = 16'h0014;
  localparam logic [15:0] ADDRESS_CODE_LENGTH = 16'h0020;
  localparam logic [15:0] ADDRESS_REPETITIONS = 16'h0024;
  localparam logic [15:0] ADDRESS_OFFSET = 16'h0028;
  localparam logic [15:0] ADDRESS_SIGN_0_LOW = 16'h0030;
  localparam logic [15:0] ADDRESS_SIGN_0_HIGH = 16'h0034;
  localparam logic [15:0] ADDRESS_SIGN_1_LOW = 16'h0038;
  localparam logic [15:0] ADDRESS_SIGN_1_HIGH = 16'h003C;

  localparam logic [7:0] REVISION = 8'h06;
  localparam logic [31:0] ID_VALUE = {16'h5143, REVISION, 8'(LANES)};

  logic        select_id;
  logic        select_command;
  logic        select_status;
  logic        select_sticky;
  logic        select_drop_count;
  logic        select_bist_fail_map;
  logic        select_code_length;
  logic        select_repetitions;
  logic        select_offset;
  logic        select_sign_0_low;
  logic        select_sign_0_high;
  logic        select_sign_1_low;
  logic        select_sign_1_high;
  logic        select_configuration;
  logic [15:0] code_offset;
  logic        select_code;
  logic        select_code_low;
  logic        select_code_high;

  logic [31:0] sign_0_low;
  logic [31:0] sign_0_high;
  logic [31:0] sign_1_low;
  logic [31:0] sign_1_high;
  logic [31:0] code_low;
  logic [3:0]  sticky;
  logic        code_valid;
  logic [31:0] status_word;

  logic        bist;
  logic [2:0]  command;
  logic        command_start;
  logic        command_stop;
  logic        command_commit;
  logic        length_allowed;
  logic        start_allowed;
  logic        stop_allowed;
  logic        commit_allowed;
  logic        command_allowed;
  logic        code_high_allowed;
  logic        write_accepted;
  logic        short_write;
  logic        short_clk;
  logic        sign_0_low_clk;
  logic        sign_0_high_clk;
  logic        sign_1_low_clk;
  logic        sign_1_high_clk;
  logic        code_low_clk;

  // address decode
  assign select_id = (access_address == ADDRESS_ID);
  assign select_command = (access_address == ADDRESS_COMMAND);
  assign select_status = (access_address == ADDRESS_STATUS);
  assign select_sticky = (access_address == ADDRESS_STICKY);
  assign select_drop_count = (access_address == ADDRESS_DROP_COUNT);
  assign select_bist_fail_map = (access_address == ADDRESS_BIST_FAIL_MAP);
  assign select_code_length = (access_address == ADDRESS_CODE_LENGTH);
  assign select_repetitions = (access_address == ADDRESS_REPETITIONS);
  assign select_offset = (access_address == ADDRESS_OFFSET);
  assign select_sign_0_low = (access_address == ADDRESS_SIGN_0_LOW);
  assign select_sign_0_high = (access_address == ADDRESS_SIGN_0_HIGH);
  assign select_sign_1_low = (access_address == ADDRESS_SIGN_1_LOW);
  assign select_sign_1_high = (access_address == ADDRESS_SIGN_1_HIGH);

  assign select_configuration = select_code_length
                             || select_repetitions
                             || select_offset
                             || select_sign_0_low
                             || select_sign_0_high
                             || select_sign_1_low
                             || select_sign_1_high;

  // code words from 0x0100 to 0x02fc
  assign code_offset = access_address - 16'h0100;
  assign select_code = (code_offset[15:9] == 7'd0) && (code_offset[1:0] == 2'd0);
  assign select_code_low = select_code && !code_offset[2];
  assign select_code_high = select_code && code_offset[2];

  // read side
  assign status_word = {
    22'd0,
    copy_profile_busy,
    copy_bist_fail,
    copy_bist_done,
    copy_bist_active,
    copy_active_buffer,
    code_busy,
    code_valid,
    commit_pending,
    core_in_reset,
    copy_running
  };

  assign read_allowed = select_id
                     || select_status
                     || select_sticky
                     || select_drop_count
                     || select_bist_fail_map
                     || select_configuration;

  assign read_data = ({32{select_id}} & ID_VALUE)
                   | ({32{select_status}} & status_word)
                   | ({32{select_sticky}} & {28'd0, sticky})
                   | ({32{select_drop_count}} & {16'd0, copy_drop_count})
                   | ({32{select_bist_fail_map}} & {20'd0, copy_bist_fail_map})
                   | ({32{select_code_length}} & {26'd0, code_length})
                   | ({32{select_repetitions}} & {26'd0, repetitions})
                   | ({32{select_offset}} & {20'd0, offset})
                   | ({32{select_sign_0_low}} & sign_0_low)
                   | ({32{select_sign_0_high}} & sign_0_high)
                   | ({32{select_sign_1_low}} & sign_1_low)
                   | ({32{select_sign_1_high}} & sign_1_high);

  // command rules
  assign bist = copy_bist_active;
  assign command = access_write_data[2:0];
  assign command_start = (command == 3'b001);
  assign command_stop = (command == 3'b010);
  assign command_commit = (command == 3'b100);

  // L*M below 256 chips leaves the drain too little time
  assign length_allowed = !((code_length == 6'd0) && (repetitions <= 6'd2))
                       && !((repetitions == 6'd0) && (code_length <= 6'd2));

  assign start_allowed = !copy_running && code_valid && !core_in_reset && !bist && !command_busy;
  assign stop_allowed = !core_in_reset && !bist && !command_busy;
  assign commit_allowed = !commit_pending && !code_busy && !core_in_reset && !bist && length_allowed;
  assign command_allowed = (command_start && start_allowed)
                        || (command_stop && stop_allowed)
                        || (command_commit && commit_allowed);
  assign code_high_allowed = !code_busy && !core_in_reset && !bist && !commit_pending;

  assign write_allowed = (select_command && command_allowed)
                      || select_sticky
                      || (select_configuration && !commit_pending)
                      || (select_code_low && !commit_pending)
                      || (select_code_high && code_high_allowed);

  assign write_accepted = access_write && write_allowed;

  // requests
  assign start_request = write_accepted && select_command && command_start;
  assign stop_request = write_accepted && select_command && command_stop;
  assign commit_request = write_accepted && select_command && command_commit;
  assign commit_swap = access_write_data[3];
  assign code_request = write_accepted && select_code_high;
  assign code_address = code_offset[8:3];
  assign code_data = {access_write_data, code_low};

  assign sign_0 = {sign_0_high, sign_0_low};
  assign sign_1 = {sign_1_high, sign_1_low};

  // Every gate is also open in reset, so that a simulation that starts with the reset already low
  // still runs the reset branch of these registers.

  // short configuration registers, one gate
  assign short_write = write_accepted && (select_code_length || select_repetitions || select_offset);

  clock_gate u_short_clock_gate (
    .clk         (clk),
    .enable      (short_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (short_clk)
  );

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length <= 6'd0;
      repetitions <= 6'd0;
      offset <= 12'd0;
    end else begin
      if (select_code_length) begin
        code_length <= access_write_data[5:0];
      end
      if (select_repetitions) begin
        repetitions <= access_write_data[5:0];
      end
      if (select_offset) begin
        offset <= access_write_data[11:0];
      end
    end
  end

  // sign rows and the low code half, a gate each
  clock_gate u_sign_0_low_clock_gate (
    .clk         (clk),
    .enable      ((write_accepted && select_sign_0_low) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_0_low_clk)
  );

  always_ff @(posedge sign_0_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_0_low <= 32'd0;
    end else begin
      sign_0_low <= access_write_data;
    end
  end

  clock_gate u_sign_0_high_clock_gate (
    .clk         (clk),
    .enable      ((write_accepted && select_sign_0_high) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_0_high_clk)
  );

  always_ff @(posedge sign_0_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_0_high <= 32'd0;
    end else begin
      sign_0_high <= access_write_data;
    end
  end

  clock_gate u_sign_1_low_clock_gate (
    .clk         (clk),
    .enable      ((write_accepted && select_sign_1_low) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_1_low_clk)
  );

  always_ff @(posedge sign_1_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_1_low <= 32'd0;
    end else begin
      sign_1_low <= access_write_data;
    end
  end

  clock_gate u_sign_1_high_clock_gate (
    .clk         (clk),
    .enable      ((write_accepted && select_sign_1_high) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_1_high_clk)
  );

  always_ff @(posedge sign_1_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_1_high <= 32'd0;
    end else begin
      sign_1_high <= access_write_data;
    end
  end

  clock_gate u_code_low_clock_gate (
    .clk         (clk),
    .enable      ((write_accepted && select_code_low) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_low_clk)
  );

  always_ff @(posedge code_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_low <= 32'd0;
    end else begin
      code_low <= access_write_data;
    end
  end

  // sticky flags, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~({4{write_accepted && select_sticky}} & access_write_data[3:0]))
              | {access_refused, core_in_reset, drop_event, overrun_event};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else if (core_in_reset || bist) begin
      code_valid <= 1'b0;
    end else if (commit_request && commit_swap) begin
      code_valid <= 1'b1;
    end
  end

endmodule
