========
Hand-off
========

Maelstrom-MSEC is handed over as two levels. The channel (``msec_channel``)
is a hardened block that the top places eight times, so it goes out with an
abstract and timing models beside its layout. The top (``msec_top``) is the
block that the switch integrates. Each level has a frozen database, signed
off on the kit as installed, and an ECO database that moves it onto the
kit's late update (eco/README.rst). ``make handoff`` collects the views of
all four databases from the build folder, without running any stage of the
flow::

    make handoff
    make handoff HANDOFF_SETS="msec_channel msec_top"
    make handoff RUN=15

The second form hands over the frozen pair only, for use while an ECO
database does not exist yet.

Views
=====

Each database gets its own folder under ``build/handoff``, named
``msec_channel``, ``msec_channel_eco``, ``msec_top`` or ``msec_top_eco``.
Nothing under ``build/handoff`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
     - Levels
     - Made from
   * - Abstract
     - ``msec_channel.lef``
     - 
     - channel
     - ``views_final/msec_channel.lef``
   * - ECO's own abstract
     - ``msec_channel.eco.lef``
     - 
     - channel ECO
     - ``views_final/msec_channel.eco.lef``
   * - Timing model
     - ``msec_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - channel
     - ``views_final``, written in one session a corner
   * - Layout
     - ``LEVEL.gds``
     - 
     - both
     - ``6_final.gds``
   * - Logic netlist
     - ``LEVEL.v``
     - 
     - both
     - ``6_final.odb``, OpenROAD ``write_verilog``
   * - Physical netlist
     - ``LEVEL_physical.v``
     - 
     - both
     - ``6_final.odb``, ``write_verilog -include_pwr_gnd``
   * - Parasitics
     - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS, TT, FF (one extraction)
     - both
     - ``6_final.spef``
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - func, shift
     - both
     - ``6_final.odb`` with ``6_final.spef``, OpenSTA ``write_sdc``
   * - Flow constraints
     - ``LEVEL.func.flow.sdc``, ``LEVEL.shift.flow.sdc``
     - func, shift
     - both
     - ``flow/constraints``
   * - Manifest
     - ``manifest.tsv``
     - 
     - both
     - written last

The corners and modes are those of plan.rst (section "Levels, clocks and
modes"):

.. list-table::
   :header-rows: 1

   * - Corner or mode
     - Use
   * - SS (0.63 V, 100 C)
     - setup, and hold
   * - TT
     - the SRAM views' only corner, and the clock slew limit of sign-off
   * - FF
     - hold
   * - ``func``
     - ``scan_en`` = 0 by case analysis, ``core_clk`` at 969.7 ps and
       ``reg_clk`` at 4.0 ns (top only)
   * - ``shift``
     - ``scan_en`` = 1, both clocks at 10 ns

The logic netlist holds every cell that takes part in the logic, the tie
cells and SRAM macros among them, and at the top the eight channel
instances. It leaves out the physical-only cells, which are the masters of
LEF class CORE SPACER (fill and decap), CORE WELLTAP and ENDCAP, and it has
no supply pins. It is the netlist for timing with the SPEF, for simulation
and for equivalence. On both channel databases and on the frozen and ECO
tops of runs 16 and 18 it equals the flow's own ``6_final.v`` with the
fill, decap and tap cells taken out (instance names and masters compared:
33,177 and 33,458 instances at the top). The
physical netlist holds every instance of the database, fill, decap and taps
included, with ``VDD`` and ``VSS`` on every cell, and it is the netlist for
LVS. On run 12's channel database the two hold 99,935 and 422,011 instances
(the 99,862 cells, 68 tie cells and 5 macros that
runs/14_channel_kit_update_eco.rst counts, plus 3,218 taps and the fill).

ASAP7 ships one OpenRCX rule set (``rcx_patterns.rules``) and no rules by
corner. The flow and the sign-off command therefore extract each database
once and time every corner on that extraction, with the corner's Liberty
and the SDC's 5% derate on nets. The hand-off gives that one extraction
under each corner's name, so that a tool that reads one SPEF a corner sees
what sign-off saw. The three files are hard links of one file and carry one
checksum in the manifest. The ECO databases are extracted with the updated
rules, which are described below.

Port budgets at both levels count from the mean clock arrival at the
registers, not from the clock pin. The flow's SDC gets there with
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``: on a database
with its clock tree built, it picks the register whose clock arrival lies
nearest the mean and names that register's clock pin as the reference pin of
each port delay. The flow's SDC is therefore a Tcl script that needs the
routed database and a timer, and another tool can't read it. The hand-off
carries the resolved constraints instead. For each mode, an OpenROAD session
(flow/handoff_sdc.tcl) reads the final database, the kit's SS Liberty and
the SPEF, then the mode's SDC with the clock tree taken as built, and writes
what it read with ``write_sdc``. ``LEVEL.MODE.sdc`` is plain SDC with the
clocks propagated, and each budget that the flow's SDC places with
``at_mean_arrival`` counts from a reference pin. In run 12's channel, for
example, the functional file gives ``cfg_addr[0]`` its 581.8 ps input budget
from ``u_scheduler.tag_seen_q[3]$_SDFFE_PN0P_/CLK``. Read back at SS on the
same database and SPEF, the functional files of run 12's channel and run
15's top gave the same worst slack as the flow's SDC: +10.31 ps setup and
+29.58 ps hold for the channel, +4.98 ps and +34.60 ps for the top
(estimates, since both rest on the SRAMs' typical views).

A top session reads the channel's SS view from the set's own channel, the
frozen ``views_final`` for ``msec_top`` and the ECO's for ``msec_top_eco``.
An ECO session reads the updated Liberty from ``build/kit_update`` and stops
unless every banned cell there is marked ``dont_use``. The SPEF is read
before the SDC, as sign-off does, because the register is chosen while the
SDC is read. Without the SPEF, run 12's channel chose another register.

The register is chosen at SS. Sign-off times each corner in a session of
its own and chooses again there, so at TT and FF it may count from another
register near the mean.

The flow's own SDC goes along unchanged as ``LEVEL.MODE.flow.sdc``. It
gives the reason for each exception in comments, which ``write_sdc``
drops, and it can be read again in OpenROAD or OpenSTA, with the sign-off
command's ``sdc.tcl``, on a database whose clock tree has changed.

The SRAM cells in both GDS files are empty. The kit has no layout for its
fakeram macros, so the flow keeps them as black boxes, and the real macro
layout must be merged in before the layout is complete.

Manifest
--------

``manifest.tsv`` has a header row and one row for each file of the folder:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``sha256``
     - the file's SHA-256
   * - ``file``
     - its name in the folder
   * - ``source``
     - the build file or repository file that it was copied or written from
       (the database, for a netlist or a resolved SDC)
   * - ``commit``
     - ``git rev-parse HEAD`` when ``make handoff`` ran
   * - ``tree``
     - ``dirty`` when a tracked file differed from that commit, else ``clean``
       (untracked files are not counted)
   * - ``run``
     - ``RUN``, by default the first cell of the last row of runs/runs.rst

The checksums can be checked in the folder with::

    tail -n +2 manifest.tsv | awk -F'\t' '{print $1 "  " $2}' | sha256sum -c

A set fails when any of its inputs is missing, and the message names every
missing file. It also fails when a constraints session stops on an error, or
when a resolved SDC has no input delay with a reference pin, which is what
``write_sdc`` gives for an SDC read before the clock tree.
``make handoff-sdc-case`` runs that check on such a file
(tests/cases/handoff_sdc) and passes only when the check rejects it. Its folder is removed whenever a step fails, so a folder with
a manifest is always complete. ``make handoff-missing-case`` points the top
ECO at a folder that does not exist and passes only when the set fails.
``make signoff`` runs ``handoff`` once all four databases are built, with
the log in ``build/checks/handoff.log``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``HANDOFF_OUT``
     - ``build/handoff`` (must lie under ``build/``)
   * - ``HANDOFF_SETS``
     - ``msec_channel msec_channel_eco msec_top msec_top_eco``
   * - ``HANDOFF_CHANNEL``, ``HANDOFF_CHANNEL_ECO``
     - ``build/msec_channel``, ``build/msec_channel/eco``
   * - ``HANDOFF_TOP``, ``HANDOFF_TOP_ECO``
     - ``build/msec_top``, ``build/msec_top/eco``
   * - ``RUN``
     - the first cell of the last row of runs/runs.rst

Integration rules
=================

The rules below apply at the pins of ``msec_top``. Each is stated in the
file and section named beside it, and the channel's own pins are reached
only through the top.

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
   * - ``core_rst_n`` is held low for at least 16 ``core_clk`` cycles, and
       ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
     - interface.rst, "Clocks and resets"
   * - The MAC group's transmit reset is asserted with ``core_rst_n`` and
       released at least 8 ``core_clk`` cycles after ``core_rst_n`` rises.
       Counting that rising cycle as cycle 0, a ``crd_return`` pulse in
       cycle 8 or later is counted, one in cycles 1 to 5 is ignored, and one
       in cycle 6 or 7 may be counted or not.
     - interface.rst, "Egress stream and credits (east edge)"
   * - Each port's MAC transmit FIFO holds at least 4 beats, and the MAC
       group returns one credit for each free slot, when the last byte of
       that slot's beat has left the MAC. At most 255 slots may be
       outstanding.
     - interface.rst, "Egress stream and credits (east edge)" and
       "Latency and FIFO depth"
   * - The traffic manager sends no beat of port p later than 8 cycles
       after it sees ``ing_pause[p]`` high.
     - interface.rst, "Ingress stream (west edge)"
   * - The traffic manager starts at most 2 frames of one port in any 16
       consecutive cycles.
     - interface.rst, "Ingress stream (west edge)"
   * - Once a port's frame has started on egress (its last beat or 8 of its
       beats are queued), its remaining beats arrive at no less than the
       port's line rate, one beat in 52 cycles on average and no gap longer
       than 100 cycles while ``ing_pause[p]`` is low.
     - interface.rst, "Ingress stream (west edge)"
   * - A register access is a four-phase handshake on ``reg_clk``. The host
       holds ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
       until ``csr_ack`` rises, then lowers ``csr_req``, and raises the next
       request only once ``csr_ack`` is low.
     - interface.rst, "Register port (south edge, reg_clk)"
   * - After ``reg_rst_n`` rises, the host may raise ``csr_req`` in the first
       cycle. The acknowledge waits until the core half is idle, which takes
       at most 6 ``reg_clk`` cycles plus the rest of an access already taken
       (up to 124 ``core_clk`` cycles for a key installation).
     - interface.rst, "Resets"

The 4-beat FIFO follows from the contended credit-to-beat bound of 150
cycles and the 52.8 cycles that a beat lasts on a 2.5 Gb/s line, since
1 + ceil(150 / 52.8) = 4 (interface.rst, "Latency and FIFO depth"). The
bench measured 126 cycles for that bound at a3d5c67 (README.md).

Estimates
=========

The SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have one
typical timing view, which every corner reads, with a 10% derate in place of
the cells' 5% (plan.rst, "Levels, clocks and modes"). Every figure that rests
on those views is an estimate. In the hand-off that covers the channel's
Liberty models at every corner wherever an arc or check passes an SRAM pin,
every slack figure of either level, and the power and IR-drop figures,
which take the SRAMs' power at the typical corner (plan.rst, "Power"). The
layouts, abstracts, netlists and SPEF files rest on the macros' LEF only
and are not estimates.

Frozen and ECO databases
========================

The kit's late update bans every x1 flop and x1 scan flop in all four Vt
flavours and the SLVT XOR2 and XNOR2 cells, and it raises wire capacitance
on M1 to M7 by 10%. The ECO database of a level is that level's frozen
database moved onto the updated kit (eco/README.rst). The channel's ECO is
run 14, made from run 12's frozen database
(runs/14_channel_kit_update_eco.rst):

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen (run 12)
     - ECO (run 14)
   * - Kit
     - as installed
     - banned cells marked dont_use, extraction rules with 10% more
       capacitance on M1 to M7
   * - Banned instances
     - 9,649 ``SDFHx1_ASAP7_75t_L``
     - none, each swapped for ``SDFHx2_ASAP7_75t_L``
   * - Changes beyond the swaps
     - 
     - 6.18% of instances (19 added, 56 resized, 6,302 moved)
   * - Routes
     - run 12's
     - whole block routed again, then the 60 nets of the second repair
   * - Abstract
     - ``msec_channel.lef``
     - the frozen ``msec_channel.lef``, with the ECO's own
       ``msec_channel.eco.lef`` inside it
   * - Setup, SS, func (estimate)
     - +10.3 ps
     - +6.3 ps
   * - Hold, FF, func and shift (estimate)
     - +6.9 ps
     - +8.7 ps
   * - Sign-off
     - SIGNOFF PASS, recorded
     - SIGNOFF PASS, recorded (``signoff/msec_channel_eco.toml``, 9e0dddd)

The repairs of the channel's ECO buffered 4 nets, moved 48 cells from RVT
to LVT, upsized 7, swapped pins on 6, cloned one, added 11 HB4 hold cells
and made two clock repeaters BUFx24 with a BUFx16f halfway along their
wires. Ports, logic, pins, pin order and outline are those of the frozen
channel, as the sign-off command's frozen check found in run 14. The ECO's
Liberty models are timed against the updated Liberty and extraction, so they
differ from the frozen ones, while the top keeps the frozen abstract.

The top's ECO is run 18, made from run 16's frozen database on the
channel's ECO views and GDS (runs/18_top_kit_update_eco.rst):

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen (run 16)
     - ECO (run 18)
   * - Kit
     - as installed
     - banned cells marked dont_use, extraction rules with 10% more
       capacitance on M1 to M7
   * - Channels
     - run 12's views and GDS
     - run 14's views and GDS
   * - Banned instances
     - 4,290 ``SDFHx1_ASAP7_75t_L``
     - none, each swapped for ``SDFHx2_ASAP7_75t_L``
   * - Changes beyond the swaps
     - 
     - 7.20% of instances (281 added, 177 resized, 2,098 moved)
   * - Routes
     - run 16's
     - run 16's, with the 15,366 nets of the swapped and moved cells
       routed again, then the nets of two repair rounds and the final stage
   * - Setup, SS, func (estimate)
     - +6.6 ps
     - +5.8 ps
   * - Hold, FF (estimate)
     - +4.8 ps
     - +6.3 ps at the final stage; flat timing +7.0 ps
   * - Sign-off
     - SIGNOFF PASS, recorded
     - SIGNOFF PASS, recorded (``signoff/msec_top_eco.toml``, runs/18)

Ports, logic, pins, pin order and outline are those of the frozen top. An
integrator who takes the ECO top takes the ECO channel with it: the top's
ECO is timed only against the channel's ECO views, and its GDS holds the
channel's ECO layout.
