Kit update ECO
==============

Maelstrom-MSEC is signed off on the ASAP7 kit as installed. The kit's late
update bans every x1 flop and x1 scan flop in all four Vt flavours, and the
SLVT XOR2 and XNOR2 cells, and it raises wire capacitance on M1 to M7 by 10%.
Both levels (``msec_channel`` and ``msec_top``) move onto the updated kit by
ECO, and at each level the ECO must meet three measures:

* no instance of a banned cell remains
* beyond the swaps of banned cells, under 10% of the level's instances change
* outline, macros and pins are unchanged

Building the updated kit
------------------------

``eco/kit_update.py`` reads the installed kit under
``$FLOW_HOME/platforms/asap7`` and writes the updated one to
``build/kit_update``. The installed kit is never written, and cell areas, LEF
and GDS stay as they are.

=======================  =====================================================
File                     Contents
=======================  =====================================================
``banned_cells.txt``     The banned cells, one a line
``lib/*.lib``            Every Liberty file of the kit, unzipped, with
                         ``dont_use : true;`` in each banned cell
``setRC.tcl``            The placement RC estimate with the capacitance of M1
                         to M7 and of the default signal and clock wire
                         multiplied by 1.10 (resistance as installed)
``rcx_patterns.rules``   The OpenRCX rules with every capacitance that involves
                         M1 to M7 multiplied by 1.10
``update.json``          Source paths and their sha256, the scaling, the
                         counts and the sha256 of every output
=======================  =====================================================

Banned cells stay in the Liberty views, so the frozen netlist still times
against them, while synthesis and repair never pick them. A cell is banned
when it has an ``ff`` or ``ff_bank`` group and its drive is x1, or when it is
an XOR2 or XNOR2 of the SLVT flavour at any drive. The script compares the
list with the counts below and stops on any difference, so a different kit
can't shorten the list without notice.

=======  =====  ===============  ==========  =====
Flavour  Flops  Multi-bit flops  XOR2/XNOR2  Total
=======  =====  ===============  ==========  =====
R        5      3                0           8
L        5      3                0           8
SL       5      3                6           14
SRAM     5      0                0           5
=======  =====  ===============  ==========  =====

The flops are DFFHQNx1, DFFLQNx1, DFFASRHQNx1, SDFHx1 and SDFLx1. The
multi-bit flops (DFFHQNV2Xx1, DFFHQNV4Xx1, DFFHQNH2V2Xx1) have views in R, L
and SL only, and the design uses none of them.

Each DIST row of an OpenRCX capacitance table holds spacing, coupling,
fringe and resistance, and we scale the coupling and fringe columns. A table
belongs to one wire layer (``Metal N``) and names the layers above or below
it (``OVER``, ``UNDER``, ``DIAGUNDER``, ``OVER a UNDER b``). We scale a table
when the wire layer or any layer that it names is one of M1 to M7, because a
capacitance between two layers belongs to the wires of both, and OpenRCX may
take it from either layer's table. Layer 0 is the substrate. That scales 252
tables and keeps 13, which are M8, M9 and the pad layer facing each other or
the substrate. The 55 ``RESOVER`` tables hold resistance only, and their
third column carries a spacing in its last row, so they are copied unchanged.

Note that the kit's ``setRC.tcl`` gives M1 a placeholder capacitance of
1e-10, which stays negligible after scaling.

ECO measures
------------

``eco/eco_measures.tcl`` reads the frozen and the ECO database of one level
side by side and prints one line for each measure, with PASS or FAIL. It
exits with status 1 when any measure fails or an input is missing.

=================  ==============================================  ===========
Measure            Figure                                          Passes at
=================  ==============================================  ===========
banned instances   instances of a cell in ``banned_cells.txt``     0
changed instances  added, removed, resized and moved instances,    under 10%
                   in percent of the frozen level's instances
outline            die and core rectangles                         unchanged
macros             master, location and orientation of each        unchanged
                   block instance
pins               layer and rectangle of every shape of every     unchanged
                   I/O pin
=================  ==============================================  ===========

Instances are matched by name. A banned-cell swap keeps the name and moves
the master to its nearest legal equivalent, which is the x2 cell of the same
flop family and flavour (``SDFHx1_ASAP7_75t_L`` to ``SDFHx2_ASAP7_75t_L``),
or the LVT cell of the same drive for an SLVT XOR2 or XNOR2
(``XOR2xp5_ASAP7_75t_SL`` to ``XOR2xp5_ASAP7_75t_L``). Such a swap is not
counted, but a swapped instance that also moved is. Any other change of
master counts as resized. DFFASRHQNx1 has no x2 cell, so any change to it
counts. Fill and decap cells (class CORE SPACER) are left out of both
figures, because they are removed and placed again around every edit.

An x2 flop is one site wider than its x1 cell, so the swaps need room to the
right of each flop, and legalisation moves neighbours wherever it is missing.

Running
-------

From the repository root::

    make kit-update
    make eco-measures-channel
    make eco-measures-top

``kit-update`` is keyed on a hash of the script and of every kit file that it
reads, so it runs again only when either changes. It takes about 15 s on four
processes and writes about 560 MB. The measure targets compare
``build/LEVEL/6_final.odb`` with ``build/LEVEL/eco/6_final.odb``, and
``eco-measures-top`` takes the top's folders from ``ECO_TOP_FROZEN_DIR`` and
``ECO_TOP`` (see below). Other pairs can be compared directly::

    FROZEN=build/msec_channel/6_final.odb ECO=build/msec_channel/eco/6_final.odb \
    BANNED=build/kit_update/banned_cells.txt openroad -exit -no_init eco/eco_measures.tcl

For example, the channel's first placed database against a copy in which
every banned flop was swapped and then legalised gives the lines below (the
five moved instances that it lists are left out here). Legalisation moved
756 of the swapped flops and 3,523 of their neighbours::

    banned instances     0 (frozen: 9954)                                               PASS
    changed instances    4.41% (4279 of 96990: added 0, removed 0, resized 0, moved 4279; swaps 9954) PASS
    outline              die (0.000 0.000) (216.864 146.880) unchanged                  PASS
    macros               5 of 5 unchanged                                               PASS
    pins                 533 of 533 unchanged                                           PASS
    ECO measures: all passed

Channel ECO
-----------

The channel moves onto the updated kit in the stages below, each a session
of its own that reads the database of the stage before and writes its own
under ``build/msec_channel/eco``. Every stage is keyed through
``flow/stage.sh`` on its scripts, its input database and the updated kit's
``update.json``, so it runs again only when one of them changes. The frozen
database ``build/msec_channel/6_final.odb`` is only read::

    make eco-channel
    make eco-measures-channel
    signoff run signoff/msec_channel_eco.toml --out build/NAME -j 4

==============================  ======================  =========================================
Target                          Script                  Writes and does
==============================  ======================  =========================================
``eco-kit-channel``             (links only)            ``kit/``, the tree of links described
                                                        below
``eco-swap-channel``            ``eco/1_swap.tcl``      ``1_swap.spef``: the frozen routes
                                                        extracted with the updated rules.
                                                        ``1_swap.odb``: fill removed, every
                                                        banned instance swapped for its legal
                                                        twin, and legalisation with every other
                                                        cell locked
``eco-repair-channel``          ``eco/2_repair.tcl``    ``2_repair.odb``: ``repair_design``,
                                                        setup repair at SS and hold repair at
                                                        FF on the frozen routes, the banned
                                                        cells dont_use
``eco-route-channel``           ``eco/3_route.tcl``     ``3_route.odb``, ``.spef``: the block
                                                        routed again and extracted
``eco-repair-routed-channel``   ``eco/2_repair.tcl``,   ``4_repair.odb``: the same repair on the
                                ``eco/3_route.tcl``     new routes. ``5_route.odb``, ``.spef``:
                                                        the nets that it changed routed again,
                                                        every other wire kept
``eco-final-channel``           ``flow/msec_channel/``  ``6_final.odb``, ``.def``, ``.v``,
                                ``6_final.tcl``         ``.spef``: Vt swaps and hold buffers on
                                                        the extracted routes, fill, extraction
``eco-gds-channel``             ``flow/msec_channel/``  ``6_final.gds``
                                ``7_gds.py``
``eco-views-channel``           ``flow/msec_channel/``  ``views_final/``: the abstract and one
                                ``8_views.tcl``         Liberty view a corner, each corner in a
                                                        session of its own
==============================  ======================  =========================================

The sessions read the kit through the flow's own ``flow/kit.tcl``, with
``FLOW_HOME`` pointed at ``build/msec_channel/eco/kit``. That tree links the
installed LEF, GDS and KLayout files beside the updated Liberty, RC estimate
and extraction rules, so the channel's final, GDS and view scripts run on
the updated kit unchanged, with ``BUILD`` naming the ECO folder. Each ECO
session checks that the banned cells carry dont_use in the Liberty that it
read.

The swap stage extracts the frozen routes before it changes any cell, so
that the repair times every net on its frozen wire. The x2 flops draw D,
SI, CLK and QN differently from the x1 cells (SE is the same), so the
stage takes the wires off those nets and off the nets of every cell that
legalisation moved, and reports how many.

The repair stage sets the remaining wires aside while it repairs:
``repair_timing`` on a block with wires switches to routed parasitics and
crashes in the global router (``GRouteDbCbk::instItermsDirty``), as the
trial found. The extracted parasitics stay on the nets, and the stage stops
if the slack moves when the wires go. Nets that repair makes get the
placement estimate with the updated RC after each step, and a step runs
again while those estimates leave its margin unmet. The margins are 5 ps of
setup at SS and 8 ps of hold at FF, because the new routes move slack by a
few ps and hold inside the channel reads 4 to 6 ps worse in flat timing than
alone. ``scan_en`` is freed for ``repair_design`` and hold repair, as in the
clock tree stage, so that the shift paths are repaired too. The functional
constraints lift hold from ``scan_in``, which shift mode keeps, so hold
repair runs with that lift reset. No later stage times those paths, and run
26's ECO left one at -1.0 ps of shift hold at FF (runs/26). signoff holds
every register clock pin to 60 ps of slew at TT, so the driver of a
register clock pin over 55 ps at TT becomes a BUFx24, and a pin still over
55 ps gets a BUFx16f halfway along its wire. New and resized cells are
legalised with every other cell locked.

The route stage routes the whole block again, with the layers and
adjustment of ``6_route.tcl``. Routing only the changed nets with the other
wires kept was tried first (run 14). The first detailed-routing pass then
left 1,725,201 markers at 80% of the block, on kept scan-enable and other
wires beside the swapped flops and the moved cells, so the first route
removes every signal wire. The incremental global router would not have
served either, because it reroutes only nets edited in its own session
whose pins left their gcells.

The new routes moved setup by about 25 ps from the repair's figures (from
+5.9 to -18.9 ps at SS), so the repair runs again on them, and the route
script then routes only the nets that it changed (``KEEP_WIRES=1``): the
global router routes every net without a wire and leaves the others, and
the detailed router keeps every wire but those that could stop it with
DRT-1231 (a pin without an access point): a wire whose cut end (an end of
no extension, where an earlier route split it at a worker's edge) lies on a
pin exactly on a gcell line, while the pin's access point lies off that
line. A worker whose box begins at the line finds the end on the pin and
no access point inside its box, and the router stops. All four pins at
which runs/19 stopped were such ends (0.009 and 0.015 um from the access
point). ``free_cut_pin_ends`` (``flow/route_repair.tcl``) takes those nets'
wires off after the global route, and the detailed router routes them from
their guides with the changed nets; every route of a routed database at
both levels calls it (``detailed_route_again``). On run 19's stopped input
it freed 16 nets, and the route ended with no marker in 12.9 minutes
(runs/20). If the router stops with DRT-1231 all the same, the second route
runs again from the start on a copy of ``4_repair.odb`` in which the nets of
the pins named have no wire (``eco/route_retry.sh``, ``eco/free_pins.tcl``),
at most three times. A retry inside the stopped session can't serve: the
router keeps what the stopped pass did, and in a trial on runs/19's stop it
ended with that pass's 46 markers unrepaired, so the script stops on
DRT-1231 and leaves the retry to the wrapper. The channel's final stage,
frozen and ECO, runs through the wrapper as well, and routes the nets that
a retry unrouted first (``route_unrouted_nets``).
Both routes stop on global-route overflow or on any routing violation that
is left.

Both routes hold M1 to M6 inside the frozen abstract's obstruction box,
read from ``build/msec_channel/views_final/msec_channel.lef``, by routing
blockages beyond each edge of it where no pin lies. The blockages go again
before the database is written. Without them the first ECO route took two
nets 0.117 um above the frozen box at the top edge, and the new abstract
differed from the frozen one.

The final stage is the channel's own ``6_final.tcl``: on the extracted
routed database it swaps paths under 5 ps of setup to LVT and puts an HB
cell in front of each endpoint under 6 ps of hold, routes those nets again
with every other cell locked, fills and writes the final database.

The top keeps the frozen abstract. ``eco-views-channel`` therefore keeps the
ECO's own abstract as ``views_final/msec_channel.eco.lef`` and checks it with
``eco/check_abstract.py``: every statement outside OBS must equal the frozen
one, and every OBS box must lie inside a frozen box of its layer. When it
passes, the frozen abstract is copied to ``views_final/msec_channel.lef``.
In run 14 the ECO's boxes end at 141.341 um where the frozen ones end at
141.494 um, since the blockages keep the wires a spacing away.
``make eco-abstract-cases`` runs the check on ``tests/cases/eco_abstract``,
where one abstract fits and two must fail (an OBS box 0.1 um taller and a
moved pin).

Detailed routing holds the workers of a quarter of the block in memory at
once, which on the channel comes to about 16 GB with glibc's allocator (run
12's route and final stages). The two route stages load jemalloc where the
system has it, which returns freed memory sooner, and peaked at 13.4 GB
(whole block) and 13.0 GB (60 nets) in run 14. No router setting bounds the
figure further. The repair and final stages run on glibc, because on
jemalloc a repair report stopped on a broken SWIG object and the final
stage crashed in OpenSTA's parallel delay calculation.

The sign-off configuration of the ECO is ``signoff/msec_channel_eco.toml``.
It includes the channel's locked limits, reads the ECO database and GDS,
names the updated Liberty and extraction rules under ``[[corner]]``, and
compares the result with the frozen database under ``[frozen]``, keeping
ports, logic, pins, pin order and outline. Its other entries repeat
``signoff/msec_channel.toml``, which must be edited alongside.

Top ECO
-------

The top moves onto the updated kit after the channel, since it is timed
against the channel's ECO views and its GDS takes the channel's ECO GDS.
The stages read the frozen top from ``ECO_TOP_FROZEN_DIR`` (default
``build/msec_top``) and write under ``ECO_TOP`` (default
``build/msec_top/eco``). Of the frozen top only ``6_final.odb`` is read.
The channel comes from ``build/msec_channel/eco``: the Liberty views and the
frozen abstract in ``views_final``, and ``6_final.gds``::

    make eco-top
    make eco-measures-top
    signoff run signoff/msec_top_eco.toml --out build/NAME -j 4

A trial on another routed top names both folders, on make's command line
and as ``-D frozen=... -D eco=...`` for the sign-off run. Each stage is keyed
through ``flow/stage.sh`` on its scripts, its input database, the updated
kit's ``update.json`` and the channel's ECO views.

========================  ==============================  ==========================================
Target                    Script                          Writes and does
========================  ==============================  ==========================================
``eco-kit-top``           (links only)                    ``kit/``, the tree of links described for
                                                          the channel
``eco-swap-top``          ``eco/top_1_swap.tcl``          ``1_swap.odb``: fill removed, every banned
                                                          instance swapped for its legal twin,
                                                          legalisation with every other cell locked,
                                                          and the wires taken off the nets that
                                                          changed
``eco-route-top``         ``eco/top_2_route.tcl``         ``2_route.odb``, ``.spef``: those nets
                                                          routed with every other wire kept,
                                                          extracted with the updated rules and timed
                                                          (``reports/2_route_timing.txt``)
``eco-repair-top``        ``eco/top_3_repair.tcl``        ``3_repair.odb``, ``.spef``: late port
                                                          registers' repeaters moved up, padding at
                                                          early channel clock pins,
                                                          ``repair_design``, setup repair at SS and
                                                          hold repair at FF, the changed nets routed
                                                          again
``eco-repair-again-top``  ``eco/top_3_repair.tcl``        ``4_repair.odb``, ``.spef``: the same
                                                          repair on the routes of the first
``eco-final-top``         ``flow/msec_top/6_final.tcl``   ``6_final.odb``, ``.def``, ``.v``,
                                                          ``.spef``: Vt swaps and hold buffers,
                                                          fill, extraction
``eco-gds-top``           ``flow/msec_top/7_gds.py``      ``6_final.gds``, with the channel's ECO
                                                          GDS
``eco-top``                                               every stage above
``eco-measures-top``      ``eco/eco_measures.tcl``        the measures, ``ECO_TOP`` against
                                                          ``ECO_TOP_FROZEN_DIR``
========================  ==============================  ==========================================

``eco-swap-top`` needs ``eco-views-channel`` and ``eco-gds-top`` needs
``eco-gds-channel``, so the channel's ECO runs first where it is not
current. Note that the channel's ECO stages key on their command lines,
``THREADS`` among them, so ``make eco-top`` with another ``THREADS`` than
the channel's ECO had (4 in run 14) runs the channel's ECO again. The four
stages that route take ``ECO_TOP_ROUTE_THREADS`` (default 10; 4 in the
trial of runs/17), a variable of their own for the same reason.

The stages come in another order than the channel's. The channel repaired
on its frozen routes first and had to repair again after routing, because
the new routes moved setup by 25 ps. The top routes the nets that the swaps
changed first, extracts them and repairs on those routes. Its frozen
routes can't be extracted in the swap stage either: ``extract_parasitics``
rewrites the wires and drops the router's patches, so no stage of the top
routes or writes its database after extracting.

The swap stage swaps and legalises as the channel's does, with the same
procedures of ``eco/eco_kit.tcl``. Besides the nets
on changed pins (D, SI, CLK and QN of every swapped flop) and on moved
cells, a net loses its wire where it has an M1 or M2 shape, or a V1 via,
inside the box of a swapped or moved cell. Such a wire stands where the new
pins need access, and kept wires beside the swapped flops were what stopped
the channel's first attempt at routing only the changed nets. The route
stage routes every net without a wire and keeps the others. Every stage
that routes runs through ``eco/route_retry.sh``: a DRT-1231 stop runs the
stage again on a copy of its input with the named pins' nets unrouted, and
the repair stages route those nets first (``route_unrouted_nets``,
``flow/routed_eco.tcl``). It reads the SDC before global routing, because
the global router finds the clock nets through the SDC's clocks. Without it,
the router found no clock net and would have routed the changed clock nets
as signal nets.

The repair stages use ``repair_routed`` of ``flow/routed_eco.tcl``, as the
top's own repair stage does: the wires are set aside with their extracted
parasitics, the repair runs, the changed cells and the neighbours in their
way are legalised with every other cell locked, the other wires go back and
the changed nets are routed again. Two steps come before the repair.
signoff holds every register clock pin to 60 ps of slew at TT, and the
swaps took run 15's worst from 67.7 to 72.8 ps (runs/17), so the register
clock pins over 55 ps are read on the extracted routes, and each leaf net
that has one is split: its slow pins, and every register clock pin at least
half as far from the leaf buffer as its farthest load, move to a BUFx16f
placed a fifth of the way from the leaf buffer towards them. Up to run 21
the leaf buffer became a BUFx24 and the slow pins got a BUFx16f at their
own centroid; that repeater's input hung on the far end of the leaf, and on
``clknet_leaf_32`` two of them took the leaf's other far pins from 53.9 to
65.3 ps, over the limit after the last route (runs/22). Every stage's timing
report now lists the register clock pins over 55 and 60 ps. The split is
``repair_clock_pin_slew`` in ``flow/msec_top/clock_pin_slew.tcl``, which
the frozen top's ``6_eco`` calls too (runs/23). Then a channel whose clock pin leads the top's register
mean by more than half a stage gets BUFx4 stages at its pin, as in the
flow's route stage. A port register that a split leaf's repeater leaves
more than 45 ps behind the register mean at SS (the port skew limit is
48.5 ps) has that repeater moved up a stage, onto the net that feeds the
leaf buffer (``eco/top_port_skew.tcl``). In run 26 one such group of egress
registers was 48.0 ps late on the frozen top and 49.3 ps after the update's
wire capacitance. On that run's final ECO database the move takes the worst
port register to 44.2 ps, with the slack unchanged on the estimates
(runs/26). The margins are 10 ps of setup at SS and 8 ps of hold
at FF, and the banned cells are dont_use. ``scan_en`` is freed for
``repair_design`` and hold repair, so that the shift paths are repaired
with the functional constraints, as in the top's own stages. OpenROAD's modes (``read_sdc -mode``, ``define_scene -mode``)
were tried for the shift SDC on run 15's routed top, but ``get_modes``
listed no mode and hold read -634.7 ps in both modes where a session of one
mode reads +34.6 ps at SS, so they are not used, and shift mode is timed by
sign-off alone.

``repair_timing`` keeps no extracted parasitics on a net that one of its
moves touches. With the SPEF alone such a net has no wire at all, and the
first trial's repair reached +5.1 ps of setup at SS that read -71.6 ps once
extracted (runs/17). The stages therefore set up the placement estimate and
read the SPEF over it, so that a touched net is estimated again from
placement. A move that is tried and taken back still leaves its nets on the
estimate, which reads long routed nets short, and buffer removal, whose
trial moves on the long spine nets swung the worst slack to -336 ps, is left
out. Even so the repair's own figures are hopeful, so the repair runs a
second time on the extracted routes of the first, as the channel's did.

The final stage is the top's own ``6_final.tcl``, with ``FLOW_HOME`` at the
kit tree: Vt swaps on paths under 5 ps of setup, an HB cell in front of each
endpoint under the 6 ps hold floor, fill, the final database, DEF, netlist
and SPEF. The stages before it write the two reports that it reads,
``reports/6_route_counts.txt`` and ``reports/6_eco.txt``. The stages run on
glibc's allocator. In the trial of runs/17 (4 threads) the route stage
peaked at 8.5 GB and the first repair round at 12.1 GB, and the stages took
1 h 39 min in all. On run 16's top (runs/18, 10 threads, beside sign-off
runs) the route stage peaked at 12.3 GB and the second repair round at
12.5 GB, and the stages took 1 h 45 min.

The sign-off configuration is ``signoff/msec_top_eco.toml``. It includes the
top's locked limits, names the updated Liberty and extraction rules under
``[[corner]]``, points the channel's ``[[macro]]`` at its ECO views and GDS,
and compares the result with the frozen top under ``[frozen]``, keeping
ports, logic, pins, pin order and outline. The two folders are its
``[vars]`` ``frozen`` and ``eco``. Its other entries repeat
``signoff/msec_top.toml``, which must be edited alongside.

Trial on a routed channel
-------------------------

Before the ECO itself, ``eco/trial.tcl`` estimates it on a routed channel
database, without routing again. It reads the database with the updated kit
at SS, swaps every banned instance for its legal twin (the rule above),
extracts the frozen routes with the updated rules and times the result with
the channel's functional SDC on the built clock tree. It then repairs as the
ECO would, with ``repair_design`` and then setup and hold repair at zero
margin, the banned cells being dont_use, legalises, and counts what changed
beyond the swaps as ``eco_measures.tcl`` does::

    make eco-trial-channel
    make eco-trial-channel FROZEN=build/msec_channel/6_final.odb

The default database is ``build/msec_channel_be/6_final.odb``. The kit is
read through ``flow/kit.tcl`` itself: each session points ``FLOW_HOME`` at a
tree of links under ``build/eco_trial`` that holds the installed LEF beside
the updated Liberty, RC estimate and extraction rules, so the trial has the
flow's views, dont_use list and settings. Because FF is exact only in a
session of its own (see ``flow/msec_channel/backend.tcl``), the trial runs
three sessions:

=======  ==============================  ==================================
Corner   Database                        Timing
=======  ==============================  ==================================
FF       frozen, swapped                 before repair
SS       frozen, swapped, then repaired  SS and FF scenes before and after
                                         repair, where hold repair sees FF
FF       repaired (``ECO=``)             after repair
=======  ==============================  ==================================

The frozen routes are extracted once, and every net keeps its extracted
parasitics through repair, since resizing a cell leaves its routed wires as
they are. Only the nets that repair makes get the placement estimate with the
updated RC. The wires themselves are dropped from the session before
repair, because ``repair_timing`` switches to detailed-route parasitics on a
routed block and then crashes in the global router (a segmentation fault in
``GRouteDbCbk::instItermsDirty``). The script stops if the slack moves when
they go. Legalisation moves are counted but not timed.

=================================  ===========================================
File in ``build/eco_trial``        Contents
=================================  ===========================================
``report.txt``                     Slack before and after repair, the worst
                                   endpoints before it, the instance counts,
                                   swaps and changes
``reports/before_*.txt``           Path groups against their margins, clock
                                   latency and slew, before repair
``reports/before_paths_*.txt``     Worst paths of each group before repair
``reports/after_SS.txt``           Path groups after repair
``6_eco_trial.odb``                The repaired, legalised database, without
                                   wires, for ``eco_measures.tcl``
``trial_ss.spef``                  The frozen routes extracted with the
                                   updated rules
=================================  ===========================================

Each change is given against three counts of the frozen database's
instances: all of them, all but fillers (the base of the measure above) and
all but fillers and taps. Fillers are removed before the swaps and are
never counted as changes.

The trial stops with status 1 when an input is missing, the banned list is
empty, a banned cell has no dont_use in the Liberty that was read (so it is
not the updated kit), a banned instance has no allowed twin or is left after
the swaps, the slack moves when the wires are dropped, the FF report was
made on another database, or the repaired database holds a banned cell.
