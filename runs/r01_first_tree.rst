r01: first clock tree
=====================

The first run past placement built the clock trees and repaired setup and hold in all three modes
at the slow and the fast corner. It used the RTL of commit 98e6a24 and the platform's copies of the
SRAM views.

Results
-------

Setup met everywhere after the tree (func at the slow corner +0.676 ns), and hold repair with a
0.1 ns margin cleared the SRAM write paths with 542 hold buffers. Two faults of the flow showed up
in the reports.

Every data output of the four 64x64 macros failed its load limit::

  u_core.u_sample_buffer.u_sample_mem0.u_macro/A_DOUT[1]    0.00    0.00   -0.00 (VIOLATED)

The platform's Liberty of that macro gives ``max_capacitance : "6.4e-14"`` in a file whose unit is
the picofarad, so no load can meet it, while the PDK's own copy of the same view gives 0.064. The
files differ in that line alone. Sign-off looks for a kit macro's views in the platform first, so
it would have failed the same pins. The flow now reads both macros from the PDK's SRAM library, and
the sign-off configuration names those Liberty files for each corner.

The port budgets count from the mean clock arrival, which the constraints measure while they are
read. The flow read them before the timing scenes existed, so the measurement found no scene and
the delays were set against the ideal clock. The scenes are now defined first. Hold at the fast
corner then read 0.058 ns where it had read 0.100 ns before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the tree
     - After repair
   * - Setup WNS, func, slow corner
     - +0.571 ns
     - +0.676 ns
   * - Hold WNS, func, slow corner
     - -0.579 ns
     - +0.179 ns
   * - Hold WNS, func, fast corner
     - -0.238 ns
     - +0.100 ns (+0.058 with the port delays measured)
   * - Hold buffers
     - 0
     - 542

Port registers stood within 77 ps of the mean clock arrival of their clock at both corners.
