==================================================================
Run 25: the first clean run with the ingress start, to the channel
==================================================================

The RTL changed in 31e7522. A frame used to be judged on ``VALID``, and
counted in ``IN_FLIGHT``, when its first beat reached its channel's frame
buffer. Behind a head beat that waits for a full queue, a taken frame could
wait in the top's skid buffer for as long as the stall lasted, and a
``VALID`` clear or a state write then landed under it. The top now sends
each frame's start to its channel as the first beat enters the skid buffer
(``in_start``, ``in_start_assoc``: six new channel pins), and the channel
decides there and keeps the decision in an eight-entry FIFO until the beat
arrives (doc/plan.rst). The new bench run ``stalled_stream`` fails on the
earlier RTL with 17 errors (d171f01) and passes on the mended one, with
the other 11 runs.

Every database of runs 12 to 24 is of the earlier RTL, so this run is the
first to build the design as it now stands. ``make -j5 signoff RUN=25``
started at 21:02 UTC in a clone of 31e7522, with build/ a link to an empty
folder outside it. At 21:41, during the channel's placement, the
clone was fast-forwarded to 66bd61c, which adds the bench run, its cases,
the specification's corrections and the read-data crossing's reason; no
stage reads any of these, so no stage key changed, and the sign-off runs
that started later read the new bench. Sign-off runs are recorded in the
clone's runs/signoff.csv. Timing figures rest on the typical-only SRAM
views, so they are estimates.

Results so far
==============

=============================  ====================================================================
Check or stage                 Result
=============================  ====================================================================
channel placement              +0.7 ps setup, +18.6 ps hold (estimates), 9,722 flops (73 more than
                               before the change), utilization 59.9%
channel final stage            the route left -15.7 ps of setup; 506 LVT swaps took it to -6.9 ps
                               at SS on one endpoint; hold +14.4 ps at FF
``signoff-channel``            SIGNOFF FAIL, 27 checks pass, ``slack`` fails: setup -6.888 ps at
                               SS, 1 of 20,213 endpoints (65 min). Bench, coverage, mutants,
                               equivalence, crossings, clocks, IR, DRC and LVS pass
channel scan, floorplan, SLVT  PASS: scan shift through 4 chains, scan isolation, utilization
                               55.6%, SLVT 0% of 99,841 cells
top placement                  +0.2 ps setup, +15.8 ps hold (estimates); the ingress group,
                               which holds the start path, +5.0 ps
top clock tree                 stopped on ODB-1200 after 12 min (see below), so the frozen top,
                               the top ECO, their sign-off, flat timing and the hand-off were
                               not built
channel ECO                    repair +5.0/+5.7 ps at SS, hold +8.7 ps at FF after its final
                               route; measures and sign-off were running at this landing
=============================  ====================================================================

The top's clock tree
====================

From the stage log::

  [INFO FLW-0088] levelling pass 0: 204 stages over 4642 registers
  [INFO FLW-0088] levelling pass 1: 14 stages over 4642 registers
  [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'clkbuf_regs_0_core_clk/A' is not
  connected to net 'clock_level_204_net22465'.

The tree levelling put a BUFx4 stage in front of the register tree's root
at the root buffer, as its early branch against the channel trunks. The
next step adds BUFx12 delay stages ahead of the register tree with
``insert_buffer -load_pins`` on the pins that were on the root net before
the levelling, and one of them now hung below the new stage. In runs 16 to
24 the levelling never put a stage at that level. The step now takes each
such pin up through the levelling's stages to the root net (5_cts.tcl).

The frozen channel's miss
=========================

From the sign-off report::

  FAIL  slack        35 of 36 items passed, 1016 s
        fail setup/func/SS: -0.006888 ns (at least 0), u_round_keys.unit1_stall$_SDFF_PN0_/QN
        to u_round_unit0.g_mix[3].a3[0]$_DFF_P_/D; 1 of 20213 endpoints miss

The path is the round-key stage's stall into a MixColumns input of round
unit 0, which the change did not touch. Its cells were LVT already, so the
final stage's Vt swaps had nothing left to give, and that stage has no
other setup repair. The same stage gave +10.3 ps in runs 12 and 19 to 24;
the detailed router does not repeat (runs/19), and this route came out
worse on that path.

A trial on a copy of this run's final database, in a session of its own,
resized the cells of the worst path one at a time and kept each resize that
raised the worst slack with hold at 8 ps or more: two resizes (a BUFx3 to
BUFx12f and a NAND2x1 to NAND2x2) took the worst setup slack from -6.9 to
+5.1 ps on the existing parasitics.

The final stage now repairs setup the way the top's ``6_eco`` does, with
``repair_timing`` through ``repair_routed`` where the swaps leave a path
under 0 ps. Run on a copy of this run's routed channel, ``repair_timing``
mended the path by swapping the pins of three cells (-6.9 to +5.7 ps on
the estimate) and changed no cell. ``repair_routed`` then returned early
as if nothing had changed and put every wire back, which would have left
the swapped pins' nets routed to the wrong pins. It now counts a net whose
pins changed as a change, and routes such nets again. The top's ``6_eco``
calls the same procedure, so its setup repair could have met this too.

Not checked
===========

* Both flow fixes were tried only on copies of this run's databases, in
  sessions of their own: the top's tree stage ran through its delay
  stages and ended with +8.6 ps of setup at SS and +13.2 ps of hold at FF
  on estimates (1 delay stage, 50 padding stages, channel pins within
  7.5 ps of their target at SS), and the channel's final stage had reached
  its route of the swapped nets at this landing. Neither has been part of a clean run.
* The equivalent mutants' checks (``make -f tb/mutants/mutants.mk
  mutants``) passed on the mended RTL before ``stalled_stream`` existed,
  and were not run again with it.
* The top's ingress path was read only at placement.

After this landing
==================

The machine was replaced after this landing, and its cache folder with it:
the channel ECO's measures and sign-off, and the trial of the new final
stage on a copy of this run's routed channel, left no result. runs/26
builds both fixes in a clean run.
