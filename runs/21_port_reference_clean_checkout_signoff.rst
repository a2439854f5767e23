=====================================================================
Run 21: the port budgets' reference register, and a third clean run
=====================================================================

The top of run 20, carried on by hand through the final stage of 549ee6e,
missed sign-off slack by 0.18 ps of setup (``egr_data[49]``) and 0.91 ps of
hold (15 ``ing_data`` inputs into ``u_ingress_dist.edge_beat`` at FF), where
the flow's final stage had read +5.8 and +6.0 ps on the same paths. This
run measures the cause on that database, removes it (1508094), shows the
fixed stage and the sign-off command's timing agreeing on the same
database, and starts a third ``make signoff`` from a clean checkout of
1508094. Figures rest on the typical-only SRAM views, so they are
estimates.

The cause
=========

Every port budget in the SDC counts from ``at_mean_arrival`` (the sign-off
command's /opt/signoff/sdc.tcl), which names as ``-reference_pin`` the
register whose clock arrival lies nearest the registers' mean, and picks it
while ``read_sdc`` runs, from the arrivals timed at that moment. The
sign-off command reads the SPEF, then the SDC, then the SPEF again, one
corner a session. The flow's stages that repair on an extracted database
read the SDC first and the SPEF after it, so the register was picked from
unannotated wires.

Read on run 20's routed top (``6_final.odb`` and its SPEF, 549ee6e), all
three scenes loaded as in the flow, mid-point latencies in ps:

=================================================  =========  =========  =========
Register (``CLK``)                                 SS         FF         TT
=================================================  =========  =========  =========
mean of the 4,581 top registers                    705.45     440.12     535.56
``u_egress_merge.data_q[674]``                     705.16     440.40     535.62
``g_pair[3].rk_data_q[19]`` (sign-off's at SS)     705.46     441.66     536.12
``u_credit_counters.g_port[22].avail_q`` (FF)      702.74     440.12     534.57
``u_egress_merge.egr_bytes[1]`` (TT)               703.76     441.06     535.56
=================================================  =========  =========  =========

With the SDC read first, the flow picked
``u_credit_counters.g_port[24].count_q[3]``. Once extracted, its early
arrival at FF is 418.2 ps, against 411.3 ps for the sign-off command's
register: the input budgets' launch edge came 6.9 ps late, and hold on
every input read 6.9 ps better than sign-off's. With the SPEF read first,
the flow picks ``data_q[674]``, the register nearest the mean at all three
corners at once (0.3 ps at each). One corner at a time, the same session
picks exactly the sign-off command's three registers, so the flow's and the
sign-off command's arrivals agree; only the order differed.

The two worst port paths on that database:

=================================================  =================  ==================
Reading                                            hold FF            setup SS
                                                   ``ing_data[84]``   ``egr_data[49]``
=================================================  =================  ==================
flow's order, SDC then SPEF (the stage's)          +6.0               +5.8
SPEF, SDC, SPEF, all scenes (the fix)              -0.4               -3.0
sign-off command, one corner a session             -0.9               -0.2
=================================================  =================  ==================

runs/20 put the difference down to the clock path that each reference
register shares with the port registers. That was wrong: the common-path
credit on these paths is 0.0 ps in both tools' reports, and the difference
is the picked register's own latency.

The fix (1508094): ``read_sdc_extracted`` (flow/kit.tcl) reads the SPEF into
every scene, then the SDC, then the SPEF again, as the sign-off command
does. The stages that repair on an extracted database use it: the final
stage of both levels (the channel ECO's too), the top's ``6_eco``, the
channel ECO's repair rounds and the top ECO's repair rounds. Not changed:
the stages that read the SDC before any extraction exists (both levels'
``5_cts`` and ``6_route``, the top ECO's ``2_route``, which repairs
nothing). Their repairs pick from estimated wires, and the stages after
them repair on the right register. flow/handoff_sdc.tcl already read the
SPEF first.

The fixed final stage on run 20's database
==========================================

The top's final stage of 1508094 was run by hand on run 20's ``6_eco.odb``
and SPEF, into a scratch folder (not a clean run, not recorded):

- at its start it read -38.9 ps of setup and -13.6 ps of hold, against
  -38.9 and -7.1 ps with the old order on the same input;
- 155 cells swapped to LVT for setup (138 before), 178 hold buffers (147),
  one of them on a short path's branch (FLW-0186 at
  ``u_key_expand.rk_data[80]``), 30 nets freed of cut pin ends, 357 nets
  routed again;
- it wrote its database, netlist and SPEF, then stopped writing its report,
  because the scratch folder lacked the earlier stages' report files. Read
  again from that SPEF in the fixed order: setup +5.27 ps (SS), hold
  +6.10 ps (FF).

``signoff run signoff/msec_top.toml --only timing`` on that database
(SIGNOFF PARTIAL, 8 of 8 timing checks passed): setup +5.272 ps, hold
+6.095 ps. That is the flow's reading to 0.001 ps, against 6 ps apart
before the fix.

The third clean-checkout make signoff
=====================================

``make -j5 signoff`` from a fresh clone of 1508094 under /work (so that the
lock check has its reference, which run 20's clone lacked), with ``build``
linked to an empty folder.

Times are minutes from the start of ``make signoff``.

==================================  ========  =======================================
Part                                Minutes   Result
==================================  ========  =======================================
Channel, synthesis to views         0-64      built (route 24.7, final stage 11.3)
``signoff-channel``                 64-102    SIGNOFF PASS, 28 checks, recorded in
                                              the clone: setup +10.3 ps (SS), hold
                                              +7.2 ps (FF), IR 0.66%, port skew
                                              19.1 ps, clock-pin slew 54.0 ps;
                                              ``lock`` passed (run 20's clone could
                                              not run it)
Channel scan shift and isolation,   64-70     PASS
floorplan, SLVT share
Channel ECO, swaps to views         64-136    built; ECO measures PASS
``signoff-channel-eco``             141-158   FAIL: the kernel killed it for memory
                                              after 17 minutes (below)
Top, synthesis to GDS               64-148    built (``6_route`` 33.1, ``6_eco``
                                              19.0, final stage 14.0); final stage
                                              report +6.0 ps setup (SS), +4.7 ps
                                              hold (FF)
``signoff-top``                     148-214   SIGNOFF PASS, 29 checks, recorded in
                                              the clone: setup +5.5 ps (SS), hold
                                              +4.7 ps (FF), worst slew 299 ps, IR
                                              0.99%, port skew 32.7 ps, clock-pin
                                              slew 55.8 ps, DRC and LVS pass
Top scan shift and isolation,       148-158   PASS
floorplan (gaps 8.64 um), SLVT
Top ECO                             148-      ``1_swap`` 0.2, ``2_route`` 24.5
                                              (no DRT-1231), repair 29.1 and 25.5,
                                              final 27.9, built by minute 249;
                                              final stage report +9.3 ps setup
                                              (SS), +6.5 ps hold (FF)
``flat-timing`` (frozen)            214-236   PASS, 6 of 6 sessions: setup +5.5 ps
                                              (func SS), hold +4.7 ps (func FF),
                                              the sign-off command's figures
Top ECO measures, scan shift and    249-256   PASS
isolation on the ECO netlist
``handoff``                         252-256   PASS, four sets
``flat-timing-eco``                 249-273   PASS, 6 of 6 sessions on the ECO
                                              netlists
``signoff-top-eco``                 249-282   SIGNOFF FAIL, recorded in the clone:
                                              28 checks pass (setup +8.0 ps, hold
                                              +6.4 ps, DRC, LVS, IR, frozen);
                                              ``clocks`` fails, 3 register clock
                                              pins at 65.3 ps at TT (limit 60);
                                              ``levels`` fails, since no run of its
                                              own judged the channel ECO's GDS
                                              (the killed sign-off)
``make signoff`` as a whole         288       2 of 20 checks failed
==================================  ========  =======================================

The frozen top signs off from a clean checkout for the first time, and the
flow's final stage read its slack within 0.5 ps of the sign-off command's
(+6.0 against +5.5 ps of setup, +4.7 against +4.7 ps of hold).

Stage wall times (``make stage-times``), minutes:

=================  ==========================================================
Level              Stages (wall minutes; peak GB in brackets where over 8)
=================  ==========================================================
channel            synthesis 1.6, floorplan 0.1, grid 0.7, placement 8.5,
                   tree 13.3, route 24.7 (16.6), final 11.3 (18.7), GDS 0.3,
                   views 1.1 to 1.3 each
top                synthesis 0.2, floorplan 0.1, grid 0.9, placement 7.2,
                   tree 8.2, route 33.1 (8.1), ``6_eco`` 19.0 (8.6), final
                   14.0 (9.2), GDS 0.6
channel ECO        swaps 0.7, repair 6.2, route 40.3 (13.1), repair 6.3,
                   route 14.2 (12.7), final 5.8, GDS 0.3, views 1.3 to 1.4
top ECO            swaps 0.2, route 24.5 (11.7), repair 29.1 (15.1),
                   repair 25.5 (12.2), final 27.9 (10.1), GDS 0.6
=================  ==========================================================

No route stopped on DRT-1231: every route stage's wrapper made one attempt.

The routed top of this run is runs/21_top_routed.png (flow/picture.py, as
``make pictures-top``). At this size it looks as run 16's and run 20's do:
the eight channels in grey and the spine between them.

The top ECO's clock-pin slew
============================

The three pins are registers of ``u_key_expand`` (``older_q[26]`` the
worst) on the leaf net ``clknet_leaf_32_core_clk_regs`` (34 registers,
x = 450 to 492 um). Read at TT on the sign-off command's SPEF, that leaf
gave 50.9 ps in the frozen top, driven by a BUFx16f with 36 loads, and
65.3 ps in the ECO, driven by a BUFx24 with 34. The ECO's first repair
round found 4 pins over its 55 ps floor on the old wires, upsized one leaf
driver to BUFx24 and added one repeater; its second round, on the first
round's routes, found one pin and added one repeater. Nothing in the ECO
reads register clock-pin slew after the last route (the final stage and
the stage reports do not), so the miss first shows in the sign-off run.
Which route raised this leaf from under 55 ps to 65 ps was not found in
this session. Run 18's top ECO, on run 16's top, kept 50.5 ps.

Memory
======

The channel ECO's sign-off started at minute 141, beside the top's
sign-off (from minute 148) and the top ECO's route, and at minute 158 the
kernel killed its process (9.2 GB) for memory. Four minutes later the
top's sign-off held 7.7 GB with a 12.4 GB yosys proof beside it, and the
route 7.8 GB. make signoff now runs one sign-off at a time over both levels
(d3e88a0): the top's waits for the channel ECO's. The channel ECO's build
ends before the top's in every run so far, and the top ECO's build takes
longer than one sign-off, so the longest chain should not grow; that is
not yet shown by a run.

Run time
========

``make signoff`` ended after 288 minutes (4 h 48 min), within the aim of
about five hours: the longest chain was the channel (64), the top (84),
the top ECO (101) and the top ECO's sign-off (33). With the channel ECO's
sign-off before the top's (d3e88a0), the top's sign-off would have started
about 40 minutes later and ended before the top ECO was built, so the
chain would not grow; no run has shown it yet.

Report excerpts
===============

``make signoff`` of 1508094 (build/checks/summary.txt in the clone), cut to
the first 100 characters::

    PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed; not applicable: frozen, antenna,
    PASS signoff-top              SIGNOFF PASS msec_top: 29 passed; not applicable: frozen, antenna, reb
    FAIL signoff-channel-eco      Killed (17 min)
    FAIL signoff-top-eco          SIGNOFF FAIL msec_top-eco (not signed off): 28 passed; failed: clocks,
    PASS eco-measures-channel     ECO measures: all passed (0 min)
    PASS eco-measures-top         ECO measures: all passed (0 min)
    PASS flat-timing              flat timing: 0 of 6 mode and corner sessions failed (22 min)
    PASS flat-timing-eco          flat timing: 0 of 6 mode and corner sessions failed (24 min)
    PASS scan-shift-channel       SCAN SHIFT PASS msec_channel: 4 chains, 2679 cycles, 2 runs, 85 s (1 m
    PASS scan-shift-top           SCAN SHIFT PASS msec_top: 9 chains, 10520 cycles, 2 runs, 124 s (3 min
    PASS scan-isolation-channel   SCAN ISOLATION PASS msec_channel: 40023 outputs independent of 4 scan 
    PASS scan-isolation-top       SCAN ISOLATION PASS msec_top: 21871 outputs independent of 9 scan inpu
    PASS scan-shift-eco           SCAN SHIFT PASS msec_top: 9 chains, 10520 cycles, 2 runs, 72 s (3 min)
    PASS scan-isolation-eco       SCAN ISOLATION PASS msec_top: 21871 outputs independent of 9 scan inpu
    PASS floorplan-final-channel  PASS utilization            55.7% of the core at the floorplan (56 +- 
    PASS floorplan-final-top      PASS channel_gaps           widest gap 8.640 um (at most 10) (0 min)
    PASS slvt-channel             PASS msec_channel slvt_share  0.00% SLVT of 99930 cells (LVT 34667, RV
    PASS slvt-top                 PASS msec_top     slvt_share  0.00% SLVT of 33269 cells (LVT 12831, RV
    PASS handoff                  handoff: 4 sets in build/handoff (msec_channel msec_channel_eco msec_t
    PASS stage-times              wall time and peak memory of every stage, build/checks/stage_times.txt

The top ECO's sign-off (build/checks/signoff_msec_top_eco.txt), its failed
checks::

    FAIL  clocks       14 of 16 items passed, 574 s
            fail slew/func/TT: 65.349 ps (at most 60), u_key_expand.older_q[26]$_DFFE_PP_/CLK; 3 of 4721 pins over
            fail slew/shift/TT: 65.349 ps (at most 60), u_key_expand.older_q[26]$_DFFE_PP_/CLK; 3 of 4721 pins ove
    FAIL  levels       0 of 1 items passed, 0 s
            fail msec_channel: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL msec_top-eco (not signed off): 28 passed; failed: clocks, levels; not applicable: antenna, rebuil
