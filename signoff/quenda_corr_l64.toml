include = "signoff/quenda_corr_l64.limits.toml"
# each tool of a whole run gets three times its usual time on a die of 4 mm2
patience = 3
design = "designs/quenda_corr_l64.json"

# the final layout's folder; -D layout=... judges another build of it
[vars]
layout = "build/quenda_corr_l64/flow/final"

[files]
synth = "build/quenda_corr_l64/flow/synth/quenda_corr_l64.v"
def = "$layout/quenda_corr_l64.def"
gds = "$layout/quenda_corr_l64.gds"

# The views of the PDK's SRAM library, which the flow reads too. The platform's copy of the 64x64
# Liberty gives the output load limit in farads in a file counted in pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/quenda_corr_l64/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quenda_corr_l64/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/quenda_corr_l64/mbist.sdc"]

# test ports in the functional modes: the tester's budget, a quarter of the period each way
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# the test controller samples the results like the profile stream
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.6]

# every port is driven and sampled by the tester in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The kit's whole deck, its extra rules too, as a block handed off for tapeout runs it. On the
# 1.0 layout they passed in 32 minutes (patience 3 allows for it).
[decks]
extra_rules = true

# fed only at the five tap bars of each rail on TopMetal1, at the middle of each bar, as the
# floorplan stage placed them (taps.txt); check_floorplan holds these points to that record
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal1", 929.60, 1652.64], ["TopMetal1", 1479.60, 1652.64], ["TopMetal1", 2129.60, 1652.64], ["TopMetal1", 329.60, 3.00], ["TopMetal1", 829.60, 3.00]]
sources.VSS = [["TopMetal1", 1054.60, 1652.64], ["TopMetal1", 1604.60, 1652.64], ["TopMetal1", 2254.60, 1652.64], ["TopMetal1", 454.60, 3.00], ["TopMetal1", 954.60, 3.00]]

# crossings between clk and ring_clk, and the asynchronous inputs; scan shift has one clock

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_corr.u_mbist_sync.stage_1"]
reason = "the tester's memory test request, an outside pin synchronized into clk by a two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_corr.u_ring_bridge.code_acknowledge", "u_corr.u_ring_bridge.code_request_ring", "u_corr.u_ring_bridge.command_acknowledge", "u_corr.u_ring_bridge.command_request_ring", "u_corr.u_ring_bridge.commit_acknowledge", "u_corr.u_ring_bridge.commit_request_ring", "u_corr.u_ring_bridge.status_acknowledge", "u_corr.u_ring_bridge.status_request"]
reason = "request and acknowledge of the four-phase handshakes of the ring bridge, each through a two-flop bit_sync of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["spare_08_05_flop"]
to = ["spare_09_02_flop"]
reason = "the core's flag that an interval chosen with a SWAP commit waits for its replay (swap_waiting, a clk register), synchronized into ring_clk by a two-flop bit_sync (u_swap_waiting_sync) and ORed into COMMIT_PENDING (design specification, Context and commit timing); the metal-only change builds them on the spare flip-flops named here, spare_08_05_flop for swap_waiting and spare_09_02_flop for the first stage"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset_sync in its own domain, and reaches the other domain only through a bit_sync that tells the bridge the other side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_corr.u_ring_bridge.commit_code_length", "u_corr.u_ring_bridge.commit_repetitions", "u_corr.u_ring_bridge.commit_offset", "u_corr.u_ring_bridge.commit_sign_0", "u_corr.u_ring_bridge.commit_sign_1", "u_corr.u_ring_bridge.commit_swap_core"]
reason = "the committed configuration is held in ring_clk registers from the commit request until its acknowledge returns, and the core takes it only while commit_valid, which follows from the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_corr.u_ring_bridge.code_write_data", "u_corr.u_ring_bridge.code_write_address"]
reason = "a code word and its address are held in ring_clk registers for the whole code write handshake, and the code store writes them only while code_write_valid, which follows from the synchronized code request"

[[crossing]]
scheme = "qualified"
from = ["u_corr.u_ring_bridge.command_stop_hold"]
reason = "the stop flag is held in ring_clk from the command request to its acknowledge, and the core reads it only in the cycle that the synchronized command request starts a start or stop pulse"

[[crossing]]
scheme = "qualified"
from = ["u_corr.u_ring_bridge.status_hold"]
reason = "the status snapshot is loaded in clk only while no status request is out, held until its acknowledge, and read on the ring side only when the synchronized status request captures it"

# Faults of the project's own checks on the final netlist, its scan record and the sample grids,
# with the targets built for the derivative. None is kept for release runs, which run no check
# alone, so that --only faults plants them all.
[[fault]]
name = "scan_chain_cut"
build = "make DESIGN=quenda_corr_l64 plant-scan-cut"
command = "make DESIGN=quenda_corr_l64 scan-shift"
says = "FAIL scan shift chain"
needs = ["build/quenda_corr_l64/flow/final/quenda_corr_l64.v", "build/quenda_corr_l64/flow/spare/scan_chains.txt"]

[[fault]]
name = "scan_inputs_swapped"
build = "make DESIGN=quenda_corr_l64 plant-scan-swap"
command = "make DESIGN=quenda_corr_l64 scan-shift"
says = "FAIL scan shift chain"
needs = ["build/quenda_corr_l64/flow/final/quenda_corr_l64.v", "build/quenda_corr_l64/flow/spare/scan_chains.txt"]

[[fault]]
name = "stuck_sram_cell"
patch = "tests/faults/stuck_sram_cell_l64.patch"
build = "make DESIGN=quenda_corr_l64 plant-stuck-sram"
command = "make DESIGN=quenda_corr_l64 bist-netlist"
says = "FAIL mbist_fail = 1"
needs = ["build/quenda_corr_l64/flow/final/quenda_corr_l64.v"]

[[fault]]
name = "bist_data_held_at_zero"
build = "make DESIGN=quenda_corr_l64 plant-bist-data"
command = "make DESIGN=quenda_corr_l64 bist-netlist-faults"
says = "stuck_0: expected fail map 0x200"
needs = ["build/quenda_corr_l64/flow/final/quenda_corr_l64.v"]

[[fault]]
name = "stream_valid_without_reset"
build = "make DESIGN=quenda_corr_l64 plant-valid-reset"
command = "make DESIGN=quenda_corr_l64 xcheck-netlist"
says = "FAIL four-state reset check"
needs = ["build/quenda_corr_l64/flow/final/quenda_corr_l64.v"]

[[fault]]
name = "start_after_bist_taken"
patch = "tests/faults/start_after_bist_taken.patch"
command = "make DESIGN=quenda_corr_l64 bist-start"
says = "a START after a request must not run"

[[fault]]
name = "grid_current_over_limit"
build = "make DESIGN=quenda_corr_l64 plant-current-over"
command = "make DESIGN=quenda_corr_l64 current-density-sample"
says = "FAIL current density VDD"

[[fault]]
name = "grid_drop_over_limit"
build = "make DESIGN=quenda_corr_l64 plant-drop-over"
command = "make DESIGN=quenda_corr_l64 static-drop-sample"
says = "FAIL static drop VDD"

# the hold slack that the block keeps for the integrator beyond the 0.05 ns uncertainty, in every
# mode and corner, as quenda_corr keeps it
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Release 2.2 is a metal-only change on release 2.1's routed database, rebuilt by `make DESIGN=
# quenda_corr_l64 base`: every cell, fill included, stays where it was, and only the spare cell that
# the change takes into use (a multiplexer, flow/quenda_corr_l64/spare_patch.txt, mapped by
# scripts/spare_eco.py; listed in the final spare list) changes its connections, which no kept item
# covers. No flip-flop joins a clock tree or a scan chain, so the check holds every kept item of
# release 2.1 with no exception.
[frozen]
start = "build/quenda_corr_l64/base/source/build/quenda_corr_l64/flow/final/quenda_corr_l64.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.2 changes only metal and vias: one spare multiplexer of release 2.1 takes new connections, and no cell is added, removed, resized or moved"
