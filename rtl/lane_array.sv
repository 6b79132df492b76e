module lane_array #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  input  logic [LANES-1:0] chips,
  input  logic             lane_enable,
  input  logic             lane_restart,
  input  logic             shadow_dump,
  input  logic             shadow_shift,

  output logic [18:0]      partial_i,
  output logic [18:0]      partial_q
);

  logic        lane_clk;
  logic        shadow_clk;
  logic [18:0] shadow_i [LANES+1];
  logic [18:0] shadow_q [LANES+1];

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_shadow_clock_gate (
    .clk         (clk),
    .enable      (shadow_dump || shadow_shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  assign shadow_i[LANES] = '0;
  assign shadow_q[LANES] = '0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    correlator_lane u_lane (
      .lane_clk      (lane_clk),
      .shadow_clk    (shadow_clk),
      .sample_i      (sample_i),
      .sample_q      (sample_q),
      .chip          (chips[j]),
      .restart       (lane_restart),
      .dump          (shadow_dump),
      .next_shadow_i (shadow_i[j+1]),
      .next_shadow_q (shadow_q[j+1]),
      .shadow_i      (shadow_i[j]),
      .shadow_q      (shadow_q[j])
    );
  end

  assign partial_i = shadow_i[0];
  assign partial_q = shadow_q[0];

endmodule
