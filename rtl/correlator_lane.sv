module correlator_lane (
  input  logic        lane_clk,
  input  logic        shadow_clk,

  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        chip,
  input  logic        restart,
  input  logic        dump,

  input  logic [18:0] next_shadow_i,
  input  logic [18:0] next_shadow_q,
  output logic [18:0] shadow_i,
  output logic [18:0] shadow_q
);

  // the low 12 bits add in the step itself and the high 7 bits take that step's
  // carry and sign one step later, so the add after the broadcast is 12 bits long
  logic [11:0] low_i;
  logic [11:0] low_q;
  logic [6:0]  high_i;
  logic [6:0]  high_q;
  logic        carry_i;
  logic        carry_q;
  logic        sign_i;
  logic        sign_q;
  logic [12:0] low_sum_i;
  logic [12:0] low_sum_q;
  logic [6:0]  settled_i;
  logic [6:0]  settled_q;

  // chip 1 subtracts: add the inverted sample and a carry
  assign low_sum_i = {1'b0, restart ? 12'd0 : low_i} + {1'b0, sample_i ^ {12{chip}}} + {12'd0, chip};
  assign low_sum_q = {1'b0, restart ? 12'd0 : low_q} + {1'b0, sample_q ^ {12{chip}}} + {12'd0, chip};

  // high part with the pending carry in and sign out
  assign settled_i = high_i + {{6{sign_i && !carry_i}}, sign_i ^ carry_i};
  assign settled_q = high_q + {{6{sign_q && !carry_q}}, sign_q ^ carry_q};

  always_ff @(posedge lane_clk) begin
    low_i <= low_sum_i[11:0];
    low_q <= low_sum_q[11:0];
    carry_i <= low_sum_i[12];
    carry_q <= low_sum_q[12];
    sign_i <= sample_i[11] ^ chip;
    sign_q <= sample_q[11] ^ chip;
    high_i <= restart ? 7'd0 : settled_i;
    high_q <= restart ? 7'd0 : settled_q;
  end

  // shadow chain, bins leave from lane 0
  always_ff @(posedge shadow_clk) begin
    shadow_i <= dump ? {settled_i, low_i} : next_shadow_i;
    shadow_q <= dump ? {settled_q, low_q} : next_shadow_q;
  end

endmodule
