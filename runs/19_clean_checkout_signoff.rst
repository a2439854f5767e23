===================================================
Run 19: make signoff from a clean checkout, stopped
===================================================

The first ``make signoff`` from a clean checkout: a fresh clone of main at
6ce0ae9, with ``build`` linked to an empty folder, so that every stage,
view and check ran from the committed files. It is the run that release 1.0
needs (doc/release.rst). It did not pass: after 166 minutes it ended with
the channel built and signed off, and both the channel's ECO and the top
stopped in a detailed route on DRT-1231. Figures rest on the typical-only
SRAM views, so they are estimates.

What ran
========

``make signoff`` (checks/signoff.mk, 5 jobs) built the channel alone for
its first 77 minutes, then the top and, at nice 8, the channel's ECO side
by side, each check starting once its databases were built.

==================================  ========  =======================================
Part                                Minutes   Result
==================================  ========  =======================================
Channel, synthesis to views         77        built; setup +6.9 ps at SS, hold +6.9 ps
                                              at FF in the final stage's report
``signoff-channel``                 33        SIGNOFF PASS, 28 checks, recorded
Channel scan shift, scan            1 each    PASS
isolation, floorplan, SLVT
Channel ECO                         58        stopped in its second route
                                              (``5_route``): DRT-1231
Top, floorplan to route             75        built: global route without
                                              overflow, 0 markers after the
                                              detailed route
Top ``6_eco``                       13        stopped in its first repair's
                                              route: DRT-1231
Every other check                             not run: a database it reads
                                              was not built
==================================  ========  =======================================

The sign-off command's run on this channel (``msec_channel``, recorded
under the clone): SIGNOFF PASS with setup +11.3 ps, hold +6.9 ps, IR drop
0.66%, port skew 19.1 ps, clock-pin slew 54.0 ps, 99,930 cells, DRC and LVS
clean (run 12: +10.3 ps and +6.9 ps).

The stop: DRT-1231
==================

Both stops are the detailed router's DRT-1231, a pin without an access
point, in a route that keeps the wires of the nets that the stage did not
change:

* channel ECO, second route: ``u_frame_format.g_port[5].residue_q[14]$_DFF_P_/SE``,
  a scan enable pin whose net kept its wire;
* top, ``6_eco``, after the electrical repair: ``g_pair[2].cfg_wdata_q[8]$_DFF_P_/SI``,
  a scan input.

Runs 12 to 18 never met it. The route stages had a retry for it, which
took the wire off the named pin's net and routed again in the same
session, but it had never run: the router's error carries only its number
(``DRT-1231``), not the message with the pin, so the retry found no pin and
stopped the stage. Two trials on the stopped channel ECO's input
(``4_repair.odb``, 6 threads):

* a retry in the same session that reads the pin from the router's output
  (``utl::teeStringBegin``; 0e13ab4): the router stopped on the same pin
  again, the retry took that net's wire off and routed again, and ended with
  46 markers that 60 passes did not touch, the 46 that the stopped pass had
  left at 30% of its first pass. A retry inside the stopped session keeps
  what the stopped pass did, so it cannot serve;
* a new session on a copy of the input with that net's wire taken off
  (``eco/free_pins.tcl``): no DRT-1231, and the route ended with no
  marker after 4 passes (66 nets routed, the freed one among them).

So a stopped route stage now runs again from the start, on a copy of its
input in which the nets of the pins named have no wire (``eco/route_retry.sh``,
at most three times), and the top's stages route such nets first
(``route_unrouted_nets``, flow/routed_eco.tcl), since their later global
routes are incremental. On a database straight from a route no signal net
is without a wire (0 on runs 16 and 18's databases), so the normal path
does not change. The wrapper is used by the channel ECO's second route,
the top's ``6_eco`` and ``6_final`` and every route stage of the top's ECO
(9e5d12b, add467a). After this run's builds, the channel's final stage
(frozen and ECO) got the wrapper too, and the in-session retries were
taken out of ``flow/route_repair.tcl`` and ``eco/3_route.tcl``, so that a
stop reaches the wrapper at once; a change to the channel's final stage
during the run would have rebuilt the channel and all that follows, so
these changes were not in this run's builds. A trial of the channel's
final stage with them, on this run's routed channel (8 threads, in a
folder of its own): it found no net without a wire, added 3 hold buffers
and routed their 4 nets with no marker left (5 after the first pass), and
wrote the final database, netlist, DEF and SPEF; it then stopped in its
report for want of the route stage's counts file, which the trial's folder
did not have. The changed normal path thus runs; a stop and retry in this
stage has not been seen.

Repeatability
=============

The channel's synthesis, floorplan, grid, placement and clock tree gave
files byte-identical to run 12's. Its detailed route, on the same 8 threads
and the same inputs, did not: after the first pass it had 20,683 markers
where run 12 had 20,696, and the first difference is at 30% of that pass.
The detailed router therefore does not repeat from run to run even at a
pinned thread count, and no stage after a route repeats an earlier run.
The claim of runs/18 that the stages repeat exactly with their pinned
thread counts holds only up to the first detailed route. Every clean run
is a new set of databases and must sign off on its own; the thread counts
stay pinned all the same, as they change the result.

The channel routed this time closes like run 12 (setup +11.3 ps against
+10.3 ps, hold +6.9 ps in both), and the top after its route read setup
-28.8 ps and hold -23.9 ps on extracted parasitics before its repairs
(run 16: -29.8 and -14.2 ps).

Run time
========

======================================  ========  ========
Stage                                   Run 19    Runs 12 to 18
======================================  ========  ========
Channel synthesis to GDS and views      77        93
Top floorplan and grid                  1.0       1.2
Top placement and report                6.4       9.6
Top clock tree                          8.3       12.7
Top route (12 threads)                  59.1      54.0
======================================  ========  ========

The top's route spent 18 minutes in two passes on about one thread for 7
markers (its fourth and fifth passes, 9.0 and 8.9 minutes), and would have
taken about 45 minutes without them. CI ran at nice 10 beside the
channel's first hour.

Adding the next stages to those measured, and runs 16 and 18's times for
the stages this run did not reach (the top's repair and final stages 59
minutes, its ECO 105, the top ECO's sign-off 47), the chain comes to about
77 + 75 + 59 + 105 + 47 = 363 minutes, about 6 hours, against the aim of
about 5 and the limit of 6.

Completion in the same folder
=============================

With the retry mended, the stopped builds went on by hand in the same
folder (``make eco-channel`` and ``make final-top`` from 3a5a4fc, 9e5d12b and
add467a pulled into the clone; every stage before the stops stayed current
by its key), and the checks that read them through their ``result-``
targets. This is not a clean-checkout run, and its figures are not the
release's.

Channel ECO. Its first route ran again (34.5 minutes; the stop had cut the
repair after it), and its second route stopped on DRT-1231 at the same scan
enable pin as before, after a new first route and repair: the stop is
not chance. The wrapper's second attempt, on a copy
with that net unrouted, routed with no marker; the stage took 31.6 minutes
in all, about half of it in the stopped attempt and its in-session retry
(pin access alone takes 5 minutes an attempt). The final stage: setup
+5.1 ps at SS, hold +8.3 ps at FF. ECO measures: PASS (6.18%: 6,376 of 103,153 instances changed beyond 9,649
swaps, no banned cell). The sign-off command's run
(``msec_channel-eco``, recorded under the clone, 31 minutes): SIGNOFF PASS,
29 checks, setup +6.9 ps, hold +8.3 ps, IR drop 0.68%, clock-pin slew
41.6 ps, port skew 17.5 ps, 99,950 cells, DRC and LVS clean (run 14: +6.3
and +8.7 ps).

Top. ``6_eco`` stopped on DRT-1231 at ``g_pair[2].cfg_wdata_q[8]$_DFF_P_/SI``
again. Its second attempt routed that net first (``route_unrouted_nets``:
88 markers after the first pass, 0 after the fifth, 30 minutes, most of it
on one thread), repaired, and stopped at the next register of the same
bank, ``g_pair[2].cfg_wdata_q[22]$_DFF_P_/SI``. The third attempt stopped at a third,
``g_pair[2].cfg_addr_q[9]$_DFF_P_/SI``, and the fourth, the last that the
wrapper allows, with the three nets unrouted, went through: the
electrical repair added 102 cells and routed 204 nets again with no
marker left; worst setup then read +68.7 ps, with the rerouted nets
not yet extracted (as in run 16, +71.3 ps), so no setup repair ran. The stage took 2 h 18 min in all, against 28 minutes in run
16. The top's final stage was then started; it and the top's sign-off,
ECO and checks are not part of this record. All three pins
are scan inputs of configuration registers of the same pair stage,
``g_pair[2]``: three ``SDFHx1`` flops in R0 at the same x (627.0 um) in
three of four neighbouring rows, each SI driven by a hold buffer. The SI pin
is a short M2 shape 0.47 to 0.59 um from the cell's left edge, near its
bottom (the kit's LEF); on the left the routed database has a 0 to 1.1 um
gap or an abutting buffer or inverter. A stopped stage keeps no
database, so ``6_eco``'s electrical repair was run once more on the same
input up to its global route, and its database written there: in those
four rows, from 624 to 630 um, every cell and place is the same before and
after the repair. The repair does not fill those gaps. A top that needs several
attempts of 30 to 45 minutes in one stage leaves no room for the rest of
the chain in a session: the retry recovers the channel, but for the top it
is not a fix.

Each DRT-1231 stop in this run is on a scan pin (SE or SI) of a swapped or
scan flop, on a net that kept its wire, in a route that keeps the wires of
the nets that its stage did not change. Its cause is not found. It is not a
new neighbour at either level: around the channel's pin (2 um either side,
one row up and down) the cells, their places and the wires of their nets
are the same in the first route's database and in the repair's, and the
top's flops keep theirs as well. Nor is it the pin access
step that the second route leaves out when it keeps wires: the same route
on the stopped channel ECO's input with ``pin_access`` called before the
global route, as the first route does, stopped on the same pin. The SE
net is long (38 pins); a plausible reading, not shown, is that the router
tears it up for a marker elsewhere and then finds no access point at this
flop with the kept wires around it. Each retry costs the stage 30 to 45 minutes, so the
next change should avoid the stop, not only recover from it.

Report excerpts
===============

``build/checks/summary.txt`` of the clean-checkout run (the first five of
its 20 lines, then the count)::

    PASS signoff-channel          SIGNOFF PASS msec_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (33 min)
    FAIL signoff-top              not run: a database it reads failed to build
    FAIL signoff-channel-eco      not run: a database it reads failed to build
    FAIL signoff-top-eco          not run: a database it reads failed to build
    FAIL eco-measures-channel     not run: a database it reads failed to build
    signoff: 15 of 20 checks failed, 166 minutes

The channel ECO's final stage, completed by hand
(``reports/6_route_timing.txt``, first lines)::

    scene      setup ps       TNS ps      hold ps  hold TNS ps
    ss              5.1          0.0         36.5          0.0
    ff            178.1          0.0          8.3          0.0
    tt            118.2          0.0         21.2          0.0

and its checks::

    PASS eco-measures-channel     ECO measures: all passed (0 min)
    PASS signoff-channel-eco      SIGNOFF PASS msec_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (31 min)

Picture: ``make pictures``' routed-channel picture drawn from this run's
channel (flow/picture.py on its ``6_final.odb``) is byte-identical to
doc/pictures/msec_channel_routed.png of run 12, since it draws the units'
placement, which this run repeated exactly; no new picture is committed.

What it means
=============

No ``make signoff`` from a clean checkout has passed, so release 1.0 is not
made, and the item stays in signoff/pending. The runs of record stay runs
12, 14, 16 and 18, each signed off on its own (README). The next clean run
starts from the head of main with the retry in place.
