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

This record was written while the run was still going, after about six
and a quarter hours. The top ECO was built, and its sign-off and the ECO
netlists' flat timing had not ended.

Results so far
==============

From ``build/checks``::

  PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed (59 min)
  PASS signoff-channel-eco      SIGNOFF PASS msec_channel-eco: 29 passed (53 min)
  PASS signoff-top              SIGNOFF PASS msec_top: 29 passed (80 min)
  PASS eco-measures-top         ECO measures: all passed (0 min)
  PASS flat-timing              flat timing: 0 of 6 mode and corner sessions failed (29 min)
  PASS scan-shift-eco           SCAN SHIFT PASS msec_top: 9 chains, 10559 cycles, 2 runs (3 min)
  PASS scan-isolation-eco       SCAN ISOLATION PASS msec_top: 22163 outputs independent of 9 scan inputs (4 min)
  PASS handoff                  handoff: 4 sets in build/handoff, run 28 (3 min)
  PASS eco-measures-channel     ECO measures: all passed (0 min)
  PASS scan-shift-channel       SCAN SHIFT PASS msec_channel: 4 chains, 2687 cycles, 2 runs (2 min)
  PASS scan-isolation-channel   SCAN ISOLATION PASS msec_channel: 40147 outputs independent of 4 scan inputs (2 min)
  PASS floorplan-final-channel  55.6% of the core at the floorplan, same core at final (0 min)
  PASS slvt-channel             0.00% SLVT of 99841 cells (0 min)
  PASS floorplan-final-top      widest gap 8.640 um (at most 10) (0 min)
  PASS slvt-top                 0.00% SLVT of 33372 cells (0 min)
  PASS scan-shift-top           SCAN SHIFT PASS msec_top: 9 chains, 10559 cycles, 2 runs (3 min)
  PASS scan-isolation-top       SCAN ISOLATION PASS msec_top: 22163 outputs independent of 9 scan inputs (5 min)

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
