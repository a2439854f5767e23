# Maelstrom-MSEC

Maelstrom-MSEC is the eight-channel MACsec transmit engine (IEEE 802.1AE,
GCM-AES-128 and GCM-AES-256, with and without XPN) of a 48-port switch, on
ASAP7 at 1.03125 GHz. Eight identical channels, one hardened partition
placed eight times around a top-level spine, each encrypt six 2.5 Gb/s
ports; the spine distributes frames, merges the encrypted streams, keeps the
MAC credits and expands keys.

The design as it now stands is not signed off. Since 31e7522 a frame is
judged on `VALID`, and counted in `IN_FLIGHT`, in the cycle its first beat
is taken at the west edge, not when the beat reaches its channel, which
could be any number of cycles later behind a stalled head beat (doc/plan.rst).
The top sends each frame's start to its channel ahead of the
beat, and the channel gained six input pins. Every database and sign-off
result of runs 12 to 24 below is of the RTL before that change, and stands
only as a record of the flow: those runs signed off both levels, frozen and
after the kit-update ECO, each in a recorded run of the sign-off command,
but no `make signoff` from a clean checkout passed whole (runs/19 to
runs/24), and release 1.0 is not made.

The first clean run of the mended design (runs/25, started on 31e7522,
fast-forwarded to 66bd61c before any sign-off began) built the channel and
gave SIGNOFF FAIL on one check only: setup at SS missed by 6.9 ps on one
endpoint of 20,213, a round-key stall into a MixColumns input whose cells
were already LVT, where the frozen channel's final stage had only Vt swaps
to offer. Every other channel check passed, the bench with the new
`stalled_stream` run among them. The top's clock tree stage then stopped
on ODB-1200: the tree levelling had put a stage in front of the register
tree's root, and the next step's delay stages named a pin that was no
longer on the root net. The channel's final stage now adds the top's setup
repair on the routed database (`repair_routed` with `repair_timing`) where
the swaps leave a path under 0 ps, and the top's tree stage takes such pins
up to the root net (runs/25). A new clean run is needed for sign-off.

![routed channel](doc/pictures/msec_channel_routed.png)

The routed channel (214 x 143 um, run 12, 60f8520), one colour a unit, SRAMs in
grey; the signal pins are on the bottom edge, which faces the spine.

![routed top](doc/pictures/msec_top_routed.png)

The routed top (890 x 335 um, run 16, cb1a810): the eight channels in grey,
the spine between them. Both pictures are made by `make pictures` and
`make pictures-top` (flow/picture.py). The top's ECO (run 18, ebcc70b)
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
of runs before 31e7522 are of the earlier RTL; runs/25 holds the first of
the mended design (channel: setup -6.9 ps at SS, hold +13.3 ps, SIGNOFF
FAIL on slack alone; 99,841 cells routed, SLVT 0%, utilization 55.6%).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 969.7 ps, setup and hold slack >= 0 | not met on the mended design: channel setup -6.9 ps at SS on 1 endpoint, hold +13.3 ps (runs/25, 66bd61c; top not yet signed off). Before 31e7522: channel: setup +10.3 ps, hold +6.9 ps (FF); top: setup +6.6 ps (SS), hold +4.8 ps (FF), every mode and corner (recorded sign-off runs); flat timing: setup +7.3 ps, hold +4.8 ps, 6 of 6 sessions pass. From a clean checkout: channel +10.3/+7.2 ps, top +5.5/+4.7 ps, each SIGNOFF PASS (the run as a whole failed, see below) | runs/12 (60f8520); runs/16 (cb1a810); runs/21 (1508094) |
| Setup margin for the kit update (plan) | 70 ps channel, 25 ps spine hops | not met: channel groups at 10.3 to 31.8 ps (register port and SRAM writes met); top 6.6 ps; the ECOs took the update at +6.3 ps (channel, 6.18% changed) and +5.8 ps (top, 7.20% changed) | runs/12, runs/16, runs/14, runs/18 |
| AES-256 block interval (a block is 16 bytes of user data, or a frame's E(K,J0)) | max(7, 128/D) = 7 cycles | 7, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| AES-128 block interval (the same blocks) | max(5, 128/D) = 5 cycles | 5, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| GHASH digit width D | 16, 32 or 64 | 32 | runs/01 |
| Credit return to first beat, AES-256 | at most 42 cycles | 13 | bench `latency`, a3d5c67 |
| Contended credit to beat | at most 150 cycles (specification's own) | 126 | bench `latency`, a3d5c67 |
| Coverage, each level | 90% of lines and branches | channel 99.7% / 99.4%; top 99.76% / 99.52% after the top RTL change | runs/12; runs/15 (c9cc9bf) |
| Mutants | sign-off bars | channel 30 of 30, one more proved equivalent (control 19 of 20); top 29 of 30 (control 20 of 20). Survivors: channel 108 and top 17, shown equivalent (tb/README.rst) | CI on 042c3fd |
| Channel cells (estimate 28,000) | sign-off size check | 81,560 synthesized, passes; 99,930 routed | runs/12 |
| Top cells (estimate 10,000) | sign-off size check at 30,000 | 20,269 synthesized (one flop per RTL register since 97d521e); 33,169 routed | runs/16 |
| Channel utilization | 56% | 55.7% at the floorplan, 65.9% routed; outline frozen at 214.272 x 142.560 um | runs/12 |
| Gaps between channels | at most 10 um | 8.64 um widest | runs/16 |
| SLVT share, each level | at most 35% (plan: 20%) | 0% at the channel and the top | runs/12, runs/16 |
| Layers | channel M1-M6; top M1-M7, power M8-M9 | channel routed on M2-M6; top on M2-M7, grid on M8-M9 | runs/09, runs/16 |
| Static IR drop | 0.75% channel, 2.25% top | channel 0.66% (VSS), 0.47% (VDD); top 0.99% (VDD) and 0.96% (VSS) | runs/12, runs/16 |
| Slew, capacitance | 320 ps, Liberty limits | channel passes; top worst 310 ps at SS, no pin over | runs/12, runs/16 |
| Clock trees | signoff clocks (slew 60 ps at TT, port skew 48.5 ps) | channel: port skew 19.1 ps, clock-pin slew 54.0 ps; top: clock-pin slew 55.7 ps, port skew 28.3 ps, skew 59.1 ps at SS | runs/12, runs/16 |
| DRC and LVS | no class beyond a stock block's | both levels pass both | runs/12, runs/16 |
| Kit update ECO | no banned cell, under 10% changed, sign-off, flat timing | channel: 0 banned left, 6.18% changed beyond the swaps, outline, macros and pins unchanged; setup +6.3 ps, hold +8.7 ps; SIGNOFF PASS (recorded, 9e0dddd). Top: 0 banned left, 7.20% changed beyond the swaps, outline, macros and pins unchanged; setup +5.8 ps (SS), hold +7.0 ps (FF), slew worst 287 ps, IR 0.99%; SIGNOFF PASS (recorded); flat timing on the ECO netlists 6 of 6 | runs/14; runs/18 (ebcc70b) |

## Closed and open

Closed: the specification (doc/interface.rst), the reference model and its
IEEE 802.1AE Annex C checks, both Murphi models, the RTL (frozen, with the
top's timing changes of 669eec2 and c9cc9bf and the ingress start of
31e7522 since), and the testbench, with 12 runs. On 042c3fd (the mended
RTL, CI) `signoff run --only lock,design,bench,mutants,coverage` passes at
both levels, and every control mutant at the top is caught.

The ingress start needed a new run of the frozen design and of its
kit-update ECO at both levels, since no routed database of the earlier RTL
was kept. No ECO script or patch became unused by it: every script in eco/
runs in `make signoff` at this commit.

Open (the first also in signoff/pending):

* The design as it stands is not signed off, and release 1.0 is not made
  (doc/release.rst). runs/25 gave SIGNOFF FAIL for the frozen channel on
  setup alone (-6.9 ps on 1 of 20,213 endpoints at SS), and the top's
  clock tree stage stopped on ODB-1200, so neither top database was built.
  Both causes have a fix in the flow since (the channel's final stage
  repairs setup on the routed database, and the top's tree stage adds its
  delay stages above the levelling's), each tried on that run's databases
  only (runs/25), not yet in a clean run.
* While the stream stalls, `ing_ready` can still rise for a cycle until
  four beats wait in the block; the specification now says so.
* Before the change, runs/19 to runs/24 each stopped or failed on a cause
  found and removed since: the detailed router's DRT-1231 on cut wire
  ends (runs/19, runs/20), a hold endpoint in the top's final stage
  (runs/20, 549ee6e), the port budgets' reference register picked before
  the SPEF was read (runs/21, 1508094), the kernel's memory killer
  (runs/21, d3e88a0; runs/24, release bars started by hand beside the
  run), the top ECO's clock-pin repair (runs/22, 06b617a), a hold endpoint
  that needed two hold cells in series (runs/22, 830f0b4), and a machine
  restart (runs/23).
* Top hold was +4.7 to +6.1 ps at FF after the final stage's route in
  runs 16 to 24, near the flow's own floor of 6 ps, which allows for flat
  timing reading hold 4 to 6 ps worse inside a block.
* The detailed router does not repeat from run to run even on pinned
  threads (runs/19), so a clean run builds new databases that must sign
  off on their own; runs/25's channel route came out 17 ps worse on one
  path than the six before it.
* The plan's setup margins for the kit update (70 ps in the channel, 25 ps
  on spine hops) are not reached (10.3 ps and 6.6 ps before the change).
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
