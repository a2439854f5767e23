# Maelstrom-MSEC

Maelstrom-MSEC is the eight-channel MACsec transmit engine (IEEE 802.1AE,
GCM-AES-128 and GCM-AES-256, with and without XPN) of a 48-port switch, on
ASAP7 at 1.03125 GHz. Eight identical channels, one hardened partition
placed eight times around a top-level spine, each encrypt six 2.5 Gb/s
ports; the spine distributes frames, merges the encrypted streams, keeps the
MAC credits and expands keys.

Both levels sign off, frozen and after the kit-update ECO. The frozen
channel (run 12) and top (run 16, cb1a810), and the ECO channel (run 14)
and top (run 18, ebcc70b), each give SIGNOFF PASS in a recorded whole run
of the sign-off command, and all four pass it again on the release bars
(`--release`, runs/18). The project's own checks pass on them:
flat timing across the hierarchy in all six mode and corner sessions on
the frozen and on the ECO netlists, the ECO measures at both levels, scan
shift and scan isolation (runs/18 for the ECO netlists), and,
on the frozen databases, floorplan and outline, and SLVT share. These runs
were made stage by stage in the build folder.

No `make signoff` from a clean checkout has passed whole, so the design is
not signed off from one run, and release 1.0 is not made. Six attempts
(runs/19 to runs/24) each stopped or failed. The sixth (runs/24, 34eff50)
signed off the frozen channel, the channel ECO and the frozen top in one
run, and then the kernel killed the top ECO's final stage for memory,
beside release bars started by hand. The fifth was stopped by a restart
of the machine, and the first four each on a cause found and removed
since: the detailed router's DRT-1231 on cut wire ends
(runs/19, runs/20), a hold endpoint in the top's final stage (runs/20),
the port budgets' reference register picked before the SPEF was read
(runs/21), the kernel's memory killer (runs/21), the top ECO's clock-pin
repair, whose repeaters slowed the rest of their leaf (runs/22, 06b617a),
and a hold endpoint that needed two hold cells in series (runs/22,
830f0b4). The fourth (runs/22, 06b617a) signed off the frozen channel
(+10.3/+7.3 ps) and the channel ECO (+2.9/+8.7 ps), whose release bars
passed too, and stopped in the top's final stage; the top and its ECO
were carried on by hand from there with 830f0b4 (runs/22). That top gave
SIGNOFF PASS (+5.80/+4.85 ps, not recorded), and its ECO reached
+10.2/+6.0 ps in its final stage and gave SIGNOFF PASS too (+9.78/+5.83 ps,
register clock-pin slew 48.77 ps at TT against 60, not recorded), with
the ECO measures held (7.02% changed). Flat timing, the scan checks and
the hand-off were not run on those two. The fifth (runs/23, 2248c7c)
signed off the frozen channel again (+10.3/+7.3 ps, release bars passed)
and took the top's final stage to +6.5/+6.0 ps, and was then stopped by a
restart of the machine, which also emptied its build folder.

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
rest on the typical-only SRAM views, so they are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 969.7 ps, setup and hold slack >= 0 | channel: setup +10.3 ps, hold +6.9 ps (FF); top: setup +6.6 ps (SS), hold +4.8 ps (FF), every mode and corner (recorded sign-off runs); flat timing: setup +7.3 ps, hold +4.8 ps, 6 of 6 sessions pass. From a clean checkout: channel +10.3/+7.2 ps, top +5.5/+4.7 ps, each SIGNOFF PASS (the run as a whole failed, see below) | runs/12 (60f8520); runs/16 (cb1a810); runs/21 (1508094) |
| Setup margin for the kit update (plan) | 70 ps channel, 25 ps spine hops | not met: channel groups at 10.3 to 31.8 ps (register port and SRAM writes met); top 6.6 ps; the ECOs took the update at +6.3 ps (channel, 6.18% changed) and +5.8 ps (top, 7.20% changed) | runs/12, runs/16, runs/14, runs/18 |
| AES-256 block interval (a block is 16 bytes of user data, or a frame's E(K,J0)) | max(7, 128/D) = 7 cycles | 7, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| AES-128 block interval (the same blocks) | max(5, 128/D) = 5 cycles | 5, over a 2000-byte frame at the ports | bench `throughput`, a3d5c67 |
| GHASH digit width D | 16, 32 or 64 | 32 | runs/01 |
| Credit return to first beat, AES-256 | at most 42 cycles | 13 | bench `latency`, a3d5c67 |
| Contended credit to beat | at most 150 cycles (specification's own) | 126 | bench `latency`, a3d5c67 |
| Coverage, each level | 90% of lines and branches | channel 99.7% / 99.4%; top 99.76% / 99.52% after the top RTL change | runs/12; runs/15 (c9cc9bf) |
| Mutants | sign-off bars | channel 100% (95% of control mutants); top 29 of 30, control 20 of 20; both survivors shown equivalent (tb/README.rst) | runs/12; runs/16, 3fda5ac |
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
top's timing changes of 669eec2 and c9cc9bf since, reviewed in
doc/design_review.rst), and the testbench. `signoff run --only
lock,design,bench,mutants,coverage` passes at both levels, and both
surviving mutants are shown equivalent (tb/README.rst).

The frozen design signs off at both levels. The channel gives SIGNOFF PASS
in a recorded run (runs/12, recorded again after the top's RTL change).
The top's fifth pass (runs/16) gives SIGNOFF PASS in a recorded run, with
setup +6.6 ps at SS, hold +4.8 ps at FF, IR drop 0.99%, DRC and LVS
clean. Its clock slew misses of run 15 came from one leaf buffer standing
20 um from its registers, now moved to their median, and its slew misses
from coupling among the register port's wires across the centre gap, now
routed at double spacing. Flat timing passes all six sessions and agrees
with the views within 1 ps: the channel's TT and FF views now carry each
output's earliest arrival, and flat timing counts the port budgets from the
top's own registers, as sign-off does (runs/16). `make handoff` writes the
hand-off views of every database with a manifest (doc/handoff.rst).

Both kit-update ECOs sign off (SIGNOFF PASS recorded: the channel in
runs/14, the top in runs/18) and hold the ECO measures (6.18% and 7.20%
changed beyond the swaps, no banned cell, outline, macros and pins
unchanged), and flat timing passes all six sessions on the ECO netlists
(runs/18). `make handoff` writes the four hand-off sets.

Open (the first also in signoff/pending):

* No `make signoff` from a clean checkout has passed whole, so release
  1.0 is not made (doc/release.rst, signoff/pending). Each result above
  comes from stages and checks run one by one in the build folder, with
  the commits named. The five attempts and their causes:
  runs/19 (6ce0ae9) stopped on DRT-1231 in two routes that keep wires;
  the cause, cut wire ends on pins at gcell lines, is removed (dd61ec8).
  runs/20 (dd61ec8) stopped in the top's final stage on a hold endpoint
  (mended in 549ee6e), and its top, carried on by hand, missed sign-off by
  under 1 ps on port paths, because the flow picked the port budgets'
  reference register before reading the SPEF (mended in 1508094).
  runs/21 (1508094) signed off the frozen channel and the frozen top
  (+5.5/+4.7 ps) from a clean checkout, but the kernel killed the channel
  ECO's sign-off for memory (one sign-off at a time since d3e88a0), and
  the top ECO failed `clocks` at 65.3 ps (limit 60): the repeaters of its
  clock-pin repair hung on the far end of their leaf (mended in 06b617a).
  runs/22 (06b617a) signed off the frozen channel and the channel ECO with
  no job killed, and stopped in the top's final stage on FLW-0072, an
  endpoint that one HB4 left at +3.9 ps of hold with 620.8 ps of setup
  (hold cells in series since 830f0b4). runs/23 (2248c7c) was stopped
  by a machine restart after 3 h 20 min, with the frozen channel signed
  off and the top's final stage at +6.5/+6.0 ps. runs/24 (34eff50) gave
  SIGNOFF PASS for the frozen channel (+10.26/+7.25 ps), the channel ECO
  (+2.92/+8.69 ps) and the frozen top (+2.96/+6.08 ps), each recorded in
  the clone, and the release bars of both channel databases passed; the
  kernel then killed the top ECO's final stage for memory, 5 h 46 min in,
  when release bars started by hand beside the run had taken the machine
  to its limit. The whole run of runs/21
  took 288 minutes, within the aim of about five hours.
* On runs/22's frozen top, carried on by hand, the routes left one leaf at
  59.69 ps of register clock-pin slew at TT against the limit of 60
  (SIGNOFF PASS, not recorded), since the frozen flow repaired clock-pin
  slew only at the clock tree stage. Since 6ff5579 the frozen top's
  `6_eco` splits a leaf with a pin over 55 ps on the extracted routes, as
  the ECO does; on run 22's top, by hand, that left 47.3 ps (runs/23),
  and in runs/24 it split one leaf and the frozen top signed off at
  48.23 ps (the item stays listed until a clean run passes whole).
* Top hold is +4.7 to +4.9 ps at FF after the final stage's route, under
  the flow's own floor of 6 ps, which allows for flat timing reading hold
  4 to 6 ps worse inside a block.
* The detailed router does not repeat from run to run even on pinned
  threads (runs/19: the channel's first detailed pass gave 20,683 markers
  where run 12 gave 20,696), so a clean run builds new databases that must
  sign off on their own.
* The plan's setup margins for the kit update (70 ps in the channel, 25 ps
  on spine hops) are not reached: the channel keeps 10.3 ps, the top
  6.6 ps. The ECOs show what the update costs after repair: 4 ps in the
  channel, 0.8 ps at the top.
* The channel is about three times the requirements' estimate of 28,000
  cells (runs/01).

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
with an empty HOME it took 13 minutes on this machine (6ce0ae9, 801 s, all
8 targets passed, at nice 10 beside the first hour of a `make signoff`)
and 15 minutes on 876eef9 (897 s, all 8 passed, beside the channel's
clock tree stage). On 9f107d3, after the last flow change (549ee6e), it
took 20 minutes (1,229 s, all 8 passed, at nice 10 beside the top ECO's
route and a top sign-off run). On ce7bd54, after the last flow change
(1508094, d3e88a0), it took 13 minutes (774 s, all 8 passed, at nice 10
beside a clean run's top ECO and flat timing), and on 1ae683a, after the
last flow change (830f0b4), 14 minutes (860 s, all 8 passed, at nice 10
beside the top ECO's repair stage), and on fc3c7e8, after the last flow
change (6ff5579, 34eff50), 21 minutes (1,243 s, all 8 passed, at nice 10
beside a clean run's channel placement and clock tree), against the aim
of 20 minutes.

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
