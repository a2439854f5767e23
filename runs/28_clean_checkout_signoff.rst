==========================================================
Run 28: a clean make signoff of the mended design and ECOs
==========================================================

``make -j5 signoff RUN=28`` ran on c76f477, in a fresh clone with build/ a
link to an empty folder outside it. It is the first whole run since the
channel ECO's scan_in hold repair and the top ECO's repeater move
(runs/27), and the first with the frozen netlists' flat timing between the
two top sign-offs and the ECO netlists' flat timing at three sessions
(c76f477). It started at 22:25 UTC. Timing figures rest on the
typical-only SRAM views, so they are estimates.

Results
=======

The run took 432 minutes and ended with exit 0: 0 of its 20 checks
failed. From ``build/checks/summary.txt``::

  PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (59 min)
  PASS signoff-top              SIGNOFF PASS msec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (80 min)
  PASS signoff-channel-eco      SIGNOFF PASS msec_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (53 min)
  PASS signoff-top-eco          SIGNOFF PASS msec_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record (49 min)
  PASS eco-measures-channel     ECO measures: all passed (0 min)
  PASS eco-measures-top         ECO measures: all passed (0 min)
  PASS flat-timing              flat timing: 0 of 6 mode and corner sessions failed (29 min)
  PASS flat-timing-eco          flat timing: 0 of 6 mode and corner sessions failed (19 min)
  PASS scan-shift-channel       SCAN SHIFT PASS msec_channel: 4 chains, 2687 cycles, 2 runs, 132 s (2 min)
  PASS scan-shift-top           SCAN SHIFT PASS msec_top: 9 chains, 10559 cycles, 2 runs, 106 s (3 min)
  PASS scan-isolation-channel   SCAN ISOLATION PASS msec_channel: 40147 outputs independent of 4 scan inputs with scan_en at 0, 180 s (2 min)
  PASS scan-isolation-top       SCAN ISOLATION PASS msec_top: 22163 outputs independent of 9 scan inputs with scan_en at 0, 112 s (5 min)
  PASS scan-shift-eco           SCAN SHIFT PASS msec_top: 9 chains, 10559 cycles, 2 runs, 87 s (3 min)
  PASS scan-isolation-eco       SCAN ISOLATION PASS msec_top: 22163 outputs independent of 9 scan inputs with scan_en at 0, 102 s (4 min)
  PASS floorplan-final-channel  PASS utilization            55.6% of the core at the floorplan (56 +- 2), same core at final (0 min)
  PASS floorplan-final-top      PASS channel_gaps           widest gap 8.640 um (at most 10) (0 min)
  PASS slvt-channel             PASS msec_channel slvt_share  0.00% SLVT of 99841 cells (LVT 37083, RVT 62758, SLVT 0, SRAM Vt 0); limit 35%, plan 20% (0 min)
  PASS slvt-top                 PASS msec_top     slvt_share  0.00% SLVT of 33372 cells (LVT 13094, RVT 20278, SLVT 0, SRAM Vt 0); limit 35%, plan 20% (0 min)
  PASS handoff                  handoff: 4 sets in build/handoff (msec_channel msec_channel_eco msec_top msec_top_eco), run 28 (3 min)
  PASS stage-times              wall time and peak memory of every stage, build/checks/stage_times.txt
  signoff: 0 of 20 checks failed, 432 minutes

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
     - PASS
     - +5.58
     - +8.77
     - 13,165
     - 55.4
   * - top
     - PASS
     - +5.38
     - +5.36
     - 4,775
     - 455.0
   * - top ECO
     - PASS
     - +6.09
     - +6.32
     - 4,860
     - 456.8

The channel came out exactly as in run 26: 99,841 routed cells, the same
506 LVT swaps and 6 nets routed again by the final stage's setup repair, and
the same sign-off figures. The channel ECO gave run 27's figures, with the
hold repair of ``scan_in[2]`` in its second repair stage.

The top did not repeat run 26's route: 33,372 routed cells against 34,184.
Its final stage read -20.4 ps of setup and -15.7 ps of hold before its
repair, which added 157 hold buffers and routed 314 nets again. Its
sign-off passed with a port skew of 21.0 ps at SS (limit 48.5, at
``u_egress_merge.egr_data[94]``), against 48.0 ps in run 26, and a
clock-pin slew of 52.5 ps at TT (limit 60). Static IR drop was 0.98% on
VDD and 0.96% on VSS. Flat timing of the frozen netlists passed all six
sessions, with +6.4 ps of setup at SS and +5.4 ps of hold at FF (func).

The top ECO's repair stages added 134 cells and needed no repeater move:
its sign-off passed 30 checks with a port skew of 18.9 ps and a clock-pin
slew of 53.1 ps at TT, and IR drop of 0.99%. Its measures: 6.55% of the
instances changed (2,336 of 35,681, with 4,325 swaps), the channel ECO's
6.46%. Flat timing of the ECO netlists passed all six sessions (+5.6 ps of
setup at SS, +4.5 ps of hold at FF in shift).

This is the first whole ``make signoff`` from an empty build folder in
which every check passed, so the design is signed off by the project's
rule, and the pending row for it is removed. ``make release`` was not run.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GB)
   * - channel place / tree / route / final
     - 13.2 / 15.3 / 49.3 / 16.5
     - 1.5 / 2.5 / 16.6 / 19.3
   * - top place / tree / route / ECO stage
     - 9.0 / 15.8 / 64.8 / 24.0
     - 1.7 / 1.7 / 9.1 / 11.4
   * - channel ECO repair / route / repair / route / final
     - 7.9 / 52.3 / 8.2 / 14.0 / 6.3
     - 5.6 / 13.2 / 5.7 / 12.7 / 7.1

Report excerpts
===============

From the top's sign-off report (clocks)::

  port_skew/func/SS/core_clk | 0.020959 ns (at most 0.048485), u_egress_merge.egr_data[94]$_DFF_P_/CLK at 0.809, mean 0.7881; 0 of 382 port registers over
  slew/func/TT | 52.477 ps (at most 60), u_egress_merge.egr_data[94]$_DFF_P_/CLK; 0 of 4782 pins over

From the ECO measures of the top::

  changed instances    6.55% (2336 of 35681: added 134, removed 0, resized 96, moved 2106; swaps 4325) PASS

From flat timing of the ECO netlists::

  PASS func  SS setup      5.6 ps TNS       0.0 ps (0 failing)  hold     22.6 ps TNS       0.0 ps (0 failing)  top and channel SPEF
  PASS shift FF setup    842.5 ps TNS       0.0 ps (0 failing)  hold      4.5 ps TNS       0.0 ps (0 failing)  top and channel SPEF

The pictures doc/pictures/msec_channel_routed.png, msec_top_routed.png and
msec_top_eco_routed.png are of this run's databases, drawn by
flow/picture_boxes.tcl and flow/picture.py (the commands of ``make
pictures``, ``make pictures-top`` and ``make pictures-top-eco``). Not run:
``make release``.

