===============================
Run 10: top, second pass to GDS
===============================

The top rebuilt from its floorplan on run 09's channel views with
``make final-top`` (commit accd83c, 4 threads, 12 for detailed routing).
Against run 07 it holds the 149 ingress bus registers in six rows at the
spine's centre through global placement, lets each scan chain enter through
the top flop nearest its channel's scan input, builds the channel trunks
before the slew repair, holds tree pins to 45 ps at TT, gives reg_clk a root
buffer at the spine's edge, and pads early channel clock pins again at
global route. The grid and floorplan fixes that run 07's sign-off run
called for came later (commits 77935c8 and 6e97388) and are not in this
run. Figures rest on the channel's timing views and on typical-only SRAM
views, so they are estimates.

=====================================  ==========  ==========  ==========
Figure (SS unless noted)               placed      clock tree  global route
=====================================  ==========  ==========  ==========
Setup slack                            +1.3 ps     +7.3 ps     -87.7 ps, -28.3 after repair
Hold slack, FF                         +15.6 ps    +17.0 ps    -9.9 ps, +11.1 after repair
Worst channel clock pin error                      12.8 ps
Port skew, core_clk                                27.4 ps
=====================================  ==========  ==========  ==========

The bus registers did what they were for: the ingress fan-out group read
+17.1 ps placed and the paths into the channels +26.7 ps after the tree,
against -100 ps at sign-off in run 07. The scan inputs now enter a top flop
6 to 126 um from their channel's scan input, so they no longer lead the
list. The worst path after repair at global route was the core reset into
its synchronizer (-14.6 ps): its set_max_delay counted from the registers'
mean clock arrival, which leaves 250 ps for the 147 um from the pin. The
SDC now counts it from the pin (commit 0f326c7), which the sign-off run
below reads.

Route
=====

Global route had no overflow. Repair on its parasitics took setup from
-87.7 to -28.3 ps and hold from -9.9 to +11.1 ps. Detailed routing reached
95 markers in its fourth iteration and then spent over two hours on a few
tiles of M5 spacing and end-of-line markers near the channel pins
(95, 69, 69, 32, 32, 32, 32, 24, 24, 22, 22, 22, 0), each "guides tiles"
iteration 20 to 35 minutes on one thread. It ended clean in its 16th
iteration; the stage took 3 h 1 min on 12 threads.

=====================================  ==========
Routed, extracted (flow report)        SS
=====================================  ==========
Setup slack                            -45.5 ps
Setup TNS                              -1.22 ns
Hold slack (FF)                        -4.2 ps
Worst channel clock pin error          27.4 ps (u_channel_1, late)
Port skew, core_clk                    30.9 ps
Worst tree-pin slew (TT)               152 ps (a channel trunk repeater)
Cells (taps and macros aside)          30,667
=====================================  ==========

The worst paths after routing are spread over the spine: the skid buffer's
read select into the bus registers, now 420 um away (-45.5 ps); the
register port's read mux into ``cross_rdata`` (-35.8 ps); ingress inputs
into their edge registers (-29.0 ps); round-key data into the east
channels (-20.9 ps); the key expander's own loop (-17.1 ps); egress outputs
(-10.3 ps). None is a structural miss of run 07's size, and they are the
kind that an ECO stage on the routed database is for.

Sign-off
========

``make signoff-top`` (``signoff run signoff/msec_top.toml --record -j 10``)
took 53 minutes, 44 of them in DRC on 606 of 3,026 windows. It read the SDC
as committed at 0f326c7 (resets bounded from the pin, scan inputs with a
200 ps budget). The verdict is ``SIGNOFF FAIL``; the whole run is the top's
first row in runs/signoff.csv. Gatesim, size, structure, crossings, bench,
coverage, mutants, placement, macros, grid, routing, antenna, power
(455.6 mW with the eight channels), LVS, corners, parasitics, clocks, sdc,
constrained, exceptions and goals passed; their pending rows are gone.
What stays open::

    OPEN  equiv        fail macros: 8 of 2712 macro inputs differ from the synthesised netlist:
                       u_channel_7/scan_in[0], ...
    OPEN  rtl          fail registers: 165 of 4075 registers' next states differ from the RTL
                       fail macros: 24 of 2712 macro inputs differ from the RTL
    OPEN  slack        fail setup/func/SS: -0.045508 ns, u_ingress_dist.read_select_q[3] to
                       u_ingress_dist.in_data[62]; 101 of 10870 endpoints miss
                       fail hold/func/FF: -0.003274 ns, u_csr_regs.key[191] to u_key_expand.rk_data[63]
    OPEN  electrical   fail slew/func/SS: 77 pins over; worst wire20387/A 0.4387 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 3.0759 % (at most 2.25), 21.5 mV at u_channel_6
                       fail drop/VSS: 24.645 % (at most 2.25), 173 mV at input18733 (887.085, 183.6)
    OPEN  drc          M6.W.2 444, M7.W.2 696, V7.M7.EN.1 205 (the grid's via stacks)
    OPEN  levels       msec_channel: build/signoff/msec_channel/report.json says FAIL

The entry flops were a mistake. A functional register's output on each
channel's scan input is invisible in functional mode, as the scan
isolation proof shows, but the channels' inputs are compare points for
equiv and rtl, so the netlist differs from both the synthesized netlist and
the RTL there. The rtl check also reports 165 registers whose next states
differ. We read these as the same cause, since the registers behind the
channels' outputs are what differs, but that was not shown. Commit c36d768
connects the scan inputs as the RTL does again, and bounds them from the pin
in functional mode as the resets are bounded, which leaves about 300 ps
over the channels' 184 ps setup. The IR and DRC misses are the two grid
faults already fixed after run 07. VDD at the channels is new. Run 07's
sign-off counted no power for the channels, and with each channel's 55.5
mW from run 09 the M9-to-M6 stacks into the channels drop 3.08%. The
four-cut stacks that mend the DRC will raise it, so the strap geometry over
the channels is next.

The project's own checks on run 10's netlists and layout: the scan shift
simulation passes (nine chains, 10,442 cycles), the scan isolation proof
passes (19,351 outputs), the SLVT share is 0%, and the floorplan check
passes once its tracer follows chains through the channels (commit
42889ee). Flat timing read the SDC while it was being edited, so its first
pass is void; see the end of this record.

A trial of the next pass
========================

A first attempt at the next pass in build/msec_top_r11 (outer rows,
four-cut stacks, 20% slew margin, still with the entry flops) stopped in
the repair at global route on GRT-0229, an edge usage that had wrapped
below zero in the incremental router (OpenROAD issue 10254 reports the same
during repair_timing). The scripts as committed at c36d768, which redo the
route from scratch after repair and connect the scan inputs straight again,
then went through placement, the tree and global route there. Setup read
-8.2 ps after the tree and -43.7 ps after repair at global route, against
-28.3 ps in run 10, with no overflow and hold at 0.0 ps. The worst groups
are the register port and the paths into the channels (-43.7 ps) and the
spine inputs (-33.8 ps). This trial is not a run of record, and its
detailed route was not made.

Flat timing
===========

``make flat-timing`` (checks/flat_timing.tcl, one sta session for each mode
and corner, two at a time) on run 10's netlists and SPEF, with each of the
eight channels' netlist and SPEF read by instance path. Its first pass read
the functional SDC while it was being edited, and was rerun whole::

    FAIL func  SS setup   -134.4 ps TNS  -11394.6 ps (345 failing)  hold     17.9 ps
    PASS func  TT setup     86.4 ps TNS       0.0 ps (0 failing)  hold     13.9 ps
    FAIL func  FF setup    154.2 ps TNS       0.0 ps (0 failing)  hold     -3.3 ps (2 failing)
    PASS shift SS setup    641.0 ps TNS       0.0 ps (0 failing)  hold     19.2 ps
    PASS shift TT setup    747.8 ps TNS       0.0 ps (0 failing)  hold     20.0 ps
    FAIL shift FF setup    803.4 ps TNS       0.0 ps (0 failing)  hold     -3.3 ps (2 failing)

The hold misses are the sign-off run's two key-expander inputs. The setup
miss at SS is new, and large: the register port's write data and the round
keys into the east channels' pin registers read -134.4 ps flat, where the
sign-off run, with each channel as its Liberty view, read these paths at
about -21 ps::

    823.4  clock network delay (launch, u_csr_regs.cfg_wdata[21])
   1753.4  data arrival at u_channel_3/cfg_wdata_q[21]/D
    687.3  clock network delay (capture, inside channel 3)
   -134.4  slack

The launching register is 83 ps after the top's mean clock arrival and the
capturing one 53 ps before it, and flat timing derates the channel's own
tree, which the view's arcs carry without a derate. How much of the 113 ps each
part explains was not worked out; until it is, the views are optimistic for
paths into the channels' early pin registers.
