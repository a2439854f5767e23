=====================================================
Run 18: top, kit-update ECO on the signed-off top
=====================================================

The top's ECO onto the updated kit, on run 16's signed-off routed top
(``build/msec_top/6_final.odb``) and the channel's ECO of run 14::

    make eco-top THREADS=4

with the scripts of 32360ff and the route stages on 10 threads
(``ECO_TOP_ROUTE_THREADS``, ebcc70b; run 17's trial took 4). The channel's
ECO stages were current (their keys unchanged), so only the top's stages
ran. Figures rest on typical-only SRAM views, so they are estimates.

Swaps and their routes
======================

Run 16's top held 4,290 banned instances, all ``SDFHx1_ASAP7_75t_L``, and
each became ``SDFHx2_ASAP7_75t_L``. The top has no SLVT cell. Legalisation
let the swapped flops and the 1,722 cells that they overlapped move, and
moved 2,097 of them, 423 of them swapped flops. 12,916 nets had changed or
moved pins and 2,452 more had M1 or M2 wire over a new cell; the 15,366
nets were routed with every other wire kept: no overflow and no violation
after the fifth pass.

On the new routes, extracted with the updated rules and timed on the
channel's ECO views, setup at SS read -53.3 ps and hold at FF -10.0 ps
(run 17's trial: -52.4 and -22.1 ps).

Repair
======

The first round added 160 cells, resized 149, moved 4 and routed 363 nets
again. It found 9 register clock pins over 55 ps at TT, upsized one leaf
driver and added one repeater. The second round, on the extracted routes of
the first, added 33 cells, resized 25, moved one and routed 80 nets again,
with no clock pin over 55 ps. The final stage swapped 9 cells to LVT for
setup and added 88 hold buffers, all ``HB1xp67``, at the data inputs of
the ingress edge registers (``u_ingress_dist.edge_beat``), whose inputs
come straight from the west pins. Every detailed route ended with no violation.

=================  ========  ==========  ==========  ==========  ========
Group, SS, ps      Run 16    Routed      First       Second      Final
                   (frozen)  swaps       repair      repair
=================  ========  ==========  ==========  ==========  ========
spine_inputs       31.4      36.9        36.7        36.7        36.9
spine_outputs      6.0       -34.5       3.3         -7.5        9.5
register_port      35.5      -5.0        11.1        11.2        11.2
into_channels      6.6       -53.3       -9.8        9.9         9.8
out_of_channels    127.6     86.5        115.6       132.7       132.8
core_clk           8.2       -47.5       -6.7        1.1         5.8
Hold, FF           5.7       -10.0       -2.5        -2.5        6.3
=================  ========  ==========  ==========  ==========  ========

Run 16's column is its final stage's report on the installed kit and the
frozen channel views. The other columns are the ECO's stage reports,
extracted with the updated rules and timed on the channel's ECO views. The
update cost the paths into the channels 60 ps and the spine outputs 40 ps
before repair; after it, every group keeps at least 5.8 ps, and the spine
hops, the paths into the channels and core_clk keep less than the plan's
25 ps, as in run 16. The second round took 11 ps from the spine outputs
while it mended the paths into the channels, and the final stage's Vt
swaps gave them back. The channels' worst clock pin error is 27.1 ps at FF
(channels 0 and 4).

Measures
========

``make eco-measures-top``::

    banned instances     0 (frozen: 4290)                                               PASS
    changed instances    7.20% (2556 of 35478: added 281, removed 0, resized 177, moved 2098; swaps 4290) PASS
    outline              die (0.000 0.000) (889.920 334.800) unchanged                  PASS
    macros               8 of 8 unchanged                                               PASS
    pins                 490 of 490 unchanged                                           PASS

The base is every instance but the fillers. Fillers are removed before the
swaps and placed again in the final stage, so they never count. Taps count
and never move. Legalisation of the swaps makes 2,097 of the 2,098 moves.

Run times
=========

==========================  ========  ========
Stage                       Time      Peak
==========================  ========  ========
Swap and legalise           0:15      1.3 GB
Route, 15,366 nets          34:36     12.3 GB
Repair, first round         17:27     9.3 GB
Repair, second round        26:33     12.5 GB
Final stage                 25:27     9.7 GB
GDS                         0:36      1.7 GB
==========================  ========  ========

The stages shared the machine with a sign-off run of the channel and then
of the top (``--release``, 4 cores each) and one flat timing session.

Flat timing on the ECO netlists
===============================

``make flat-timing-eco FLAT_JOBS=2 FLAT_THREADS=2`` read both ECO netlists
and their SPEF files (the channel's of run 14, the top's of this run) with
the updated Liberty, one session a mode and corner::

    PASS func  SS setup      5.8 ps TNS       0.0 ps (0 failing)  hold     35.9 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    PASS func  TT setup    119.4 ps TNS       0.0 ps (0 failing)  hold     20.7 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    PASS func  FF setup    184.9 ps TNS       0.0 ps (0 failing)  hold      7.0 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    PASS shift SS setup    728.4 ps TNS       0.0 ps (0 failing)  hold     35.9 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    PASS shift TT setup    804.2 ps TNS       0.0 ps (0 failing)  hold     20.7 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    PASS shift FF setup    845.1 ps TNS       0.0 ps (0 failing)  hold      7.0 ps TNS       0.0 ps (0 failing)  top and channel SPEF
    flat timing: 0 of 6 mode and corner sessions failed

Setup at SS equals the final stage's +5.8 ps. The worst hold at FF, 7.0
ps, is a scan input (``g_pair[1].rk_data_q[39]`` into the SI pin of
``u_credit_counters.g_port[5].count_q[3]``), and the next are paths inside
the ingress skid buffer (``u_ingress_dist.g_entry[1].entry_q[22]`` into
``in_data[6]``, 7.5 ps). The six sessions took about 20 minutes, two at a
time.

Sign-off
========

``make signoff-top-eco SIGNOFF_TOP_ECO_JOBS=8`` (``signoff run
signoff/msec_top_eco.toml --record -j 8``), recorded in runs/signoff.csv
under ``msec_top-eco``, took 47 minutes, 45 of them in DRC::

    SIGNOFF PASS msec_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    slack setup/func/SS     0.005848 ns, u_egress_merge.valid_q[1] to u_egress_merge.egr_bytes[2]
    slack hold/func/FF      0.006983 ns, g_pair[1].rk_data_q[39] to the SI pin of u_credit_counters.g_port[5].count_q[3]
    electrical slew/func/SS 0 pins over; worst place20008/A 0.2869 ns (at most 0.32)
    clocks slew/func/TT     50.515 ps (at most 60); 0 of 4721 pins over
    clocks port_skew/func/SS/core_clk 0.039085 ns (at most 0.048485)
    ir drop/VDD 0.991 %, drop/VSS 0.968 % (at most 2.25)
    frozen ports, logic, pins, pin_order, outline: 0 changes
    lvs shorts 0, opens 0 of 35012 nets

A first attempt beside the frozen top's ``--release`` run and flat timing
(two sessions) was killed by the kernel when the machine's 48 GB ran out
(its own process at 10.5 GB); checks/signoff.mk now runs one sign-off run a
level at a time and flat timing after the top's sign-off.

================================  ==============  ==============
Figure (sign-off)                 Run 16          Run 18 (ECO)
================================  ==============  ==============
Setup, SS                         +6.6 ps         +5.8 ps
Hold, FF                          +4.8 ps         +7.0 ps
Slew, worst pin at SS             310 ps (0)      287 ps (0)
Clock slew, worst pin at TT       55.7 ps (0)     50.5 ps (0)
Port skew, SS                     28.3 ps         39.1 ps
IR drop, VDD / VSS                0.99 / 0.96%    0.99 / 0.97%
Wire length                       802,353 um      804,341 um
================================  ==============  ==============

The two centre-gap register-port pins that missed the slew limit in the
trial on run 15 (runs/17) pass here, as no pin is over the limit: run 16
routes those nets at double spacing (cb1a810).

Run time of make signoff
========================

``make signoff`` from a clean checkout has not been run. Its longest chain
is the channel, the top, the top's ECO and the top ECO's sign-off; the
channel's ECO (about 85 minutes) and every other check run beside that
chain (checks/README.rst). The measured wall times of the chain's stages,
from ``make stage-times`` and the runs named:

==============================  ========  ====================================
Stage                           Minutes   Measured in
==============================  ========  ====================================
Channel synthesis               1.8       a rebuild through placement
Channel floorplan and grid      0.8       the same
Channel placement and report    9.9       the same
Channel clock tree              18.8      run 12
Channel route                   41.3      run 12 (8 threads)
Channel final stage             15.4      run 12
Channel GDS and three views     4.8       run 12, each corner a session
Top floorplan and grid          1.2       run 16
Top placement and report        9.6       run 16
Top clock tree                  12.7      run 16
Top route                       54.0      run 16 (29.4 in run 15 alone)
Top repair stage                28.4      run 16
Top final stage and GDS         31.3      run 16
Top ECO, six stages             105       this run (10 threads for routes)
Top ECO sign-off                47        this run (-j 8)
==============================  ========  ====================================

The chain adds up to about 382 minutes, 6.4 hours, or 6.0 with the top's
route at run 15's time. The rebuild of the channel through placement gave
a synthesis netlist and a placement database byte-identical to run 12's,
so those stages repeat exactly with their pinned thread counts; the later
stages were not built again. Two probes of the thread count: the channel
ECO's second route stage (60 nets routed again, every other wire kept) on
12 threads in place of 6 wrote a database byte-identical to run 14's, but
the channel's own route stage on 14 threads in place of 8 gave the same
global route and then 20,678 markers after the first detailed-routing pass
where run 12 had 20,696, so it would not have repeated run 12. The thread
counts therefore stay as the stage keys pin them, and a faster make
signoff cannot come from more threads on the routes that are already
built. The stages
that route the top and its ECO take 218 of the chain's minutes (3.6 hours),
and each runs the detailed router over the whole die. In the ECO's second
repair round, which routed 80 nets again, the router's first two passes
took 3.8 minutes each over every tile on 10 threads, and its fourth pass
took 11.3 minutes on about one thread for 44 markers in a few large tiles,
of 22.4 minutes in all. To fit about five hours, those routes must become
fewer or cheaper, and that tail is the first place to look. This is listed
in signoff/pending.

Scan checks on the ECO netlists
===============================

The scan shift simulation and the scan isolation proof, which ``make
signoff`` runs on the frozen netlists, were run once by hand on both ECO
netlists (``build/msec_channel/eco/6_final.v``, ``build/msec_top/eco/6_final.v``;
``SCAN_SHIFT_*`` and ``SCAN_ISOLATION_*`` variables, own build folders)::

    SCAN ISOLATION PASS msec_channel: 40023 outputs independent of 4 scan inputs with scan_en at 0, 120 s
    SCAN ISOLATION PASS msec_top: 21871 outputs independent of 9 scan inputs with scan_en at 0, 83 s
    SCAN SHIFT PASS msec_channel: 4 chains, 2679 cycles, 2 runs, 76 s
    SCAN SHIFT PASS msec_top: 9 chains, 10520 cycles, 2 runs, 58 s

``make signoff`` now runs them on the ECO netlists too (``scan-shift-eco``,
``scan-isolation-eco``).

Release bars
============

Each configuration was run once more with ``--release`` (not recorded; the
sign-off command refuses ``--release`` with ``--record``), the commands
that ``make release`` now runs::

    SIGNOFF PASS msec_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS msec_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The first runs of the two ECO configurations stopped when the disk filled
(``OSError: [Errno 28]``); old scratch folders under ``build/`` were
removed and both were run again.

Picture
=======

``make pictures-top-eco`` draws the routed ECO top
(doc/pictures/msec_top_eco_routed.png, units coloured, channels in grey).
At that size it cannot be told from run 16's picture by eye; the 2,098
moves and 281 added cells of the measures are all inside the spine.
