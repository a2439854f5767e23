===================================
Run 09: channel, second pass to GDS
===================================

The channel rebuilt from synthesis with the fixes that run 06 called for
(commit 01c3e38: association table 2.16 um below frame-buffer bank 0, a
clock buffer every 30 um with a 40 ps slew limit, hold repair on the scan
inputs, 20% slew margin in ``repair_design``), taken to GDS and views with
``make final-channel`` (4 threads, 8 for detailed routing), then signed off
with ``make signoff-channel`` (``signoff run signoff/msec_channel.toml
--record -j 4``). Figures rest on typical-only SRAM views, so they are
estimates.

Route
=====

Global route had no overflow and read -75.0 ps setup, repaired in place to
+9.7 ps. Detailed routing converged in its eighth iteration with no marker
(19,934, 2,291, 1,342, 22, 3, 2, 2, 0), in 45 minutes. The association
table's pins now sit on the M4 tracks, and the 237 markers of run 06 are
gone.

=====================================  ==============  ==============
Figure                                 Run 06          Run 09
=====================================  ==============  ==============
Setup, SS (func, signoff)              +5.1 ps         +10.9 ps
Hold, FF (func, signoff)               passes          +2.3 ps
Hold, shift mode                       -26.6 ps (SS)   passes
Port skew, SS (signoff)                passes          61.1 ps (48.5)
Worst clock-pin slew (signoff)         passes          55.6 ps
Pins over 320 ps slew                  26 (353 ps)     10 (325.7 ps)
Routing markers, LVS shorts            237, 7          0, 0
Cells (taps and macros aside)          98,115          99,130
Utilization                            65.1%           65.5%
Power, workload (estimate)             55.1 mW         55.5 mW
IR drop                                passes          0.65%
=====================================  ==============  ==============

Sign-off
========

``SIGNOFF FAIL`` in 58 minutes, the first whole run recorded in
runs/signoff.csv. Twenty-one checks passed, among them gatesim, equiv,
rtl (with the round units' registers under ``[[retimed]]``), structure
(the two address bits under ``[[allow]]``), crossings, DRC on 66 of 330
windows, LVS, slack at every corner and mode, mutants and coverage. Six
more failed only because their pending rows had nothing left to hold, and
the rows are gone. Two misses remain::

    FAIL  clocks       8 of 10 items passed
          fail port_skew/func/SS/core_clk: 0.061066 ns (at most 0.048485),
               in_data_q[70]$_DFF_P_/CLK at 0.4202, mean 0.3591; 1 of 519 port registers over
    OPEN  electrical   11 of 13 items passed
          fail slew/func/FF: 10 pins over; worst u_ghash.g_port[1].h_q[67]$_DFF_P_/SE 0.3257 ns (at most 0.32)

One ingress pin register is clocked 61 ps after the mean, 13 ps beyond
the window, and ten scan-enable pins of the GHASH key registers are 2% over
the slew limit. Both are small local fixes, and they are left to an ECO
stage on this routed database, so that the top, which is built on this
run's views, is not moved off them. The scheduler's reset mutant of run 06
still survives within the bar.

Not checked here: flat timing across the hierarchy and the channel's scan
shift on this netlist (``make signoff`` runs both once the top is routed).
The placement stage's log was overwritten when a later ``make`` began to
rerun the stage and was stopped; the database and its key are those of
this run.
