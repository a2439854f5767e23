======================================================================
Run 24: the sixth clean run, with the frozen top's clock pins repaired
======================================================================

The sixth ``make -j5 signoff RUN=24`` from a clean checkout ran on 34eff50,
in a clone with build/ a link to an empty folder outside it. It is
the first clean run with the frozen top's clock-pin repair in ``6_eco``
and the shared ECO swap procedures (runs/23). It started at 03:15 UTC.
Sign-off runs are recorded in the clone's runs/signoff.csv. Timing figures
rest on the typical-only SRAM views, so they are estimates.

Results
=======

=============================  ====================================================================
Check or stage                 Result
=============================  ====================================================================
``signoff-channel``            SIGNOFF PASS, 28 checks, setup +10.26 ps, hold +7.25 ps (56 min)
channel scan, floorplan, SLVT  PASS: scan shift through 4 chains, scan isolation, utilization
                               55.7%, SLVT 0% of 99,930 cells
``eco-measures-channel``       PASS: 0 banned (9,649 in the frozen channel), 6.17% changed beyond
                               the swaps (6,364 of 103,153: 19 added, 42 resized, 6,303 moved),
                               outline, 5 macros and 533 pins unchanged
``signoff-channel-eco``        SIGNOFF PASS, 29 checks, setup +2.92 ps, hold +8.69 ps (36 min)
top floorplan, SLVT, scan      PASS: widest gap 8.64 um, SLVT 0% of 33,400 cells, scan shift
                               through 9 chains, scan isolation
release bars, channel          ``make release RELEASE_CONFIGS=msec_channel`` beside the build:
                               SIGNOFF PASS, 29 checks
release bars, channel ECO      ``make release RELEASE_CONFIGS=msec_channel_eco``: SIGNOFF PASS,
                               30 checks
``signoff-top``                SIGNOFF PASS, 29 checks, setup +2.96 ps, hold +6.08 ps, register
                               clock-pin slew 48.23 ps at TT against 60, IR drop 0.99% (VDD) and
                               0.96% (VSS) against 2.25%, slew 253 ps against 320, DRC and LVS
                               clean (73 min)
=============================  ====================================================================

The channel and its ECO signed off at the figures of runs 22 and 23 to
0.01 ps of setup and 0.1 ps of hold, and the ECO measures match run 22's
6.17%.

The frozen top
==============

The route left setup at +3.0 ps at SS and hold at +6.1 ps at FF in the
final stage's report, against +6.5/+6.0 ps in run 23. The final stage
swapped 147 cells to LVT and added 32 hold cells. ``6_eco`` now reads the
register clock pins on the route's extraction: it found 5 over 55 ps at
TT, split one leaf and moved 16 pins to a repeater. After the final stage
the worst register clock pin read 48.2 ps at TT and 55.5 ps at SS
(``u_egress_merge.egr_data[59]``), against 54.5 ps at TT in run 23 and
59.7 ps in run 22, and none was over 55 ps at TT.

From the final stage's report::

  scene   worst slew ps     pins  over 55  over 60   worst register clock pin
  ss               55.5     4721        1        0   u_egress_merge.egr_data[59]$_DFF_P_/CLK
  tt               48.2     4721        0        0   u_egress_merge.egr_data[59]$_DFF_P_/CLK
  Vt swaps for setup        147
  hold buffers              32

The top ECO
===========

The swaps and their routes left setup at -64.8 ps at SS and hold at
-4.9 ps at FF. The first repair round found 10 register clock pins over
55 ps at TT, split one leaf and moved 19 pins, and ended at -12.8/-3.2 ps
with a worst register clock pin of 52.9 ps at TT. The second round found
none over 55 ps and ended at -11.8/-2.3 ps (52.8 ps at TT).

The top ECO's final stage was killed by the kernel for memory at about
09:01, 5 h 46 min into the run (``Out of memory: Killed process 7264
(openroad.bin)``, 9.8 GB resident), and ``make`` reported
``eco-final-top`` failed. The cause is ours: beside the run's own jobs
(the frozen top's sign-off, flat timing and the top ECO's final stage),
the release bars of the channel ECO and, from 08:56, of the frozen top
were started by hand at nice 19, each about 8 to 9 GB. The used memory
had read 36 GB at 08:44. So the sixth run did not pass whole either, and
the top ECO's sign-off, its flat timing and ``make handoff`` were not run
in it. A release bar run beside a clean run must wait for the run's last
build stage, or ``make signoff`` must count it in its memory plan.

The top ECO's final stage was started again by hand in the same folder
(``make eco-top``, which reruns only the stage that failed).

Hold-cell guards seen to fire
=============================

The guards of ``remove_hold_buffer`` in ``flow/route_repair.tcl`` had not
been seen to fire. On a copy of this run's placed channel, in a session of
its own (by hand, not committed), a flop's name given as a hold buffer
stopped on FLW-0184, and a hold buffer that ``remove_buffers`` left in
place (the command replaced by one that does nothing) stopped on
FLW-0185::

  [ERROR FLW-0184] cfg_addr_q[10]$_DFF_P_ is not a hold buffer
  [ERROR FLW-0185] hold_route_18040 was not removed

FLW-0187, a branch hold cell that leaves under 5 ps of setup on the paths
through it, was not provoked. Two tries on the channel's clock tree
database used ``set_min_delay`` to make one endpoint short of hold, and
neither moved its hold slack by more than 1 ps, so the branch search was
never entered. That guard is still unseen.
