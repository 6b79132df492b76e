read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty [lindex $::env(TYP_LIB_FILES) 0]
set out $::env(POWER_DIR)

# one scan flop on its own, clocked at the workload's rate
set stream [open $out/flop.v w]
puts $stream "module flop (clk, d, q, rstn, se, sd);
  input clk, d, rstn, se, sd;
  output q;
  sg13g2_sdfrbpq_1 r (.CLK(clk), .D(d), .Q(q), .RESET_B(rstn), .SCD(sd), .SCE(se));
endmodule"
close $stream
read_verilog $out/flop.v
link_design flop
set_input_transition 0.0966 [all_inputs]

# D and Q at 0 is a state of a when condition of the CLK pin, D at 1 and Q at 0 is not
foreach {state d} {covered 0 uncovered 1} {
  foreach {port density duty} [list clk 0.24 0.5 d 0 $d rstn 0 1 se 0 0 sd 0 0] {
    set_power_activity -input_ports [get_ports $port] -density $density -duty $duty
  }
  set_power_activity -pins [get_pins r/Q] -density 0 -duty 0
  puts [format "power_flop: %s %.4f uW" $state [expr {1e6 * [lindex [sta::instance_power [get_cells r] [sta::cmd_scene]] 0]}]]
}
