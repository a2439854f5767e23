=======================================================================
Run 23: a fifth clean run, stopped by a machine restart
=======================================================================

The fifth ``make -j5 signoff`` from a clean checkout ran on 2248c7c, in a
clone with build/ a link to an empty folder. It started at 23:40 UTC and
was stopped about 3 h 20 min in, when the machine restarted. The restart
also emptied the machine's cache folder that held the clone's build
folder, so its databases, logs, check results and the sign-off command's
output are gone, and the clone's recorded rows of runs/signoff.csv were
not kept. The figures below were read from the run's log and stage
reports while it ran. They are a record of how far it got, not a pass.
Timing figures rest on the typical-only SRAM views, so they are estimates.

What it reached
===============

=============================  ================================================================
Check or stage                 Result seen before the stop
=============================  ================================================================
``signoff-channel``            SIGNOFF PASS, 28 checks, setup +10.26 ps, hold +7.25 ps
                               (recorded in the clone, row not kept)
release bars, channel          ``make release RELEASE_CONFIGS=msec_channel`` beside the
                               build: SIGNOFF PASS, 29 checks, 30 minutes
channel scan, floorplan, SLVT  PASS (scan shift, scan isolation, utilization 55.7%, SLVT 0%)
``eco-measures-channel``       PASS
``signoff-channel-eco``        running at 02:36, result not seen
top final stage (``6_final``)  setup +6.5 ps at SS, hold +6.0 ps at FF, 165 hold cells,
                               42 LVT swaps; worst register clock pin 54.5 ps at TT
                               (60.1 ps at SS), none over 55 ps at TT
top floorplan, SLVT, scan      PASS (widest gap 8.64 um, SLVT 0%, scan shift through 9
                               chains, scan isolation)
``signoff-top``                not started (it waits for the channel ECO's sign-off)
top ECO                        ``2_route`` running at 02:36
=============================  ================================================================

The channel's setup and hold are those of run 22 to 0.01 ps. The top's
final stage ended at +6.5/+6.0 ps, where run 22's top, carried on by
hand, ended at +5.8/+4.9 ps; this top's hold met the flow's own floor of
6 ps, and its worst register clock pin was 5 ps under run 22's 59.7 ps.

The frozen top's clock pins (6ff5579)
=====================================

Run 22's frozen top came within 0.3 ps of the ``clocks`` limit (59.69 ps
at TT against 60), because the frozen flow repaired clock-pin slew only at
the clock tree stage, before the routes. While run 23 ran, the top ECO's
repair on extracted routes was moved into a file of its own,
``flow/msec_top/clock_pin_slew.tcl``, and the frozen top's ``6_eco`` now
calls it too: a leaf with a register clock pin over 55 ps at TT is split
as in the ECO (runs/22). A trial on run 22's routed frozen top (by hand,
not recorded) split one leaf and moved 12 pins; after the final stage the
worst register clock pin was 47.3 ps at TT where it had been 59.7 ps, and
setup +5.8 ps and hold +4.9 ps were unchanged.

In the same change the two ECO swap stages, ``eco/1_swap.tcl`` and
``eco/top_1_swap.tcl``, were made to share their swap, legalization and
changed-net procedures (``eco/eco_kit.tcl``, 34eff50). On run 22's
frozen channel and top, each stage gave a byte-identical ``1_swap.odb``
(and ``1_swap.spef``) before and after the change.

What follows
============

The sixth clean run starts on 34eff50, which holds both changes. Not run
here: the channel ECO's sign-off, the frozen top's sign-off, the rest of
the top ECO, its measures and sign-off, flat timing on either netlist,
the top's release bars and ``make handoff``.
