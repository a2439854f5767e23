# Maelstrom-MSEC

Maelstrom-MSEC is the eight-channel MACsec transmit engine (IEEE 802.1AE,
GCM-AES-128 and GCM-AES-256, with and without XPN) of a 48-port switch, on
ASAP7 at 1.03125 GHz. Eight identical channels, one hardened partition
placed eight times around a top-level spine, each encrypt six 2.5 Gb/s
ports; the spine distributes frames, merges the encrypted streams, keeps the
MAC credits and expands keys.

**The design is not signed off.** Both levels have been routed to GDS and
signed off, and both runs failed. The channel's second pass (runs/09)
misses only port skew at one register and slew at ten scan-enable pins; an
ECO stage mends both on a scratch checkout but is not yet in the channel's
hand-off. The top's second pass (runs/10) misses setup by 45.5 ps and hold
by 3.3 ps, and fails equiv, rtl, IR drop and DRC on faults whose fixes are
committed but not yet run. The RTL is frozen (runs/08). signoff/pending
lists every open item with its figure.

![routed channel](doc/pictures/msec_channel_routed.png)

The routed channel (214 x 143 um, run 09), one colour a unit, SRAMs in
grey; the signal pins are on the bottom edge, which faces the spine.

![routed top](doc/pictures/msec_top_routed.png)

The routed top (890 x 335 um, run 10): the eight channels in grey, the
spine between them. Both pictures are made by `make pictures` and
`make pictures-top` (flow/picture.py).

## Targets and results

Figures name the run (runs/) and the commit that made them. Timing figures
rest on the typical-only SRAM views, so they are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 969.7 ps, setup and hold slack >= 0 | channel: setup +10.9 ps, hold +2.3 ps (FF), every mode and corner; top: setup -45.5 ps (101 endpoints), hold -3.3 ps (FF) | runs/09 (01c3e38); runs/10 (accd83c) |
| Setup margin for the kit update (plan) | 70 ps channel, 25 ps spine hops | not met: channel +10.9 ps routed; the trial ECO shows the update costs about 25 ps and a 5.83% change | runs/05, runs/09 |
| AES-256 block interval | max(7, 128/D) = 7 cycles | 7 | bench `throughput`, a3d5c67 |
| AES-128 block interval | max(5, 128/D) = 5 cycles | 5 | bench `throughput`, a3d5c67 |
| GHASH digit width D | 16, 32 or 64 | 32 | runs/01 |
| Credit return to first beat, AES-256 | at most 42 cycles | 13 | bench `latency`, a3d5c67 |
| Contended credit to beat | at most 150 cycles (specification's own) | 126 | bench `latency`, a3d5c67 |
| Coverage, each level | 90% of lines and branches | channel 99.7% / 99.4%, top 99.8% / 99.5% | runs/09, runs/10 |
| Mutants | sign-off bars | channel 100% (95% of control mutants), top passes with three control survivors | runs/09, runs/10 |
| Channel cells (estimate 28,000) | sign-off size check | 81,560 synthesized, passes; 99,130 routed | runs/09 |
| Top cells (estimate 10,000) | sign-off size check at 30,000 | 18,435 synthesized, passes; 30,667 routed | runs/10 |
| Channel utilization | 56% | 55.7% at the floorplan, 65.5% routed | runs/09 |
| Gaps between channels | at most 10 um | 8.64 um widest | runs/10 |
| SLVT share, each level | at most 35% (plan: 20%) | 0% at the channel and the top (routed) | runs/09, runs/10 |
| Layers | channel M1-M6; top M1-M7, power M8-M9 | channel routed on M2-M6; top on M2-M7, grid on M8-M9 | runs/09, runs/10 |
| Static IR drop | 0.75% channel, 2.25% top | channel 0.65%; top VSS 24.6% on the spine's outer ground rails (fixed in the floorplan, not yet run), VDD 3.08% into the channels (open) | runs/09, runs/10 |
| Clock trees | signoff clocks (slew 60 ps at TT, port skew 48.5 ps) | channel: port skew 61.1 ps at one register (18.0 ps after the ECO stage, not in the hand-off); top passes | runs/09, runs/10 |
| DRC and LVS | no class beyond a stock block's | channel passes both (66 of 330 windows); top: LVS passes, DRC 1,345 markers on the grid's via stacks (changed since, not yet run) | runs/09, runs/10 |
| Kit update ECO | no banned cell, under 10% changed | trial on a routed channel: 0 banned left, 5.83% changed beyond the swaps; the ECO itself not run | runs/05, fb7db17 |

## Closed and open

Closed: the specification (doc/interface.rst), the reference model and its
IEEE 802.1AE Annex C checks, both Murphi models, the full RTL (frozen), and
the testbench. `signoff run --only lock,design,bench,mutants,coverage` passes
at both levels. At the channel, the whole sign-off run passes everything
but clocks and electrical (runs/09). At the top it passes gatesim, size,
structure, crossings, placement, macros, grid, routing, power, LVS, clocks,
the SDC checks and the goals (runs/10). The project's own checks pass on
both routed levels: scan shift, scan isolation, utilization, channel gaps
and SLVT share.

Open at the channel: port skew at one ingress pin register (61 ps against
48.5) and slew at ten scan-enable pins (326 ps against 320). `make
eco-channel` mends both on run 09's database (18.0 ps, 286 ps, checked with
the sign-off command on a scratch checkout), but the GDS, views and
sign-off do not read its database yet.

Open at the top: setup (-45.5 ps, the skid buffer into the central bus
registers and the register port's read mux) and hold (-3.3 ps), slew at 77
pins, equiv and rtl (run 10's scan chains entered the channels through a
top flop; reverted), IR drop (the spine's outer rails, fixed; the channels'
VDD stacks, open), DRC on the grid's via stacks (changed, not yet run),
flat timing across the hierarchy (-134.4 ps at SS into the east channels'
pin registers, 113 ps worse than the view-based sign-off; runs/10), the
top's ECO stage, the kit-update ECO, and the
setup margins that the plan asks for the kit update. Detailed routing of
the top spends 20 to 35 minutes an iteration on a few tiles near the
channel pins. The channel is about three times the requirements' estimate
of 28,000 cells (runs/01).

## Tools

Required: `signoff` (the machine's sign-off command; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with `cryptography` and `pytest`, and
`rumur` (Debian package) for `make model`. The flow reads the ASAP7 kit from
`$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It installs the Python packages and runs `make ci`: the lock, the reference
model's tests and a check that tests/cases is what the generator writes,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
channel's flow through global placement with its constraint checks,
`signoff run --early` at both levels, and the floorplan and scan check
(flow/check_floorplan.tcl).

Other targets: `make final-channel` and `make final-top` (each level to GDS
and, for the channel, its views), `make signoff` (both levels from a clean
checkout, the sign-off command at each level, then the project's own
checks in checks/: flat timing, scan shift, utilization, gaps and SLVT
share, and the scan isolation proof; hours, outside CI), `make eco-channel` (the channel's ECO stage on its routed database), `make eco-trial-channel` (the kit-update trial),
`make place` (both levels through placement), `make model`
(the Murphi models, outside CI), `make xcheck` (four-state reset check in
Icarus), `make unit` (unit benches of the cipher units), `make kit-update`
(the late kit update, built under build/).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the testbench `msec_tb`, unit and smoke benches, the four-state check, SRAM models |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | bench vectors, generated by model/gen_cases.py |
| flow/ | constraints by level and mode, and the Yosys and OpenROAD scripts, one per stage |
| eco/ | the late kit update, its trial and the ECO measures |
| checks/ | the project's own sign-off scripts: flat timing, scan shift simulation, scan isolation proof, SLVT share |
| signoff/ | sign-off configurations, locked limits and pending items |
| designs/ | design descriptions for the sign-off command |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | run table and records |

The build folder is build/; a stage reruns when the content of its inputs
changes.
