====================================
Run 15: top, fourth pass (egress merge)
====================================

Run 13's second placement routed globally without overflow but read
-1734.7 ps there, because nets crossing the spine's centre detoured round
it on M2 and M3. Counting the nets whose pins lie on both sides of the
centre (x = 445 um) on that database gave 929, of which 353 belonged to the
egress merge: the west channels' pin registers had been pulled east, and the
AND-OR tree that synthesis built mixed channels from both ends, so many bits
crossed the centre two or three times. One merged bus needs 139 wires.

Egress merge
============

The merge now ORs the masked beats of each pair's two channels first and
then the pairs from west to east, with the partial sums kept as wires
(``(* keep *)``) so that synthesis cannot regroup them, and the placement
holds each channel's 137 pin registers under its ``out_*`` pins. The
function is unchanged. Yosys proved the new module equivalent to the
previous one register by register (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, ``equiv_status -assert``: 1,579 of 1,579 equivalence
cells proved); the same script on a copy with one pair's mask left off
failed with 128 unproven cells. The bench, coverage and mutants were run
again on the new RTL::

    PASS  bench        15 of 15 items passed, 617 s
    PASS  coverage     5 of 5 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 1357 s
    note: survivor 17 (all): rtl/msec_top.sv:307: g_pair[2].cfg_addr_q[1] stuck at 0

The surviving mutant is the one of run 13.

Placement and global route
==========================

Three placements were taken to global route, each from synthesis, with the
channel of run 12 and its views, 4 threads. r15 has the new merge and the
egress pin registers held under their channels; r16 also moves the ingress
bus and skid buffer block from the spine's centre (x = 425 to 465 um) to
x = 302 to 342 um, 8 um west of pair 1's round-key stage, since at the
centre it stood beside the key expansion and the register file; r17 adds
the credit return registers held at their east pins and the -keepdc
netlist (97d521e). Nets crossing the centre fell from 929 to 826 on r15's
placed database, the egress share from 353 to 234.

======================  =============  =============  =============  =============
Figure (SS setup, ps)   Run 13 (r14)   r15            r16            r17
======================  =============  =============  =============  =============
placed                  +2.5           +0.7           +1.9           +0.7
after the tree          +11.2          -18.5          -3.2           +6.4
tree skew, SS           --             147.2          57.4           50.5
global route runtime    29 min         25 s           26 s           67 s
wire length             1,014,888 um   895,358 um     852,172 um     859,049 um
before repair           -1734.7        -90.5          -88.9          -85.4
after repair            -1433.3        -77.3          -34.5          -32.0
hold after repair, FF   --             0.0            -14.7          -19.5
======================  =============  =============  =============  =============

Global route found no overflow in any of them. r15's tree missed on the
credit return inputs (``crd_return`` into ``return_q``, -18.5 ps): the
placer had left those registers 300 to 590 um from their pins, which r17
holds at the pins. Its tree also came out with 147 ps of skew against 57 ps
for r16, where the ingress block no longer crowds the centre, and r16 was
taken forward. The first CTS attempt of r15 stopped because the padding
limit of 40 stages counted all eight channels together (48 were needed);
the limit is now 12 a channel (019ecfd).

The hold misses left after the route stage's repair are at the ingress edge
registers from their input pins (``ing_data[126]`` into ``edge_beat[142]``,
-14.7 ps at FF on r16): the input's minimum delay is zero at the registers'
mean clock arrival, and repair_timing stopped on them (RSZ-0064). The final
stage's hold buffers take them.

Routing
=======

r17's route stage (8 threads for detailed routing) took 29 minutes in all:
global route 67 s with no overflow, repair on global-route parasitics
(-85.4 ps before, -32.0 ps setup and -19.5 ps hold after), and detailed
routing in 13.5 minutes to zero violations, where run 10 took 2 h 46 min.
Extracted, the routed top read -25.0 ps at SS and -17.9 ps of hold at FF.
The setup misses were an egress output (``egr_data[94]``, a BUFx3 driving
38 fF with a 216 ps edge) and ``in_data`` into the east channels through
repeaters that placement left at BUFx2 to BUFx5; the hold misses were the
ingress edge registers behind their input pins.

The top now has a final stage of its own, as the channel has
(flow/msec_top/6_final.tcl, 29adf50): Vt swaps of setup paths, then hold
buffers with a locked incremental route. On r17 it swapped 15 cells to LVT
and buffered 50 hold endpoints (all but a few at ``edge_beat``), and the
incremental route ended with no violation::

    scene      setup ps       TNS ps      hold ps  hold TNS ps
    ss              5.0          0.0         34.6          0.0
    ff            188.8          0.0          6.1          0.0
    tt            121.9          0.0         20.2          0.0

A trial of the stage that extracted the database again before the hold
route (to give the hold repair fresh parasitics) left that route with 1.5
million violations: extraction rewrites the wires and drops the router's
patches, while setting the wires aside and back leaves the DEF unchanged
(checked by comparing DEFs). The stage no longer extracts before that route.

Sign-off
========

The database above (build r17, made by the scripts of 1e8750b; the final
stage of 52c062c takes the same steps on it) was taken through the GDS and
a recorded whole run of the sign-off command at 2cc4906
(``make signoff-top``, 4 threads)::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 23 pins over; worst wire22313/A 0.4352 ns (at most 0.32)
    PASS  slack        30 of 30 items passed
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 67.735 ps (at most 60), u_egress_merge.data_q[517]$_DFF_P_/CLK; 24 of 4721 pins over
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 7200 s
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL msec_top (not signed off): 26 passed; failed: clocks; open: electrical, levels

Setup is +5.0 ps at SS and hold +4.5 ps at FF in the command's own timing,
in both modes. rtl passes with one flop per RTL register (97d521e): all
4,708 registers and 2,712 channel inputs proved. Static IR drop is 0.99% on
VDD and 0.96% on VSS against the top's 2.25%.

DRC passes, the first time at the top. The levels check finds the
channel's recorded run older than the top RTL change of c9cc9bf, because
every RTL file is among the channel's inputs, so the channel needs a new
recorded run. The run took 2 h, 2 h of it in DRC on 4 threads.

Two misses remain in the command's run. Slew is over 320 ps at 23 pins at
SS: a long net behind a small placement buffer (wire22313, 435 ps) and SE
pins of scan enable leaf nets of up to 86 loads (up to 346 ps). The clock
slew limit of 60 ps at TT is missed by 7.7 ps at 24 clock pins of the
egress pin registers, which stand in the rows along the channel edges,
away from the tree's leaf buffers; the tree stage had read 95.7 ps at its
worst pin (the root buffer's input, which the check does not count) and no
register pin over 60 ps on estimated wires.

Flat timing
===========

``make flat-timing`` on the routed netlists and SPEF of both levels (one
session at a time, 4 threads):

======  ======  =================  =================
Mode    Corner  Setup, ps          Hold, ps
======  ======  =================  =================
func    SS      -7.4 (6 failing)   +15.5
func    TT      +117.1             +6.4
func    FF      +188.3             -2.5 (7 failing)
shift   SS      +725.5             +15.5
shift   TT      +804.8             +6.4
shift   FF      +849.3             -2.5 (7 failing)
======  ======  =================  =================

Three of the six sessions fail (``make flat-timing``: "3 of 6 mode and
corner sessions failed"); about 15 minutes a session.

The setup misses are egress outputs (``egr_data[115]`` -7.4 ps), which the
view-based timing reads at +6.8 ps; the output budgets count from the
registers' mean clock arrival, and the two sessions do not take that mean
over the same registers, which is not yet shown as the cause. The hold
misses are register reads from the channels into pair 2's stage
(``u_channel_6/u_cfg.cfg_rdata[16]`` into ``g_pair[2].cfg_rdata_q[16]``,
-2.5 ps), 7 ps worse than the views read them; the hold buffers' 6 ps floor
covers the 4.5 to 5 ps known on paths into the channels, not this gap on
paths out of them.

Repair stage
============

The final stage's electrical repair (52ce6e2) split the scan enable's leaf
nets and buffered the long nets with a clean route, but the hold repair
that followed in the same session read the rerouted nets without
parasitics (hold -51.2 ps, 234 hold buffers), and its route stopped on
DRT-1231. Extracting in between is no way out, because extraction rewrites
the wires. The repairs now run in a stage of their own
(flow/msec_top/6_eco.tcl, 8d95186) that writes its database and extraction,
and the final stage reads both in a new session. On r17's routed database
(build r18, run by hand with the stage's command line):

=================================  =========  =========
Figure                             r17        r18
=================================  =========  =========
scan enable nets split             0          68
repair_design buffers              0          23
nets routed again, violations      0          182, 0
Vt swaps, hold buffers             15, 50     15, 51
setup SS (sign-off timing), ps     +5.0       +4.3
hold FF (sign-off timing), ps      +4.5       +4.7
pins over 320 ps slew, SS          23         1
clock pins over 60 ps, TT          24         24
=================================  =========  =========

The remaining slew is at a buffer that repair_design added
(``wire28640/A``, 336.6 ps), and the clock slew misses are unchanged. r18
has had only the sign-off command's slack, electrical and clocks checks; it
is not in build/msec_top, whose final stage is now stale against the
scripts.
