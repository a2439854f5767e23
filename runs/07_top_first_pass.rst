================================
Run 07: top, first pass to GDS
================================

The top placed on the routed channel's views of run 06 and taken through
its clock tree and global route with ``make final-top`` (scripts as
committed in b6e41bc, 4 threads, 8 for routing), then to GDS, and signed
off once on that GDS. Figures rest on the channel's timing views and on
typical-only SRAM views, so they are estimates.

=====================================  ==========  ==========  ==========
Figure (SS unless noted)               placed      clock tree  global route
=====================================  ==========  ==========  ==========
Setup slack                            +0.4 ps     -46.4 ps    -112.3 ps
Setup TNS                              0           -0.35 ns
Hold slack, FF                         +18.6 ps    +7.5 ps     +3.7 ps
Cells (taps and macros aside)          25,006      30,387
Global route overflow                                          0 (15% used)
=====================================  ==========  ==========  ==========

The core_clk tree drives each channel's clock pin early by the channel's
insertion delay from its SS view (341 ps): the pins landed within 10.2 ps of
their targets at every corner, and the top's registers spread 64.6 ps at SS
with 29.6 ps of port skew. The reg_clk root buffer input reads 135 ps of
slew at SS, over the 60 ps that signoff allows at TT.

The worst path after the tree is a scan input in functional mode::

    Startpoint: scan_in[3] (input port clocked by core_clk)
    Endpoint: u_channel_3 (rising edge-triggered flip-flop clocked by core_clk)
      98.2  851.0 v scan_in[3] (in)
      ...
      42.4 1200.6 v u_channel_3/scan_in[0] (msec_channel)
     969.7   max_delay
     184.5 1154.2   library setup time
     -46.4   slack (VIOLATED)

The functional SDC bounds ``scan_in`` by one core period, although scan data
moves only in shift mode at 100 MHz, and the pin sits 800 um from channel
3's scan input. The specification's limits hold every set_max_delay to one
core period, so a longer bound is not open. The next pass either registers
each scan input once near its channel (one flop more a chain) or lifts the
path in functional mode, where the equivalence check at scan_en = 0 shows
that the scan inputs do not reach any function. The spine paths into the channels
(ingress data into ``u_channel_7``) missed by 10 to 14 ps.

Global route repair took setup from -122.5 to -112.3 ps. Detailed routing
reached 89 markers in its fifth iteration (39 of them M5 spacing), and one
worker then made no progress for more than 35 minutes. It was not stopped
after all: it reached 0 markers in the 13th iteration, 3 h 22 min after it
began. The GDS was streamed with the channel's abstract found by absolute
path (the relative one gave an empty stand-in).

=====================================  ==========
Routed, extracted (flow report)        SS
=====================================  ==========
Setup slack                            -100.0 ps
Setup TNS                              -1.32 ns
Hold slack (FF)                        -15.1 ps
Worst clock-pin slew                   206.7 ps (root buffer input)
Cells (taps and macros aside)          31,276
=====================================  ==========

Sign-off
========

The whole ``signoff run signoff/msec_top.toml`` was made on this GDS from a
scratch checkout of commit 01c3e38 beside the build, so the lock was not
compared and nothing was recorded in runs/signoff.csv. It took 1 h 45 min
on 4 jobs, 1 h 42 min of it in DRC. Gatesim, equiv, rtl, size, bench,
coverage, mutants (three control survivors within the bar), placement,
macros, grid, routing, power (11.3 mW for the top's own cells), corners,
parasitics, the SDC checks and the goals passed. It found:

- slack: -100 ps setup on the ingress bus (``u_ingress_dist.in_data[77]``
  to ``u_channel_7``, 64 endpoints). The placer had pulled the 149 bus
  registers to their inputs at the west end (x = 20 to 55 um), 800 um from
  the east channels. Also -19.7 ps on two egress outputs and -15.7 ps hold
  at two credit inputs.
- ir: 22% drop on VSS. The grid stops at the channels' halos as the rows
  do, and left the outermost ground rails of the spine without a via, so
  each was fed from its ends.
- drc: 487 M6.W.2 and 667 M7.W.2 markers on the grid's via stacks, whose
  M6 and M7 pads were as wide as the 1.6 um straps. The other 36 markers
  lie at run 06's association-table pin edge inside the channel GDS.
- clocks: six register clock pins at 64 ps of slew at TT (60 allowed).
- electrical: 18 pins over 320 ps of slew, worst 377 ps.
- structure: ``csr_addr[1:0]`` unread, and ``scan_out[c]`` double-driven
  (the stitching fault of this netlist, fixed in commit cbb8628).
- crossings: the register-port entries named the registers ``*_q``, as the
  RTL does, but the netlist names them by their output nets.

Run 10 (commit accd83c) holds the bus registers at the spine's centre,
lets each scan chain enter through a top flop beside its channel, and
lists the two address bits and the netlist's register names. The grid's
two faults were found while run 10 was routing, and their fixes (commits
77935c8 and 6e97388) wait for the next pass.
