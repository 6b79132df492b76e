module memory_bist #(
  parameter bit RESULT_REGISTER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_request,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [11:0] mbist_fail_map,

  // holds the datapath idle, with its memory enables low
  output logic        core_hold,

  // bist ports, registered
  output logic        bist_enable,
  output logic        bist_small_enable,
  output logic        bist_small_write,
  output logic        bist_small_read,
  output logic        bist_large_read,
  output logic        bist_large_write,
  output logic [8:0]  bist_address,
  output logic        bist_data,

  // compare strobes, two edges after each read
  output logic        bist_check_small,
  output logic        bist_check_large,
  output logic        bist_expect,
  input  logic [11:0] bist_mismatch
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENTER,
    BIST_MARCH,
    BIST_FLUSH,
    BIST_LEAVE,
    BIST_DONE
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        operation;
  logic [8:0]  address;
  logic        march_end;
  logic        address_end;
  logic        element_end;
  logic        two_operations;
  logic        descending;
  logic        is_read;
  logic        pattern;
  logic [1:0]  check_small;
  logic [1:0]  check_large;
  logic [1:0]  expect_value;
  logic [11:0] fail_bits;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_read = two_operations ? !operation : (element == 3'd5);

  // value read or written by this operation
  always_comb begin
    case (element)
      3'd1,
      3'd3: pattern = operation;
      3'd2,
      3'd4: pattern = !operation;
      default: pattern = 1'b0;
    endcase
  end

  assign address_end = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_end = address_end && (!two_operations || operation);
  assign march_end = element_end && (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      bist_enable <= 1'b0;
      bist_small_enable <= 1'b0;
      bist_small_write <= 1'b0;
      bist_small_read <= 1'b0;
      bist_large_read <= 1'b0;
      bist_large_write <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      mbist_done <= 1'b0;
      fail_bits <= '0;
    end else begin
      bist_small_enable <= 1'b0;
      bist_small_write <= 1'b0;
      bist_small_read <= 1'b0;
      bist_large_read <= 1'b0;
      bist_large_write <= 1'b0;

      case (state)
        BIST_IDLE: begin
          mbist_done <= 1'b0;
          if (mbist_request) begin
            state <= BIST_ENTER;
            wait_count <= 3'd4;
            fail_bits <= '0;
          end
        end

        // functional enables clear first, then BIST_EN rises with a quiet cycle on each side
        BIST_ENTER: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd3) begin
            bist_enable <= 1'b1;
          end
          if (!mbist_request) begin
            state <= BIST_FLUSH;
            wait_count <= 3'd4;
          end else if (wait_count == 3'd0) begin
            state <= BIST_MARCH;
            element <= '0;
            operation <= 1'b0;
            address <= '0;
          end
        end

        BIST_MARCH: begin
          bist_small_enable <= (address[8:6] == 3'd0);
          bist_small_write <= !is_read;
          bist_small_read <= is_read;
          bist_large_read <= is_read;
          bist_large_write <= !is_read;
          bist_address <= address;
          bist_data <= pattern;

          if (two_operations && !operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end else begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
          end

          if (march_end || !mbist_request) begin
            state <= BIST_FLUSH;
            wait_count <= 3'd4;
          end
        end

        // last compares, then BIST_EN falls with a quiet cycle on each side
        BIST_FLUSH: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= BIST_LEAVE;
            bist_enable <= 1'b0;
            wait_count <= 3'd1;
          end
        end

        BIST_LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            if (mbist_request) begin
              state <= BIST_DONE;
              mbist_done <= 1'b1;
            end else begin
              state <= BIST_IDLE;
            end
          end
        end

        BIST_DONE: begin
          if (!mbist_request) begin
            state <= BIST_IDLE;
            mbist_done <= 1'b0;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase

      fail_bits <= (state == BIST_IDLE && mbist_request) ? 12'd0 : fail_bits | bist_mismatch;
    end
  end

  // compare strobes follow the read through the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_small <= '0;
      check_large <= '0;
      expect_value <= '0;
    end else begin
      check_small <= {check_small[0], bist_small_enable && bist_small_read};
      check_large <= {check_large[0], bist_large_read};
      expect_value <= {expect_value[0], bist_data};
    end
  end

  assign bist_check_small = check_small[1];
  assign bist_check_large = check_large[1];
  assign bist_expect = expect_value[1];

  assign mbist_active = core_hold;
  assign mbist_fail_map = fail_bits;
  // The result pin from a flop of its own: it takes the fail map's OR at the edge that raises
  // mbist_done and clears with it. No compare strobe runs once the march has left, so the map holds
  // meanwhile and the pin reads as the OR would.
  if (RESULT_REGISTER) begin : g_result_register
    logic fail_result;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_result <= 1'b0;
      end else if (state == BIST_LEAVE && wait_count == 3'd0 && mbist_request) begin
        fail_result <= (fail_bits | bist_mismatch) != 12'd0;
      end else if (!mbist_done || !mbist_request) begin
        fail_result <= 1'b0;
      end
    end

    assign mbist_fail = fail_result;
  end else begin : g_result_logic
    assign mbist_fail = mbist_done && (fail_bits != 12'd0);
  end
  assign core_hold = mbist_request || ((state != BIST_IDLE) && (state != BIST_DONE));

endmodule
