=============
Release notes
=============

Release 1.0
===========

Status: not released. Release 1.0 is made by one ``make signoff`` from a
clean checkout of main, which builds the frozen and the ECO database of
both levels, signs each off with a recorded run of the sign-off command,
runs the project's own checks and the ECO measures, and writes the
hand-off sets, followed by ``make release``, the release bars on each
configuration. That run has not passed. Its first attempt, from a clean
checkout of 6ce0ae9 (runs/19), built and signed off the channel and then
stopped on the detailed router's DRT-1231 in the channel ECO's second
route and in the top's repair stage. Its cause is removed (runs/20,
dd61ec8). The second attempt, from a clean checkout of dd61ec8 (runs/20),
met no DRT-1231 and signed off the channel and the channel ECO, and
stopped in the top's final stage on a hold endpoint whose hold cell would
have left 1.6 ps of setup; that is mended in 549ee6e. The third, from a
clean checkout of 1508094 (runs/21), signed off the frozen channel and the
frozen top, but the kernel killed the channel ECO's sign-off for memory;
``make signoff`` now runs one sign-off at a time (d3e88a0), and its top
ECO failed ``clocks`` (mended in 06b617a). The fourth, from a clean
checkout of 06b617a (runs/22), signed off the frozen channel and the
channel ECO with no job killed, passed the frozen channel's release bars,
and stopped in the top's final stage on a hold endpoint that needed two
hold cells (mended in 830f0b4). The fifth (runs/23) was stopped by a
machine restart, and the sixth (runs/24) signed off three of the four
databases before the kernel killed the top ECO's final stage for memory.
Since 31e7522 the RTL judges a frame on ``VALID`` as its first beat is
taken, so every database before it is of the earlier RTL. The first clean
run of the mended design (runs/25) failed the frozen channel's sign-off on
setup alone (-6.9 ps on one endpoint). The commit of the release and its
run of record will be written here when a clean run passes.

Version
-------

1.0, the frozen RTL (with the top's timing changes of 669eec2 and c9cc9bf
and the ingress start of 31e7522)
and the flow, ECO and hand-off scripts of main.

Runs of record so far
---------------------

Each is a recorded run of the sign-off command (runs/signoff.csv) on a
database of the RTL before 31e7522, built stage by stage in the build
folder, so none of them stands for the design as it now is. Timing figures rest on
the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Database
     - Run, commit
     - Sign-off
     - Release bars
     - Setup (SS)
     - Hold (FF)
   * - ``msec_channel``, frozen
     - runs/12, 60f8520 (recorded again at d09aff9)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +10.3 ps
     - +6.9 ps
   * - ``msec_top``, frozen
     - runs/16, cb1a810
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +6.6 ps
     - +4.8 ps
   * - ``msec_channel``, ECO
     - runs/14, 665a070 (recorded at 9e0dddd)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +6.3 ps
     - +8.7 ps
   * - ``msec_top``, ECO
     - runs/18, ebcc70b
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +5.8 ps
     - +7.0 ps

The project's own checks passed on the same databases: flat timing in all
six mode and corner sessions on the frozen netlists (runs/16) and on the
ECO netlists (runs/18), the ECO measures at both levels (6.18% and 7.20%
changed beyond the swaps, no banned cell, outline, macros and pins
unchanged), scan shift, scan isolation, the floorplan checks and the SLVT
share (runs/12, runs/16). ``make handoff RUN=18`` wrote the four hand-off
sets (doc/handoff.rst). The release bars were run by hand on each
configuration after its recorded run (``signoff run ... --release``, the
commands of ``make release``), each passing: 29 checks for the frozen
channel, 30 for the frozen top and the channel ECO, 31 for the top ECO.

Signed off
----------

Both levels, frozen and ECO, each by its own recorded run of the sign-off
command, as listed above. "Signed off" here means SIGNOFF PASS of the
sign-off command and nothing else.

Open
----

* The clean-checkout ``make signoff`` and ``make release`` that make the
  release. The first attempt stopped on DRT-1231 (runs/19;
  signoff/pending); carried on by hand, the retry recovered the channel's
  ECO, which signed off, but the top's repair stage stopped again at
  further scan inputs of one pair stage and went through only at its
  fourth attempt. The cause (cut wire ends on pins at gcell lines) is
  removed since, and both stopped stages then ran through on run 19's
  inputs (runs/20). The second attempt (runs/20) stopped in the top's
  final stage on a hold endpoint with no hold cell that kept 5 ps of
  setup, mended in 549ee6e. Carried on by hand, its top then missed
  sign-off slack by under 1 ps on port paths: the flow picked the port
  budgets' reference register before reading the SPEF, mended in 1508094
  (runs/21). The third attempt (runs/21) signed off the frozen channel
  (+10.3/+7.2 ps) and the frozen top (+5.5/+4.7 ps) from a clean checkout,
  and lost the channel ECO's sign-off to the kernel's memory killer; one
  sign-off at a time since d3e88a0, not yet shown by a run. Its top ECO
  failed sign-off on the clock-pin slew of three registers on one leaf
  net (65.3 ps at TT against 60): the repair's repeaters hung on the far
  end of their leaf, mended in 06b617a (runs/22). It took 288 minutes in
  all. The fourth attempt (runs/22, 06b617a) signed off the frozen channel
  (+10.3/+7.3 ps) and the channel ECO (+2.9/+8.7 ps), and stopped in the
  top's final stage on FLW-0072 at an endpoint that one HB4 left at
  +3.9 ps of hold with 620.8 ps of setup; hold cells go in series there
  since 830f0b4.
* The detailed router does not repeat from run to run on the same threads
  (runs/19), so the release's databases will differ from those of runs 12
  to 18 and must sign off on their own.
* The plan's setup margins for the kit update (70 ps in the channel, 25 ps
  on spine hops) are not reached; the ECOs themselves show the update's
  cost after repair (4 ps in the channel, 0.8 ps at the top).
* The channel is about three times the requirements' estimate of 28,000
  cells (runs/01).
* The SRAM macros have a typical timing view only and no layout, so every
  timing, power and IR figure is an estimate and the GDS files hold empty
  SRAM cells (doc/handoff.rst, "Estimates").
