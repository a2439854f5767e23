=====================================================================
Run 26: a clean run of the mended RTL with the setup and tree fixes
=====================================================================

``make -j5 signoff RUN=26`` ran on 042c3fd, in a fresh clone with build/
a link to an empty folder outside it, on a machine that had just
been replaced (nothing of runs 12 to 25 was left in its cache folder). It is
the first clean run with the channel final stage's setup repair on the
routed database and the top tree stage's delay stages above the
levelling (runs/25). It started at 01:59 UTC. The sign-off rows written to
the clone's runs/signoff.csv were lost with that checkout, so the figures
here come from the sign-off summaries under build/checks. Timing figures rest on the typical-only
SRAM views, so they are estimates.

Results
=======

The run took 421 minutes and ended with exit 2: 2 of its 20 checks
failed, both on the ECO databases. From ``build/checks/summary.txt``::

  PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed (56 min)
  PASS signoff-top              SIGNOFF PASS msec_top: 29 passed (86 min)
  FAIL signoff-channel-eco      SIGNOFF FAIL msec_channel-eco (not signed off): 28 passed; failed: slack (55 min)
  FAIL signoff-top-eco          SIGNOFF FAIL msec_top-eco (not signed off): 28 passed; failed: clocks, levels (42 min)
  PASS eco-measures-channel     ECO measures: all passed (0 min)
  PASS eco-measures-top         ECO measures: all passed (0 min)
  PASS flat-timing              flat timing: 0 of 6 mode and corner sessions failed (29 min)
  PASS flat-timing-eco          flat timing: 0 of 6 mode and corner sessions failed (29 min)
  signoff: 2 of 20 checks failed, 421 minutes

The scan shift, scan isolation, floorplan, SLVT, handoff and stage-time
checks passed on every level.

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Cell area (um2)
     - Power (mW)
   * - channel
     - PASS
     - +4.60
     - +13.17
     - 13,022
     - 55.2
   * - channel ECO
     - FAIL (slack)
     - +5.58
     - -1.00
     - 13,165
     - 55.4
   * - top
     - PASS
     - +7.13
     - +5.72
     - 4,858
     - 455.6
   * - top ECO
     - FAIL (clocks, levels)
     - +6.76
     - +8.08
     - 4,941
     - 457.4

The frozen channel
==================

The channel gave run 25's figures wherever both runs report one: 85,643
placed cells at +0.7/+18.6 ps, and a route that left -15.7 ps of setup at
SS, which the same 506 LVT swaps took to -6.9 ps in run 25 (the tree read
+11.7/+10.1 ps here). The new setup repair then ran
``repair_timing`` through ``repair_routed``: it swapped the pins of cells
on the path, changed no cell, and routed the 6 nets whose pins moved
again, which left +6.5 ps at SS in the stage's log. From the stage log::

  [INFO FLW-0070] 506 cells swapped to LVT for setup
  [INFO FLW-0153] setup repair: 0 cells added, 0 resized, 0 moved, 6 nets routed again
  worst slack max 6.5
  [INFO FLW-0075] 0 hold buffers, 0 nets routed again

The sign-off command read +4.60 ps of setup at SS and +13.17 ps of hold.

The top
=======

The tree stage ran through its delay stages (1 delay stage, 50 padding
stages; channel pins within 6.9 ps of their target at SS), with the
levelling at 198 and 17 stages in its two passes. After the route the
stage's repair left -57.8 ps of setup and -16.1 ps of hold on the
extracted routes, against -28.8/-23.9 ps in run 19. The worst setup paths
were the ingress data and start bus to the far channels 3 and 7, from
``u_ingress_dist`` to ``u_channel_3/in_data[119]`` and
``u_channel_7/in_data[119]`` (-46.3 and -45.5 ps), through an SDFHx1 and
a chain of placement buffers with slews near 106 ps, and
``u_channel_3/in_start_assoc[3]`` at -27.3 ps. ``6_eco`` resized 31 cells
(7 up, 28 Vt swaps), swapped the pins of one, and routed 20 nets again:
+6.2 ps on the estimate.

The final stage then swapped 18 cells to LVT and placed 156 hold buffers,
for +6.7 ps of setup and +5.7 ps of hold. The sign-off command passed 29
checks, with 48.0 ps of port skew at SS against its limit of 48.5 ps, and
52.0 ps of register clock pin slew at TT.

The channel ECO
===============

The swaps and repairs changed 6.46% of the instances beside the 9,712
banned-cell swaps, and the final stage read +5.6/+8.8 ps. Sign-off failed
one endpoint in shift mode::

  FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.001004 ns (at least 0), scan_in[2] to u_output_queue.out_data[10]$_DFF_P_/SI; 1 of 20213 endpoints miss

The path runs from the input buffer ``input17476`` (BUFx4) straight to the
flop's SI. The functional SDC lifts hold from ``scan_in``, since scan data
moves only in shift mode, and shift mode keeps it with the same zero delay
from the mean clock arrival. The clock tree stage resets the lift for its
own hold repair, but the ECO's repair kept it, and no later stage times
those paths. On the ECO's final database, a session with the lift reset
found exactly this endpoint under 6 ps (-0.81 ps), with or without
``scan_en`` freed. The frozen channel kept +13.2 ps on the same paths from
its tree stage.

The top ECO
===========

The top ECO changed 6.76% of the instances beside 4,394 swaps. Its final
stage read +6.8/+8.1 ps, and flat timing passed. Sign-off failed on port
skew, and on ``levels`` because the channel ECO had failed::

  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.04933 ns (at most 0.048485), u_egress_merge.egr_data[55]$_DFF_P_/CLK at 0.8267, mean 0.7773; 2 of 382 port registers over

The stage reports show the port skew rising with the update's wire
capacitance:

=====================  ==================
Database               Port skew (ps, SS)
=====================  ==================
frozen top, final      48.0
ECO ``2_route``        48.7
ECO ``3_repair``       49.4
ECO final              49.3
=====================  ==================

The four latest port registers (``egr_data[55]``, ``[51]``, ``[52]`` and
``[4]``, 45.3 to 49.3 ps late) all hang on ``clock_repeater_30277``, the
BUFx16f with which the frozen top's clock pin slew repair split
``clknet_leaf_57``. That repeater puts one more stage below the leaf
buffer. The next latest, on ``clknet_leaf_37``, are 44.1 ps late.

Fixes
=====

7f7b3ea resets the ``scan_in`` hold lift around the channel ECO's hold
repair, and adds a step to the top ECO's repair stages that moves such a
repeater up one stage, onto the net that feeds its leaf buffer, when it
drives a port register more than 45 ps behind the mean at SS. Tried by
hand on this run's final top ECO database with the placement estimate on
the two changed nets, the move gave 44.2 ps of port skew (the
``clknet_leaf_37`` group), with setup and hold unchanged at +6.8/+8.1 ps.
Neither fix touches a frozen stage, so the frozen databases and their
sign-off stand.
