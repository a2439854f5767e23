# Maelstrom-MSEC

Maelstrom-MSEC is the eight-channel MACsec transmit engine (IEEE 802.1AE,
GCM-AES-128 and GCM-AES-256, with and without XPN) of a 48-port switch, on
ASAP7 at 1.03125 GHz. Eight identical channels, one hardened partition
placed eight times around a top-level spine, each encrypt six 2.5 Gb/s
ports; the spine distributes frames, merges the encrypted streams, keeps the
MAC credits and expands keys.

Since 31e7522 a frame is judged on `VALID`, and counted in `IN_FLIGHT`,
in the cycle its first beat is taken at the west edge, not when the beat
reaches its channel, which could be any number of cycles later behind a
stalled head beat (doc/plan.rst). The top sends each frame's start to its
channel ahead of the beat, and the channel gained six input pins. Every
database and sign-off result of runs 12 to 24 below is of the RTL before
that change, and stands only as a record of the flow.

The design is signed off. A whole `make signoff` from an empty build
folder in a fresh clone (runs/28, c76f477, 432 minutes) passed all 20 of
its checks: SIGNOFF PASS for the frozen channel (+4.6 ps of setup at SS,
+13.2 ps of hold at FF), the frozen top (+5.4/+5.4 ps, port skew 21.0 ps
of 48.5), the channel ECO on the updated kit (+5.6/+8.8 ps) and the top
ECO (+6.1/+6.3 ps, port skew 18.9 ps), with the ECO measures, flat timing
on both netlist pairs, scan shift, scan isolation, floorplan, SLVT and
hand-off checks passing. Release 1.0 (`make release`, doc/release.rst) is
not made yet.

![routed channel](doc/pictures/msec_channel_routed.png)

The routed channel (214 x 143 um, run 28, c76f477), one colour a unit, SRAMs in
grey; the signal pins are on the bottom edge, which faces the spine.

![routed top](doc/pictures/msec_top_routed.png)

The routed top (890 x 335 um, run 28, c76f477): the eight channels in grey,
the spine between them. Both pictures are made by `make pictures` and
`make pictures-top` (flow/picture.py). The top's ECO (run 28, c76f477)
looks the same at this size: doc/pictures/msec_top_eco_routed.png, made by
`make pictures-top-eco`.

![spine](doc/pictures/msec_top_spine.png)

The central third of the spine (run 16, y stretched three times): the
ingress bus and skid buffer block at x = 302 to 342 um with its bus
registers marked, the egress pin registers along both channel edges, the
pair stages along the middle, and the register file and key expansion
beside the south pins at the centre gap. The top's congestion map at global
route is doc/pictures/msec_top_congestion.png (`make pictures-spine`, run
16): no gcell is over its capacity.

## Targets and results

Figures name the run (runs/) and the commit that made them. Timing figures
rest on the typical-only SRAM views, so they are estimates. Layout figures
of runs before 31e7522 are of the earlier RTL; runs/26 and runs/27 hold
the mended design's.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 969.7 ps, setup and hold slack >= 0 | met, each SIGNOFF PASS in one whole `make signoff`: channel setup +4.6 ps at SS, hold +13.2 ps at FF; top +5.4/+5.4 ps; flat timing 6 of 6 sessions (+6.4/+5.4 ps). After the kit update: channel ECO +5.6/+8.8 ps, top ECO +6.1/+6.3 ps, flat timing 6 of 6 (+5.6/+4.5 ps) | runs/28 (c76f477) |
| Setup margin for the kit update (plan) | 70 ps channel, 25 ps spine hops | not met: the frozen channel closed at +4.6 ps and the top at +5.4 ps; the ECOs took the update at +5.6 ps (channel, 6.46% changed) and +6.1 ps (top, 6.55% changed) | runs/28 (c76f477) |
| AES-256 block interval (a block is 16 bytes of user data, or a frame's E(K,J0)) | max(7, 128/D) = 7 cycles | 7, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| AES-128 block interval (the same blocks) | max(5, 128/D) = 5 cycles | 5, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| GHASH digit width D | 16, 32 or 64 | 32 | runs/01 |
| Credit return to first beat, AES-256 | at most 42 cycles | 13 | bench `latency`, a3d5c67 |
| Contended credit to beat | at most 150 cycles (specification's own) | 126 | bench `latency`, a3d5c67 |
| Key installation, `csr_req` to `csr_ack` | 11 `reg_clk` cycles plus 124 `core_clk` cycles (plan: 55 idle, plus 64 for eight merge turns) | 55 core cycles idle (AES-256); up to 90 with every channel sending and egress saturated, 360 installations over 4 seeds in a scratch copy of the bench; 86.6 beyond the crossing in bench `throughput`, 48 installations with egress busy in 100% of their cycles | runs/29 (c76f477); bench `throughput`, 08ef955 |
| Coverage, each level | 90% of lines and branches | channel 99.7% / 99.4%; top 99.76% / 99.52% after the top RTL change | runs/12; runs/15 (c9cc9bf) |
| Mutants | sign-off bars | channel 30 of 30, one more proved equivalent (control 19 of 20); top 29 of 30 (control 20 of 20). Survivors: channel 108 and top 17, shown equivalent (tb/README.rst) | CI on 042c3fd |
| Channel cells (estimate 28,000) | sign-off size check | 81,380 synthesized, passes; 99,841 routed | runs/26 (042c3fd) |
| Top cells (estimate 10,000) | sign-off size check at 30,000 | 20,656 synthesized; 33,372 routed | runs/28 (c76f477) |
| Channel utilization | 56% | 55.6% at the floorplan; outline frozen at 214.272 x 142.560 um | runs/26 (042c3fd) |
| Gaps between channels | at most 10 um | 8.64 um widest | runs/26 (042c3fd) |
| SLVT share, each level | at most 35% (plan: 20%) | 0% at the channel (99,841 cells) and the top (34,184) | runs/26 (042c3fd) |
| Layers | channel M1-M6; top M1-M7, power M8-M9 | channel routed on M2-M6; top on M2-M7, grid on M8-M9 | runs/09, runs/16 |
| Static IR drop | 0.75% channel, 2.25% top | channel 0.48% (VSS), 0.47% (VDD); top 0.98% (VDD), 0.96% (VSS) | runs/26 (042c3fd) |
| Slew, capacitance | 320 ps, Liberty limits | channel worst 276 ps at SS; top worst 287 ps at SS; no pin over | runs/26 (042c3fd) |
| Clock trees | signoff clocks (slew 60 ps at TT, port skew 48.5 ps) | top: port skew 21.0 ps, clock-pin slew 52.5 ps; top ECO: port skew 18.9 ps, clock-pin slew 53.1 ps; channel (runs/26, the same database): port skew 24.8 ps, clock-pin slew 27.4 ps | runs/28 (c76f477); runs/26 (042c3fd) |
| DRC and LVS | no class beyond a stock block's | all four databases pass both | runs/26 (042c3fd); runs/27 (78815b5) |
| Kit update ECO | no banned cell, under 10% changed, sign-off, flat timing | channel: 0 banned left (9,712 swapped), 6.46% changed beyond the swaps, outline, macros and pins unchanged; +5.6 ps setup, +8.8 ps hold; SIGNOFF PASS. Top: 4,325 swapped, 6.55% changed, outline, macros and pins unchanged; +6.1/+6.3 ps, IR 0.99%; SIGNOFF PASS; flat timing on the ECO netlists 6 of 6 | runs/28 (c76f477) |

## Closed and open

Closed: the specification (doc/interface.rst), the reference model and its
IEEE 802.1AE Annex C checks, both Murphi models, the RTL (frozen, with the
top's timing changes of 669eec2 and c9cc9bf and the ingress start of
31e7522 since), and the testbench, with 12 runs. On 042c3fd (the mended
RTL, CI) `signoff run --only lock,design,bench,mutants,coverage` passes at
both levels, and every control mutant at the top is caught. The frozen
channel and the frozen top of the mended design each gave SIGNOFF PASS in
one clean `make signoff` (runs/26, 042c3fd), with flat timing, scan shift,
scan isolation, floorplan, SLVT and hand-off checks passing, and both ECO
databases gave SIGNOFF PASS in runs/27 (78815b5). All four, with every
other sign-off check, passed in one whole `make signoff` from an empty
build folder (runs/28, c76f477), which signed the design off. CI on c7708a9 (the
bench with the key installation bound of 124 cycles and `throughput`'s
loaded installations) passed 8 of 8 targets in 24 minutes (clean clone,
empty HOME, at nice 19 beside run 28).

The ingress start needed a new run of the frozen design and of its
kit-update ECO at both levels, since no routed database of the earlier RTL
was kept. No ECO script or patch became unused by it: every script in eco/
runs in `make signoff` at this commit.

Open (signoff/pending has no rows):

* Release 1.0 is not made (`make release`, doc/release.rst).
* No stage of the frozen channel after the clock tree times shift hold
  from `scan_in`. The frozen channel kept +13.2 ps there in runs/26, from
  the tree stage's 20 ps repair; the ECO's repair now covers it.
* The frozen top's port skew depends on the route: 48.0 ps of 48.5 in
  runs/26, 21.0 ps in runs/28. The repeater move that mends a late port
  register runs in the ECO's repair stages only.
* While the stream stalls, `ing_ready` can still rise for a cycle until
  four beats wait in the block; the specification now says so.
* Top hold was +4.7 to +6.1 ps at FF after the final stage's route in
  runs 16 to 28 (+5.4 ps at sign-off in runs/28), near the flow's own floor of 6 ps, which allows for flat
  timing reading hold 4 to 6 ps worse inside a block. The route of
  runs/26 left -57.8 ps of setup on the ingress buses to the far channels,
  which the repair stage took to +6.2 ps.
* The detailed router does not always repeat from run to run, even on
  pinned threads (runs/19), so a clean run builds new databases that must
  sign off on their own.
* The plan's setup margins for the kit update (70 ps in the channel, 25 ps
  on spine hops) are not reached (+4.6 ps and +5.4 ps in runs/28, the ECOs
  +5.6 and +6.1 ps).
* The bound of 124 cycles for a key installation rests on the plan's
  derivation. The bench's `throughput` run now installs 48 keys with
  egress busy in 100% of the cycles (86.6 cycles at most) and a scratch
  measurement of 360 installations reached 90 (runs/29), but no run shows
  that no traffic pattern comes closer to the bound.
* The channel is about three times the requirements' estimate of 28,000
  cells (runs/01).
* Timing figures rest on the typical-only SRAM views, so they are
  estimates.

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
with an empty HOME it took 13 to 21 minutes on earlier commits (runs/19 to
runs/24 name them). On 042c3fd, with the mended RTL and the 12-run bench,
it took 29 minutes (1,736 s, all 8 targets passed, at nice 10 beside a
clean run's channel placement), over the aim of 20 minutes: the top's
mutants took 1,312 s and the channel's 1,731 s of it.

Other targets: `make final-channel` and `make final-top` (each level to GDS
and, for the channel, its views), `make signoff` (both levels and both
ECO databases from a clean checkout, the sign-off command on each of the
four configurations, recorded, the ECO measures, the project's own checks
in checks/: flat timing on the frozen and the ECO netlists, scan shift,
utilization, gaps and SLVT share, the scan isolation proof, and `make
handoff`, each check beside the builds that it does not read; about 6
hours from the measured stage times, outside CI; its first run from a clean
checkout stopped on DRT-1231, runs/19, whose cause runs/20 removes, the
second in the top's final stage, runs/20, and the third lost the channel
ECO's sign-off to memory, runs/21; checks/README.rst), `make release` (the release bars, `--release`, on the
four configurations after `make signoff`), `make stage-times` (wall time
and peak memory of every stage built), `make eco-channel` and
`make eco-top` (the kit-update ECO of each level), `make handoff` (the
hand-off views, doc/handoff.rst), `make eco-trial-channel` (the kit-update trial), `make -f tb/mutants/mutants.mk mutants` (the equivalent mutants' checks, about 35 minutes), `make pictures-spine` (the spine picture and the top's congestion map),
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
