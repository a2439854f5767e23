====
Runs
====

One row for each run that decided something; the records beside this file
give the cause and the fix. Timing is at SS 0.63 V 100 C in functional mode;
WNS and TNS are setup, hold is the worst hold slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01
     - channel, D = 16 / 32 / 64
     - 0542b76
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 82,320 / 87,418 / 98,057
     - 15,800 / 16,400 / 17,700
   * - 01
     - top
     - 0542b76
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,443
     - 2,562
   * - 02
     - channel
     - 8c50ad6
     - placement
     - -104.3
     - -20.1
     - +18.4
     - 
     - 
     - 86,025
     - 10,084 cells, 5,979 macros
   * - 02
     - top
     - 8c50ad6
     - placement
     - -82.5
     - -2.2
     - +19.1
     - 
     - 
     - 23,797
     - 
   * - 03
     - channel
     - 32c5d04
     - placement, setup repair
     - +1.9
     - 0
     - +18.4
     - 
     - 
     - 86,089
     - 
   * - 03
     - top
     - 32c5d04
     - placement, setup repair
     - +0.6
     - 0
     - +18.6
     - 
     - 
     - 25,070
     - 
   * - 04
     - channel (trial copy)
     - working-tree RTL after 0542b76, earlier placement
     - route, GDS
     - +6.6
     - 0
     - -0.013
     - 0
     - 1
     - 95,906
     - 
   * - 05
     - channel, kit-update trial on run 04's database
     - 0d5425a
     - swaps, re-timing at SS, repair (unrouted)
     - -18.9 before, +1.9 after
     - -0.17 before, 0 after
     - +0.5 (FF alone)
     - 
     - 
     - 5.83% changed beyond 9,823 swaps
     - 
   * - 06
     - channel
     - ad9ac25, 0d5425a
     - route, GDS, views, whole sign-off run
     - +5.1
     - 0
     - -26.6 (shift mode)
     - 0
     - 237
     - 98,115
     - 12,830 cells, 30,547 die
   * - 07
     - top
     - b6e41bc
     - route, GDS, whole sign-off run (not recorded)
     - -100.0
     - -1.3
     - -15.1
     - 0
     - 1,190
     - 31,276
     - 4,643 cells, 297,950 die
   * - 09
     - channel
     - 01c3e38
     - route, GDS, views, whole sign-off run (recorded)
     - +10.9
     - 0
     - +2.3
     - 0
     - 0
     - 99,130
     - 12,927 cells, 30,547 die
   * - 10
     - top
     - accd83c
     - route, GDS, whole sign-off run (recorded)
     - -45.5
     - -1.2
     - -4.2
     - 0
     - 1,345
     - 30,667
     - 4,479 cells, 297,950 die
   * - 12
     - channel
     - 60f8520
     - route, GDS, views, whole sign-off run (recorded): SIGNOFF PASS
     - +10.3
     - 0
     - +6.9
     - 0
     - 0
     - 99,930
     - 13,049 cells, 30,547 die
   * - 13
     - top
     - 60f8520
     - tree; global route stopped on overflow
     - -11.0 (tree)
     - -0.01
     - +11.9
     - 7 gcells
     - 
     - 
     - 
   * - 13, second placement
     - top
     - c7bf19d
     - global route (-1734.7 ps there, detours round the centre block); stopped in repair
     - +11.2 (tree)
     - 0
     - +10.9
     - 0
     - 
     - 
     - 
   * - 15 (r17)
     - top
     - 1e8750b
     - routed, final stage, recorded sign-off (slack, LVS, equiv, rtl, IR pass; slew and clock slew miss)
     - +5.0
     - 0
     - +4.5
     - 0
     - 
     - 32,516
     - 
   * - 15 (r18)
     - top
     - 8d95186
     - r17's routed database through the repair stage and the final stage; sign-off slack, electrical and clocks only
     - +4.3
     - 0
     - +4.7
     - 0
     - 
     - 
     - 
   * - 14
     - channel ECO
     - 665a070
     - kit-update ECO to views; recorded sign-off of the ECO configuration: SIGNOFF PASS (9e0dddd)
     - +6.3
     - 0
     - +8.7
     - 0
     - 0
     - 
     - 
   * - 17
     - top ECO (trial)
     - 32360ff
     - kit-update ECO of run 15's top to GDS; measures pass (6.76%); sign-off slack and clocks pass, slew misses at 2 centre-gap pins as in run 15
     - +8.6
     - 0
     - +5.3
     - 0
     - 0
     - 
     - 
   * - 16
     - top
     - cb1a810
     - routed, repair and final stages, recorded sign-off: SIGNOFF PASS; flat timing 6 of 6
     - +6.6
     - 0
     - +4.8
     - 0
     - 0
     - 33,169
     - 
   * - 18
     - top ECO
     - ebcc70b
     - kit-update ECO of run 16's top to GDS; measures pass (7.20%); recorded sign-off of the ECO configuration: SIGNOFF PASS; flat timing on the ECO netlists 6 of 6
     - +5.8
     - 0
     - +7.0
     - 0
     - 0
     - 33,450
     - 
   * - 19
     - channel
     - 6ce0ae9
     - make signoff from a clean checkout: channel built and signed off (SIGNOFF PASS); the channel ECO and the top stopped on DRT-1231 (runs/19)
     - +11.3
     - 0
     - +6.9
     - 0
     - 0
     - 99,930
     - 
   * - 19
     - channel ECO
     - 9e5d12b
     - the stopped channel ECO of the clean-checkout run, carried on by hand in its folder with the DRT-1231 retry: measures pass (6.18%), SIGNOFF PASS; the top's 6_eco went through at its fourth attempt, not signed off (runs/19)
     - +6.9
     - 0
     - +8.3
     - 0
     - 0
     - 99,950
     - 
   * - 20
     - channel
     - dd61ec8
     - second make signoff from a clean checkout: no route stopped on DRT-1231 (free_cut_pin_ends); channel built in 70 minutes and signed off (SIGNOFF PASS, recorded in the clone); the top's final stage stopped on a hold endpoint with no cell that keeps 5 ps of setup (runs/20)
     - +11.3
     - 0
     - +7.3
     - 0
     - 0
     - 99,930
     - 
   * - 20
     - channel ECO
     - dd61ec8
     - the same run: the channel ECO built beside the top, measures pass (6.18%), SIGNOFF PASS (recorded in the clone) (runs/20)
     - +6.1
     - 0
     - +10.1
     - 0
     - 0
     - 99,949
     - 
   * - 20
     - top (by hand)
     - 549ee6e
     - the top of run 20 carried on by hand through the final stage of 549ee6e (branch hold buffer); sign-off command, not recorded: SIGNOFF FAIL on slack only (setup -0.18 ps at an egress output, hold -0.91 ps at 15 ingress inputs at FF), from the port-budget reference register (runs/20)
     - -0.2
     - 0
     - -0.9
     - 0
     - 0
     - 
     - 
   * - 20
     - top ECO (by hand)
     - 549ee6e
     - make eco-top of 549ee6e on that top: no DRT-1231, measures pass (6.80%), final stage report +8.5/+6.0 ps; sign-off not run (runs/20)
     - +8.5
     - 0
     - +6.0
     - 0
     - 0
     - 
     - 
   * - 21
     - channel
     - 1508094
     - third make signoff from a clean checkout (port budgets' reference register picked after the SPEF): channel built in 64 minutes, SIGNOFF PASS (recorded in the clone), lock passed (runs/21)
     - +10.3
     - 0
     - +7.2
     - 0
     - 0
     - 99,930
     - 
   * - 21
     - top
     - 1508094
     - the same run: the top built by minute 148, SIGNOFF PASS (recorded in the clone), the first from a clean checkout; flow's final report +6.0/+4.7 ps (runs/21)
     - +5.5
     - 0
     - +4.7
     - 0
     - 0
     - 33,269
     - 
   * - 21
     - channel ECO
     - 1508094
     - the same run: built, measures pass; its sign-off was killed by the kernel for memory beside the top's sign-off and the top ECO's route (runs/21)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - 21
     - top ECO
     - 1508094
     - the same run: built with no DRT-1231, measures pass, flat timing 6/6; SIGNOFF FAIL (recorded in the clone) on clocks (3 register clock pins at 65.3 ps at TT on one leaf net) and levels (the channel ECO's sign-off killed); the run took 288 minutes (runs/21)
     - +8.0
     - 0
     - +6.4
     - 0
     - 0
     - 
     - 
   * - 22
     - channel
     - 06b617a
     - fourth make signoff from a clean checkout (top ECO's clock-pin repair splits slow leaves): SIGNOFF PASS (recorded in the clone), release bars pass (runs/22)
     - +10.3
     - 0
     - +7.3
     - 0
     - 0
     - 99,930
     - 
   * - 22
     - channel ECO
     - 06b617a
     - the same run: measures pass (6.17%), SIGNOFF PASS (recorded in the clone), no job killed (runs/22)
     - +2.9
     - 0
     - +8.7
     - 0
     - 0
     - 
     - 
   * - 22
     - top
     - 06b617a
     - the same run: the final stage stopped on FLW-0072, an endpoint that one HB4 left at +3.9 ps of hold; carried on by hand with 830f0b4 (hold cells in series): flow's final report +5.8/+4.9 ps; SIGNOFF PASS by hand (not recorded), register clock-pin slew 59.69 ps at TT against 60 (runs/22)
     - +5.8
     - 0
     - +4.85
     - 0
     - 0
     - 
     - 
   * - 22
     - top ECO
     - 830f0b4
     - the same run carried on by hand: clock-pin repair split 2 leaves (48.8 ps worst at TT after each route); measures pass (7.02%); SIGNOFF PASS by hand (not recorded), clocks 48.77 ps (runs/22)
     - +9.8
     - 0
     - +5.83
     - 0
     - 0
     - 
     - 
   * - 23
     - channel
     - 2248c7c
     - fifth make signoff from a clean checkout: SIGNOFF PASS (recorded in the clone, row not kept), release bars pass; the channel ECO's measures pass, its sign-off was running when a machine restart stopped the run (runs/23)
     - +10.3
     - 0
     - +7.3
     - 0
     - 0
     - 
     - 
   * - 23
     - top
     - 2248c7c
     - the same run: final stage +6.5/+6.0 ps, worst register clock pin 54.5 ps at TT; floorplan, SLVT and scan checks pass; stopped by the restart before its sign-off (runs/23)
     - +6.5
     - 0
     - +6.0
     - 
     - 
     - 
     - 
   * - 24
     - channel
     - 34eff50
     - sixth make signoff from a clean checkout (frozen top's clock-pin repair): SIGNOFF PASS (recorded in the clone), release bars pass (runs/24)
     - +10.3
     - 0
     - +7.3
     - 0
     - 0
     - 99,930
     - 
   * - 24
     - channel ECO
     - 34eff50
     - the same run: measures pass (6.17%), SIGNOFF PASS (recorded in the clone) (runs/24)
     - +2.9
     - 0
     - +8.7
     - 0
     - 0
     - 
     - 
   * - 24
     - top
     - 34eff50
     - the same run: 6_eco split one clock leaf (worst register clock pin 48.2 ps at TT); SIGNOFF PASS (recorded in the clone); floorplan, SLVT and scan checks pass (runs/24)
     - +3.0
     - 0
     - +6.1
     - 0
     - 0
     - 33,400
     - 
   * - 25
     - channel
     - 66bd61c
     - first clean run of the mended RTL (ingress start, 31e7522): final stage -6.9 ps after 506 LVT swaps; SIGNOFF FAIL on slack alone (1 of 20,213 endpoints), every other check passes; channel scan, floorplan and SLVT checks pass (runs/25)
     - -6.9
     - -0.007
     - +14.4
     - 0
     - 0
     - 99,841
     - 
   * - 26
     - channel
     - 042c3fd
     - seventh make signoff from a clean checkout, on a replaced machine: final stage's setup repair swapped pins only (+6.5 ps); SIGNOFF PASS, 28 checks (recorded in the clone); scan, floorplan and SLVT checks pass (runs/26)
     - +4.6
     - 0
     - +13.2
     - 0
     - 0
     - 99,841
     - 13,022
   * - 26
     - channel ECO
     - 042c3fd
     - the same run: measures pass (6.46%); SIGNOFF FAIL on slack alone, shift hold from scan_in[2] at -1.0 ps at FF, 1 of 20,213 endpoints (runs/26)
     - +5.6
     - 0
     - -1.0
     - 0
     - 0
     - 
     - 13,165
   * - 26
     - top
     - 042c3fd
     - the same run: route left -57.8 ps on the ingress buses to channels 3 and 7, repaired to +6.7 ps; SIGNOFF PASS, 29 checks, port skew 48.0 ps of 48.5; flat timing, floorplan, SLVT and scan checks pass (runs/26)
     - +7.1
     - 0
     - +5.7
     - 0
     - 0
     - 34,184
     - 4,858
   * - 26
     - top ECO
     - 042c3fd
     - the same run: measures pass (6.76%), flat timing and scan checks pass; SIGNOFF FAIL on port skew, 49.3 ps of 48.5 at two egress registers on a split leaf's repeater, and on levels through the channel ECO (runs/26)
     - +6.8
     - 0
     - +8.1
     - 0
     - 0
     - 
     - 4,941
   * - 27
     - channel ECO
     - 78815b5
     - make signoff on run 26's kept frozen databases: the second repair buffered the scan_in[2] shift hold path; SIGNOFF PASS, 29 checks; measures pass (6.46%) (runs/27)
     - +5.6
     - 0
     - +8.8
     - 0
     - 0
     - 
     - 13,165
   * - 27
     - top ECO
     - 78815b5
     - the same run: one repeater moved up a stage before the repair; measures pass (6.76%), scan checks pass; SIGNOFF PASS, 30 checks, port skew 44.5 ps (its sign-off and flat timing by their own targets after an out-of-memory kill); flat timing 6 of 6 (runs/27)
     - +8.9
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 4,941
   * - 28
     - channel
     - c76f477
     - whole make signoff from an empty build folder, 0 of 20 checks failed, 432 min: routed, final stage with run 26's 506 LVT swaps; SIGNOFF PASS, 28 checks; scan, floorplan and SLVT checks pass (runs/28)
     - +4.6
     - 0
     - +13.2
     - 0
     - 0
     - 99,841
     - 13,022
   * - 28
     - channel ECO
     - c76f477
     - the same run: SIGNOFF PASS, 29 checks; measures pass (runs/28)
     - +5.6
     - 0
     - +8.8
     - 0
     - 0
     - 
     - 13,165
   * - 28
     - top
     - c76f477
     - the same run: a route unlike run 26's; final stage 157 hold buffers; SIGNOFF PASS, 29 checks, port skew 21.0 ps, clock-pin slew 52.5 ps, IR 0.98%; measures of the top ECO pass (runs/28)
     - +5.4
     - 0
     - +5.4
     - 0
     - 0
     - 33,372
     - 4,775
   * - 28
     - top ECO
     - c76f477
     - the same run: repair stages added 134 cells, no repeater move; measures pass (6.55%); SIGNOFF PASS, 30 checks, port skew 18.9 ps; flat timing 6 of 6 on both netlist pairs (runs/28)
     - +6.1
     - 0
     - +6.3
     - 0
     - 0
     - 
     - 4,860
   * - 29
     - top, RTL bench
     - c76f477
     - scratch bench with every channel sending and egress saturated, 4 seeds, 360 key installations: up to 90 core cycles, above the 60 then specified; the bound is now 124 (runs/29)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
