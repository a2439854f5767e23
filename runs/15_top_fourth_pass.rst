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
