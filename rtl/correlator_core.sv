module correlator_core #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // samples
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  // profile stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  // commands from the ring bridge
  input  logic        start_pulse,
  input  logic        stop_pulse,

  // commit offer, held stable while commit_valid is high
  input  logic        commit_valid,
  input  logic [5:0]  commit_code_length,
  input  logic [5:0]  commit_repetitions,
  input  logic [11:0] commit_offset,
  input  logic [63:0] commit_sign_0,
  input  logic [63:0] commit_sign_1,
  input  logic        commit_swap,
  output logic        commit_taken,

  // code word offer, held stable while code_write_valid is high
  input  logic        code_write_valid,
  input  logic [5:0]  code_write_address,
  input  logic [63:0] code_write_data,
  output logic        code_write_done,

  // status to the ring bridge
  output logic        status_running,
  output logic        status_active_buffer,
  output logic [7:0]  status_overrun_count,
  output logic [15:0] status_drop_count,

  // memory bist
  input  logic        mbist_request,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [11:0] mbist_fail_map
);

endmodule
