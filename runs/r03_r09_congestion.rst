r03 to r09: congestion at global route
======================================

These runs took the overflow of r02 down by changes to the floorplan and to the router's
capacity, each judged at global route. Overflow is counted in gcell edges over the adjusted
capacity, first after the initial route and last after repair, antenna repair and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first / last
     - Setup WNS, slow
     - Hold WNS, fast
   * - r02
     - as placed
     - 1,446 / 1,516
     - +0.313
     - +0.047
   * - r03
     - code window fenced in the corridor; Metal2 and Metal3 freed in the column gap and the die
       margins
     - 2,255 / not run
     - -0.606 (before repair)
     - -0.679 (before repair)
   * - r04
     - column gap 80 um, channels 60 um, channel mouths at 40% density, window free again
     - 537 / 894
     - +0.540
     - +0.015
   * - r05
     - code window fenced in the corridor again
     - 613 / 363
     - +0.624
     - -0.027
   * - r06
     - RTL of commit 89e9d55; channels 66 um; both ends of every channel at 25% density
     - 369 / 415
     - +0.594
     - -0.003
   * - r07
     - Metal3 region adjustment of 0.25 at the mouths
     - 597 / stopped
     - +0.325 (before repair)
     - -0.124 (before repair)
   * - r08
     - Metal3 layer adjustment 0.3 in place of 0.5, region adjustments removed
     - 160 / 158
     - +0.174
     - +0.017
   * - r09
     - accumulate loops fenced in their channels; 20 um routing channels at the ends of the macro
       rows
     - 11,961 / stopped
     - -2.670 (before repair)
     - -0.407 (before repair)

r03 failed for two reasons found later. Fencing the window alone moved the funnel's traffic from
the sample channel to the code channel's mouth, and the region adjustments that were meant to
free Metal2 and Metal3 in the gap and the margins cut capacity further: the router applies a
region adjustment on top of the layer's own. r07 showed that directly, since the mouths'
horizontal capacity fell from about 18.4 to 16.0 tracks a gcell. Both kinds of region adjustment
were removed in r08.

r04 widened the column gap to 80 um, which cleared it, and made the channels taller, which halved
the rest. The mouths of the northwest channels still overflowed. With the window fenced in the
corridor (r05) the sample channel cleared and the code channel's mouth carried the funnel's
inputs instead. r06 took the new RTL (38,006 cells after synthesis, die 2627.04 x 1651.86 um),
channels of 66 um, and every channel end at 25% density.

r08 gave Metal3 back 20% of its tracks everywhere. The channels need horizontal tracks more than
anything else: at the north row's junction with the gap a gcell row carried 21.6 wires against
18.4 tracks. 158 edges stayed over, 34 of them in the 9.6 um margin east of the east column (up to
15 tracks over, clock leaves and drain wires round the end of the north row) and 19 in the margin
west of the sample pair (the sample inputs, the clock and the sample read data).

r09 fenced each accumulate loop in its channel and moved the east column and the northwest pairs
20 um in from the core's edge. The fences kept the accumulator memories' own registers out of the
channels, although the regions were meant to be inclusive: they were placed in the gap between the
rows, and their read data then had to go round every macro. The loop fences were removed; the
edge channels stayed for the next run.
