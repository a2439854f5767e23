=====================================================
Run 27: the two ECO repairs on run 26's frozen design
=====================================================

``make -j5 signoff RUN=27`` ran in a clean clone at the same path as run
26's, first on 7f7b3ea and then on 78815b5, with build/ a link to a copy of
run 26's build folder outside it (sign-off, check and hand-off
folders left out). Every stage whose inputs' contents were unchanged was
kept by its key, so the frozen channel and the frozen top are run 26's
databases, and every check and sign-off ran again. This is not a clean
run from an empty build folder. Timing figures rest on the typical-only
SRAM views, so they are estimates.

The channel ECO
===============

The ECO's ``2_repair`` stage came out byte for byte as in run 26, because
the ``scan_in`` path met its hold margin there, so the route after it was
kept. The second repair, on the extracted routes, now saw the path with
the functional hold lift on ``scan_in`` reset::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.798 |  -0.798 | u_output_queue.out_data[10]$_DFF_P_/SI
      final |       0 |       1 |            0 |    +0.0% |   8.789 |   0.000 | u_frame_buffer.g_desc[1].length_q[40]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 1 hold buffers.

The sign-off command then passed 29 checks, with +5.58 ps of setup at SS
and +8.77 ps of hold at FF in both modes. The measures passed at 6.46%
(10 cells added, one more than in run 26).

The top ECO
===========

On 7f7b3ea the repeater move ran inside the repair, and the stage stopped
on the next resizer command::

  [INFO FLW-0190] clock_repeater_30277 moved from clknet_leaf_57_core_clk_regs to clock_repeater_net_12622688
  [ERROR EST-0104] inconsistent parasitics state

The move connects a pin in the database directly. With SPEF parasitics on
the nets the estimator keeps its database callbacks, so it marks the two
nets invalid, and the resizer refuses to start with nets so marked. Since
78815b5 the move runs before the repair. It takes the wires of both nets,
estimates every net from placement and reads the SPEF again, and the two
nets keep the placement estimate until ``route_unrouted_nets`` routes
them. A session on this run's ``2_route`` database read 43.7 ps of port
skew after the move, and a hold repair and a buffer insertion ran after
it. The make was stopped and started again on 78815b5.

=====================  ==========================  =========================
Stage                  Port skew (ps, SS), run 26  Port skew (ps, SS), run 27
=====================  ==========================  =========================
ECO ``2_route``        48.7                        48.7
ECO ``3_repair``       49.4                        44.5
ECO ``4_repair``       49.3                        44.5
ECO final              49.3                        44.5
=====================  ==========================  =========================

The first repair left -44.0 ps of setup at SS (run 26: -36.1 ps before the
second repair), the second +1.4 ps, and the final stage swapped 12 cells to
LVT and read +8.9 ps of setup and +7.9 ps of hold. The measures passed at
6.76%.

Results
=======

The make's own summary was not reached. Its checks, in the order they
ended, from the make's log (the channel's on 78815b5, all kept stages)::

  PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed (54 min)
  PASS signoff-channel-eco      SIGNOFF PASS msec_channel-eco: 29 passed (46 min)
  PASS eco-measures-channel     ECO measures: all passed (0 min)
  PASS eco-measures-top         ECO measures: all passed (0 min)
  PASS scan-shift-eco           SCAN SHIFT PASS msec_top: 9 chains, 10559 cycles, 2 runs, 88 s (3 min)
  PASS scan-isolation-eco       SCAN ISOLATION PASS msec_top: 22163 outputs independent of 9 scan inputs with scan_en at 0, 110 s (4 min)
  PASS handoff                  handoff: 4 sets in build/handoff (msec_channel msec_channel_eco msec_top msec_top_eco), run 27 (3 min)
  PASS signoff-top              SIGNOFF PASS msec_top: 29 passed (72 min)
  FAIL signoff-top-eco          Killed (6 min)
  PASS flat-timing              flat timing: 0 of 6 mode and corner sessions failed (23 min)

The scan, floorplan and SLVT checks of both frozen levels passed too. The
top ECO's sign-off ran beside the frozen netlists' flat timing, two
sessions at once, and the kernel killed it at 46 GB in use::

  Out of memory: Killed process 26526 (python3) total-vm:15334536kB, anon-rss:11653952kB

Since c17af0c flat timing waits for the top ECO's sign-off. Here the make
was stopped after the frozen flat timing, and the two checks left were
started by hand from their result targets. Those targets carry the
sign-off order as prerequisites, so they started the channel's and the
channel ECO's sign-off runs again, which emptied both sign-off folders
before they were stopped. The channel ECO's sign-off, which the top ECO's
``levels`` and ``power`` checks read, then ran again by its own target,
followed by the top ECO's, with flat timing of the ECO netlists one
session at a time beside them.

The checks run by their own targets::

  signoff-channel-eco  SIGNOFF PASS msec_channel-eco: 29 passed (29 min)
  signoff-top-eco      SIGNOFF PASS msec_top-eco: 30 passed (37 min)
  flat-timing-eco      flat timing: 0 of 6 mode and corner sessions failed (53 min, one session at a time)

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Port skew (ps, SS)
     - Cell area (um2)
   * - channel ECO
     - PASS
     - +5.58
     - +8.77
     - 28.8
     - 13,165
   * - top ECO
     - PASS
     - +8.92
     - +7.92
     - 44.5
     - 4,941

The top ECO's worst port register is now ``egr_data[119]`` on
``clknet_leaf_37``, 44.5 ps behind the mean, and its register clock pins
reach 49.3 ps of slew at TT against 60. Flat timing of the ECO netlists
read +5.6 ps of setup at SS and +7.9 ps of hold at FF. With run 26's
frozen channel and frozen top, every database of the mended design now
has a SIGNOFF PASS, and the ECO measures, flat timing, scan, floorplan,
SLVT and hand-off checks pass. They come from two runs, not from one
whole ``make signoff`` from an empty build folder: run 27 kept run 26's
frozen databases, and its last three checks ran by their own targets.
The frozen channel's and channel ECO's sign-off folders of the first pass
were emptied as described above, so their reports stand in the make's
log and runs/signoff.csv.
