=================
Integration notes
=================

These are the rules that the surrounding switch must keep. The block's own
behaviour is in interface.rst.

MAC group
=========

The MAC group's transmit reset is asserted together with ``core_rst_n`` and
released at least 8 ``core_clk`` cycles after ``core_rst_n`` rises. After its
release the MAC group returns one credit for each free slot of each port's
transmit FIFO. The block's credit counters are held in reset for the
synchronizer and the reset tree, so a return in the first cycles after
``core_rst_n`` rises would be lost and that slot would never be used again.
When the core is reset, the MAC group must be reset with it: a FIFO that keeps
its beats across a core reset would be credited again and overflow.

Each transmit FIFO holds at least 4 beats. A slot is returned when the last
byte of its beat has left the MAC. With all ports of a channel and all
channels busy, a beat reaches the MAC at most 150 cycles after its credit was
returned, and one beat lasts 52.8 cycles on a 2.5 Gb/s line, so a FIFO of
1 + ceil(150 / 52.8) = 4 beats never runs dry inside a frame. A FIFO may be
deeper; at most 255 slots may be outstanding.

The MAC group appends the FCS. Egress frames arrive interleaved across ports;
each port's beats are in order.

Traffic manager
===============

``ing_ready`` is shared by all 48 ports. The traffic manager interleaves the
ports' frames beat by beat and stops sending a port within 8 cycles of seeing
its ``ing_pause`` bit high. Then every queue takes its beats at once and
``ing_ready`` stays high. A traffic manager that ignores ``ing_pause`` stalls
every port whenever one port's queue stops taking beats.

Once a port's frame has started on egress (its last beat, or 8 of its
beats, are queued), its remaining beats must follow at no less than the
port's line rate: on average one beat in 52 cycles, with no gap longer than
100 cycles while ``ing_pause[p]`` is low. The block cuts through from then
on, so a starved frame underruns the MAC.

Register port
=============

The register port is a four-phase handshake on ``reg_clk``. The host may
raise a request in the first cycle after ``reg_rst_n`` rises; the block
acknowledges it once the core half has finished anything it took before the
reset. Software installs a key with the association's ``VALID`` bit clear and
no frame of it in the channel (``IN_FLIGHT`` zero), and other traffic goes on
during the install.

Physical
========

The block is a hard macro with signals on M1 to M7 and power on M8 and M9.
Ingress pins are on the west edge, egress and credit pins on the east edge,
and the register port, clocks, resets and scan pins in the centre of the
south edge. Static IR drop is budgeted at 2.25% of the supply in the top's
grid and 0.75% inside each channel; the chip's bumps must feed the M9 mesh as
described in plan.rst.
