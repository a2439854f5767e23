=====================================================================
Run 22: the top ECO's clock-pin slew, and a fourth clean run
=====================================================================

The third clean-checkout run (runs/21, 1508094) failed the top ECO's
sign-off on ``clocks``: three register clock pins on one leaf net read up
to 65.3 ps of slew at TT, against the limit of 60. This run finds the
cause on run 21's ECO databases, removes it (06b617a), tries the fixed
repair stages by hand on run 21's ECO route, and runs a fourth
``make signoff`` from a clean checkout of 06b617a. That run signed off the
frozen channel and the channel ECO, and stopped in the top's final stage
on a hold endpoint that one hold cell could not mend (830f0b4 mends it);
the top and its ECO were carried on by hand from there. Figures rest on the
typical-only SRAM views, so they are estimates.

The cause
=========

Run 21's top ECO failed the sign-off command's ``clocks`` check on three
register clock pins of ``clknet_leaf_32_core_clk_regs`` (65.3, 64.4 and
60.8 ps at TT, limit 60). Each of the ECO's databases of run 21 was read
again with its own SPEF (``eco/top_3_repair.tcl``'s constraints and scenes;
the sign-off command's TT SPEF for the last row), register clock pins at TT
in ps:

===================================  ===========  =====  =======  ======================  ===============
Database, SPEF                       leaf buffer  loads  wire fF  leaf's worst pin        ``older_q[26]``
===================================  ===========  =====  =======  ======================  ===============
``2_route`` (before repair)          BUFx16f      36     14.48    57.3 (``rk_data[94]``)  53.9
``3_repair`` (after its route)       BUFx24       34     13.89    57.5 (``rk_data[62]``)  54.8
``4_repair`` (after its route)       BUFx24       34     14.32    65.3 (``older_q[26]``)  65.3
``6_final``, and sign-off's TT SPEF  BUFx24       34     14.32    65.3                    65.3
===================================  ===========  =====  =======  ======================  ===============

The leaf buffer stands at x = 481 um and its registers run from x = 450 to
492 um. The first repair round (``3_repair``) found four pins over 55 ps,
all at the far end, made the leaf buffer a BUFx24, and moved three pins to
a BUFx16f at their centroid (x = 450 um); the second round moved
``rk_data[62]`` to another BUFx16f at x = 453 um. Each repeater's input,
2.4 fF against 0.48 fF for a flop's clock pin, hangs on the far end of the
leaf, so the leaf's pin capacitance rose from 20.5 to 23.5 fF while its
wire stayed at 14.3 to 14.5 fF, and the other far pins got slower:
``older_q[26]`` (x = 460 um) went from 53.9 to 65.3 ps, ``rk_data[30]``
from 53.5 to 64.4 ps. The BUFx24 took the leaf buffer's output slew from
24.3 to 20.9 ps and its input slew from 24.7 to 26.7 ps, and left the far
pins as they were. No ECO stage read the register clock pins after the
second round's route, and the final stage does not change the leaf
(``6_final`` reads the same 65.3 ps as ``4_repair``), so the miss first
showed in the sign-off run.

The fix (06b617a)
=================

A leaf net with a register clock pin over 55 ps at TT, read on the
extracted routes, is split: its slow pins, and every register clock pin at
least half as far from the leaf buffer as its farthest load, move to a
BUFx16f placed a fifth of the way from the leaf buffer towards their
centroid. The leaf keeps its near half and has the repeater's input at its
root end; the leaf buffer keeps its size. Every top stage's timing report
now lists the register clock pins over 55 and 60 ps at each scene, beside
the clock tree table whose worst pins are the tree's roots.

Trial on run 21's ECO route
===========================

The fixed ``eco/top_3_repair.tcl`` (06b617a) ran twice and the top's final
stage once, by hand, from run 21's ``2_route.odb`` and ``2_route.spef``,
with run 21's updated kit and channel ECO views, at 8 and 6 threads, in a
folder of their own (not recorded). Each stage's figures are read on its
own extraction after its route; register clock pins at TT:

================  ===========================  ================  ==================  ==========================
Stage             clock-pin repair             setup SS / hold   worst register      run 21, same stage
                                               FF (ps)           clock pin (ps)
================  ===========================  ================  ==================  ==========================
``3_repair``      4 pins over 55 ps: 1 leaf    -6.6 / +0.4       53.6, 0 over 55     -4.8 / +0.4; 57.5
                  split, 8 pins moved
``4_repair``      no pin over 55 ps            -13.3 / +2.0      53.6, 0 over 55     -13.8 / +1.1; 65.3
``6_final``       (none in this stage)         +9.1 / +6.1       53.6, 0 over 55     +9.3 / +6.5; 65.3
================  ===========================  ================  ==================  ==========================

The worst register clock pin is now ``u_egress_merge.egr_data[34]`` on
``clknet_leaf_71``, which no repair touched. The sign-off command's
``clocks`` group on the trial's final database (``signoff run
signoff/msec_top_eco.toml --only clocks -D eco=...``, its own output
folder, not recorded) passed 16 of 16 items: slew 53.62 ps at TT in both
modes on 4,721 register clock pins, none over 60, and core clock port skew
35.4 ps at SS against 48.5. It read the same 53.6 ps as the stage.

The fourth clean-checkout run
=============================

``make -j5 signoff`` in a clone of 06b617a under /work, with build/ a link
to an empty folder, started 17:19 UTC and ended after 2 h 57 min with exit
status 2. Sign-off runs are recorded in the clone's runs/signoff.csv.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
``signoff-channel``        SIGNOFF PASS, 28 checks, setup +10.26 ps, hold +7.25 ps (30 min)
``signoff-channel-eco``    SIGNOFF PASS, 29 checks, setup +2.92 ps, hold +8.69 ps (30 min)
``eco-measures-channel``   PASS: 0 banned, 6.17% changed beyond the swaps, outline, macros
                           and pins unchanged
channel scan, floorplan,   PASS (scan shift, scan isolation, utilization 55.7%, SLVT 0%)
SLVT
top's final stage          stopped on FLW-0072 after 1.4 minutes (below)
every top check            not run: a database it reads failed to build
=========================  ==============================================================

Each sign-off ran beside the other builds, one sign-off at a time
(d3e88a0); no job was killed, and the machine's used memory peaked at
36 GB in the samples taken every 30 seconds from 19:26. The channel's figures are those of
run 21 to 0.1 ps. The channel's views were being written 67 minutes in.
Stage times (``make stage-times`` in the clone), minutes: top placement
7.0, tree 8.4, route 34.9, ``6_eco`` 17.3; channel ECO 74 in all.

The release bars on the channel's recorded run (``make release
RELEASE_CONFIGS=msec_channel`` in the clone, beside the running build)
passed: SIGNOFF PASS, 29 checks, ``record`` 24 of 24 figures, in 30
minutes at 8.7 GB. Those of the channel ECO's recorded run (``make release
RELEASE_CONFIGS=msec_channel_eco``) passed too: SIGNOFF PASS, 30 checks.

The top's final stage
=====================

At its start, on the extracted ``6_eco`` database, the top's final stage
read setup -38.4 ps and hold -16.3 ps (run 21: -51.5 and -9.8). It swapped
94 cells to LVT and gave 159 hold endpoints a hold cell each; at
``g_pair[1].rk_data_q[35]/D`` the largest, HB4xp67, left +3.9 ps of hold
(floor 6) with 620.8 ps of setup, and the stage stopped (FLW-0072). A
second hold cell in series was never tried: the branch search runs only
where setup is short. Since 830f0b4, an endpoint that one HB4 leaves under
the floor, with setup to spare, gets up to two more hold cells in series
at the pin, and one that would leave under 5 ps of setup is taken out
again (FLW-0188).

The top carried on by hand
==========================

From the clone's ``6_eco`` database, the top's final stage of 830f0b4 ran
by hand (``eco/route_retry.sh`` and ``flow/msec_top/6_final.tcl`` with
make's environment, 12 threads, 16 minutes). At
``g_pair[1].rk_data_q[35]/D`` it put an HB1 in series behind the HB4
(FLW-0188: +15.6 ps of hold, 595.3 ps of setup), and it added 179 hold
cells in all and routed 357 nets again with no violation. Its report:
setup +5.8 ps at SS, hold +4.9 ps at FF, and a worst register clock pin
of 59.7 ps at TT (``u_credit_counters.g_port[22].count_q[0]``; 9 pins
over 55 ps). Its GDS was streamed by hand with the flow's
``7_gds.py``.

The sign-off command on it (``signoff run signoff/msec_top.toml -j 6
--out build/signoff/msec_top-hand``, not recorded) gave SIGNOFF PASS, 30
checks: setup +5.80 ps, hold +4.85 ps, register clock-pin slew 59.69 ps at
TT against 60, IR drop 0.99% (VDD) and 0.96% (VSS), slew 291 ps at SS,
DRC and LVS clean, ``record`` 24 of 24 against the clone's recorded
figures, in 56 minutes. Its ``mutants`` check passed with the note that
the survivors' equivalence was not tried: the kernel killed its Yosys
(13 GB) for memory at 20:42, beside the top ECO's route and the channel
ECO's release bars, both started by hand. The frozen top's clock-pin
slew stood 0.3 ps under the limit: the frozen flow repairs clock-pin slew
only at the tree, and this database shows that its routes can take a leaf
to the limit.

The top ECO carried on by hand
==============================

From that frozen top, the top ECO's stages of 830f0b4 ran by hand with
make's environment and thread counts (a shell script of the same
commands as ``eco/eco_top.mk``, not committed; swap 14 s, route 35 min, repairs 25 and
26 min). Register clock pins at TT are read on each stage's own
extraction after its route:

==============  ==========================================  =================  ====================
Stage           clock-pin repair                            setup SS /         worst register
                                                            hold FF (ps)       clock pin (ps)
==============  ==========================================  =================  ====================
``2_route``     (none)                                      -51.2 / -4.9       (read by 3_repair)
``3_repair``    18 pins over 55 ps: 2 leaf nets split,      -29.7 / +5.0       48.8, 0 over 55
                30 pins moved; 2 padding stages at early
                channel pins
``4_repair``    no pin over 55 ps                           -8.7 / +4.7        48.8, 0 over 55
``6_final``     (none; 10 LVT swaps, 6 hold cells)          +10.2 / +6.0       48.8, 0 over 55
==============  ==========================================  =================  ====================

The first round ended at -29.7 ps of setup against -4.8 ps in run 21, on
another frozen top, with two padding stages and two split leaves that run
21 did not have; which of them cost the setup was not measured. The second
round ended at -8.7 ps against -13.8 ps in run 21.

The final stage took 16 minutes and its GDS 35 seconds. The ECO measures
(``eco/eco_measures.tcl`` with the environment of ``make
eco-measures-top``, by hand) pass: no banned cell (4,331 in the frozen
top), 7.02% changed beyond the swaps (2,503 of 35,666: 235 added, 108
resized, 2,160 moved), outline, 8 macros and 490 pins unchanged.

The sign-off command on the ECO top (``signoff run
signoff/msec_top_eco.toml -j 12 --out build/signoff/msec_top-eco-hand``,
not recorded) gave SIGNOFF PASS, 31 checks, in 31 minutes: setup
+9.78 ps, hold +5.83 ps, register clock-pin slew 48.77 ps at TT against 60
(``clocks``, the check that failed in run 21), IR drop 0.99% (VDD) and
0.97% (VSS), DRC and LVS clean, ``frozen`` and ``levels`` passed, and
``record`` 24 of 24 against the clone's recorded figures. So on one
database chain from a clean checkout, the frozen channel, the channel ECO
(both recorded in the clone), the frozen top and the top ECO (both by
hand, not recorded) each gave SIGNOFF PASS, but not in one ``make
signoff``: that still needs a fifth clean run on 830f0b4 or later.
Flat timing, scan shift, scan isolation, floorplan, SLVT and ``make
handoff`` were not run on the top databases carried on by hand.

.. image:: 22_top_eco_routed_by_hand.png

The top ECO carried on by hand (830f0b4), drawn by ``flow/picture_boxes.tcl``
and ``flow/picture.py`` as ``make pictures-top-eco`` does: the eight
channels in grey, the spine between them.

Excerpts
========

The clone's check summary (``build/checks/*.result``) of the fourth run::

  PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (30 min)
  PASS signoff-channel-eco      SIGNOFF PASS msec_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (30 min)
  PASS eco-measures-channel     ECO measures: all passed (0 min)
  FAIL signoff-top              not run: a database it reads failed to build
  FAIL signoff-top-eco          not run: a database it reads failed to build

The top's final stage in that run::

  [INFO FLW-0071] g_pair[1].rk_data_q[35]$_DFF_P_/D: hold_route_30151, HB4xp67, about 3.9 ps of hold and 620.8 ps of setup
  [ERROR FLW-0072] g_pair[1].rk_data_q[35]$_DFF_P_/D has no hold cell that keeps 6 ps of hold and 5 ps of setup

The same stage by hand with 830f0b4::

  [INFO FLW-0188] g_pair[1].rk_data_q[35]$_DFF_P_/D: hold_route_30152, HB1xp67, in series, about 15.6 ps of hold and 595.3 ps of setup
  [INFO FLW-0075] 179 hold buffers, 357 nets routed again

The sign-off command's last lines on the two tops carried on by hand::

  SIGNOFF PASS msec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  clocks slew/func/TT: 48.771 ps (at most 60), u_csr_regs.cfg_addr[1]$_DFFE_PP_/CLK; 0 of 4721 pins over
