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

  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic [18:0] base_i;
  logic [18:0] base_q;
  logic [18:0] term_i;
  logic [18:0] term_q;

  // chip 1 subtracts: add the inverted sample and a carry
  assign base_i = restart ? 19'd0 : sum_i;
  assign base_q = restart ? 19'd0 : sum_q;
  assign term_i = {{7{sample_i[11]}}, sample_i} ^ {19{chip}};
  assign term_q = {{7{sample_q[11]}}, sample_q} ^ {19{chip}};

  always_ff @(posedge lane_clk) begin
    sum_i <= base_i + term_i + {18'd0, chip};
    sum_q <= base_q + term_q + {18'd0, chip};
  end

  // shadow chain, bins leave from lane 0
  always_ff @(posedge shadow_clk) begin
    shadow_i <= dump ? sum_i : next_shadow_i;
    shadow_q <= dump ? sum_q : next_shadow_q;
  end

endmodule
