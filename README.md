# Maelstrom-MSEC

Maelstrom-MSEC is the eight-channel MACsec transmit engine (IEEE 802.1AE,
GCM-AES-128 and GCM-AES-256, with and without XPN) of a 48-port switch, on
ASAP7 at 1.03125 GHz. Eight identical channels, one hardened partition
placed eight times around a top-level spine, each encrypt six 2.5 Gb/s
ports; the spine distributes frames, merges the encrypted streams, keeps the
MAC credits and expands keys.

**The design is not signed off.** The channel is: its third pass (runs/12)
gives SIGNOFF PASS in a recorded run of the sign-off command, and the
project's own checks pass on it. The top's fourth pass (runs/15) is routed
with setup and hold met in the sign-off command's own timing (+5.0 ps at
SS, +4.5 ps of hold at FF), and equiv, rtl, LVS, IR drop, crossings, gate
simulation and the bench pass there; what it still misses is listed in
signoff/pending and below. The channel's timing views agree with flat
timing within 1.7 ps on the paths where the old views were 112 to 221 ps
optimistic (runs/11).

![routed channel](doc/pictures/msec_channel_routed.png)

The routed channel (214 x 143 um, run 12, 60f8520), one colour a unit, SRAMs in
grey; the signal pins are on the bottom edge, which faces the spine.

![routed top](doc/pictures/msec_top_routed.png)

The routed top (890 x 335 um, run 15): the eight channels in grey, the
spine between them. Both pictures are made by `make pictures` and
`make pictures-top` (flow/picture.py).

![spine](doc/pictures/msec_top_spine.png)

The central third of the spine (run 15, y stretched three times): the
ingress bus and skid buffer block at x = 302 to 342 um with its bus
registers marked, the egress pin registers along both channel edges, the
pair stages along the middle, and the register file and key expansion
beside the south pins at the centre gap. The top's congestion map at global
route is doc/pictures/msec_top_congestion.png (`make pictures-spine`): 136
gcells of the spine are full on the horizontal layers, against 541 on run
13's second placement, and none is over.

## Targets and results

Figures name the run (runs/) and the commit that made them. Timing figures
rest on the typical-only SRAM views, so they are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 969.7 ps, setup and hold slack >= 0 | channel: setup +10.3 ps, hold +6.9 ps (FF), every mode and corner (sign-off); top: setup +5.0 ps (SS), hold +4.5 ps (FF), every mode and corner (recorded sign-off run); flat timing -7.4 ps setup (SS) and -2.5 ps hold (FF) | runs/12 (60f8520); runs/15 (r17, 1e8750b; sign-off at 2cc4906) |
| Setup margin for the kit update (plan) | 70 ps channel, 25 ps spine hops | not met: channel groups at 10.3 to 31.8 ps (register port and SRAM writes met); top 4 to 5 ps; the trial ECO shows the update costs about 25 ps and a 5.83% change | runs/05, runs/12, runs/15 |
| AES-256 block interval | max(7, 128/D) = 7 cycles | 7 | bench `throughput`, a3d5c67 |
| AES-128 block interval | max(5, 128/D) = 5 cycles | 5 | bench `throughput`, a3d5c67 |
| GHASH digit width D | 16, 32 or 64 | 32 | runs/01 |
| Credit return to first beat, AES-256 | at most 42 cycles | 13 | bench `latency`, a3d5c67 |
| Contended credit to beat | at most 150 cycles (specification's own) | 126 | bench `latency`, a3d5c67 |
| Coverage, each level | 90% of lines and branches | channel 99.7% / 99.4%; top 99.76% / 99.52% after the top RTL change | runs/12; runs/15 (c9cc9bf) |
| Mutants | sign-off bars | channel 100% (95% of control mutants); top 29 of 30, control 20 of 20; both survivors shown equivalent (tb/README.rst) | runs/12; runs/15 (c9cc9bf), 3fda5ac |
| Channel cells (estimate 28,000) | sign-off size check | 81,560 synthesized, passes; 99,930 routed | runs/12 |
| Top cells (estimate 10,000) | sign-off size check at 30,000 | 20,277 synthesized (one flop per RTL register since 97d521e); 32,516 routed | runs/15 |
| Channel utilization | 56% | 55.7% at the floorplan, 65.9% routed; outline frozen at 214.272 x 142.560 um | runs/12 |
| Gaps between channels | at most 10 um | 8.64 um widest | runs/10 |
| SLVT share, each level | at most 35% (plan: 20%) | 0% at the channel (run 12) and the top (run 10) | runs/12, runs/10 |
| Layers | channel M1-M6; top M1-M7, power M8-M9 | channel routed on M2-M6; top on M2-M7, grid on M8-M9 | runs/09, runs/10 |
| Static IR drop | 0.75% channel, 2.25% top | channel 0.66% (VSS), 0.47% (VDD); top 0.99% (VDD) and 0.96% (VSS) in the sign-off command's IR check, run 15 | runs/12, runs/15 |
| Clock trees | signoff clocks (slew 60 ps at TT, port skew 48.5 ps) | channel passes: port skew 19.1 ps, clock-pin slew 54.0 ps; top: skew 52 ps at SS, channel pins within 20.5 ps of their targets (run 15) | runs/12, runs/15 |
| DRC and LVS | no class beyond a stock block's | channel passes both; top passes both (recorded run 15) | runs/12, runs/15 |
| Kit update ECO | no banned cell, under 10% changed | channel: 0 banned left, 6.18% changed beyond the swaps, outline, macros and pins unchanged; setup +6.3 ps, hold +8.7 ps; its sign-off configuration passes 29 checks in an unrecorded run (not signed off); top ECO not run | runs/14 (665a070) |

## Closed and open

Closed: the specification (doc/interface.rst), the reference model and its
IEEE 802.1AE Annex C checks, both Murphi models, the RTL (frozen, with the
top's timing changes of 669eec2 and c9cc9bf since, reviewed in
doc/design_review.rst), and the testbench. `signoff run --only
lock,design,bench,mutants,coverage` passes at both levels, and both
surviving mutants are shown equivalent (tb/README.rst). The channel signs
off: SIGNOFF PASS in a recorded whole run (runs/12), and the project's own
checks pass on it (scan shift, scan isolation, floorplan and outline, SLVT
share). The views' optimism against flat timing is explained and fixed
(runs/11).

The top's fourth pass (runs/15) routes in 29 minutes with no overflow and
no violation, where run 10 took three hours: the egress merge now ORs each
channel pair and then the pairs west to east, the egress pin registers
stand under their channels and the ingress block off the spine's centre,
so global route takes a minute instead of half an hour and no longer
detours. In the recorded sign-off run on it (runs/15, build r17), setup
(+5.0 ps at SS), hold (+4.5 ps at FF), equiv, rtl (one flop per RTL
register since 97d521e), LVS, IR drop, crossings, gate simulation,
routing, constraints, coverage, mutants, DRC and the bench pass; its
verdict is SIGNOFF FAIL on clock slew, with slew and levels open.

The channel was recorded again after the top RTL change (the levels check
counts every RTL file among its inputs): SIGNOFF PASS, 28 checks, the
figures of run 12.

Open, each with its figure in signoff/pending. At the top: slew over the
320 ps limit at 23 pins in the recorded run (worst 435 ps); the repair
stage of 8d95186 brings that to one pin at 336.6 ps on the same routed
database (build r18, with the sign-off command's slack, electrical and
clocks checks only), but r18 has not had a whole run. The clock slew limit
of 60 ps at TT is missed by 7.7 ps at 24 clock pins of the egress pin
registers in both builds. Flat timing on the new netlists misses by 7.4 ps
of setup at SS on egress outputs and 2.5 ps of hold at FF on register reads
out of the channels, where the view-based timing passes (runs/15). Also
open: the kit-update ECO (the channel's runs through and passes all but a
recorded run, runs/14; the top's is not run), and the 70 ps and 25 ps setup margins that the
plan asks for the kit update (the top keeps 4 to 5 ps, the channel
10.3 ps). The channel is about three times the requirements' estimate of
28,000 cells (runs/01).

## Tools

Required: `signoff` (the machine's sign-off command; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with `cryptography` and `pytest`, and
`rumur` (Debian package) for `make model`. The flow reads the ASAP7 kit from
`$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It installs the Python packages and runs `make -j 8 --output-sync=target
--keep-going ci`: the lock, the reference model's tests and a check that
tests/cases is what the generator writes, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the channel's flow
through global placement with its constraint checks, `signoff run --early`
at both levels, and the floorplan and scan check (flow/check_floorplan.tcl),
which is also run on a die one step wider than the frozen outline and must
fail there. The targets run side by side, with the 15 cores split in ci.mk
(4 for the channel's flow and the early runs, 7 for the top's function
checks, 4 for the channel's). A failing target leaves the others running,
and CI then exits non-zero without its final line. The channel's global
placement keeps one core busy and is the longest chain. From a clean clone
it took 28 to 31 minutes on this machine (80b6fd7) while other jobs held
the load average at about 21, against the aim of 20 minutes.

Other targets: `make final-channel` and `make final-top` (each level to GDS
and, for the channel, its views), `make signoff` (both levels from a clean
checkout, the sign-off command at each level, then the project's own
checks in checks/: flat timing, scan shift, utilization, gaps and SLVT
share, and the scan isolation proof; hours, outside CI), `make eco-trial-channel` (the kit-update trial), `make -f tb/mutants/mutants.mk mutants` (the equivalent mutants' checks, about 35 minutes), `make pictures-spine` (the spine picture and the top's congestion map),
`make place` (both levels through placement), `make model`
(the Murphi models, outside CI), `make check-floorplan-selftest` (the floorplan check on a wrong outline, which must fail; in CI), `make xcheck` (four-state reset check in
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
