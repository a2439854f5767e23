=====================================
Maelstrom-MSEC interface specification
=====================================

Maelstrom-MSEC is the MACsec transmit engine of a 48-port switch. It takes
plain Ethernet frames from the egress queues on one 128-bit stream, protects
each with GCM-AES-128 or GCM-AES-256 as IEEE 802.1AE (MAC Security) specifies,
and hands the protected frames to the MAC group on a second 128-bit stream,
paced by per-port credits. Everything a user of the block sees is defined
here: ports and their timing, the frame formats, the credit rules, the
register map, the resets, and the outcome wherever two requests meet on one
resource.

Conventions
===========

A beat is 16 bytes. Byte 0 of a beat is carried on bits 127:120 of the data
bus, byte 15 on bits 7:0. Multi-byte fields of a frame are sent most
significant byte first, as on the wire. Ports are numbered 0 to 47; port p
belongs to channel ``p / 6`` and is local port ``p % 6`` there. Each channel
has 32 associations (secure associations, SA), numbered 0 to 31 within the
channel. A register address is a byte address; registers are 32 bits wide
and word aligned (``csr_addr[1:0]`` is ignored). A register that holds bytes
of a key, SCI, salt or SSCI carries the lowest-numbered byte in bits 31:24.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.03125 GHz (969.7 ps); every port but the register port is on it
   * - ``core_rst_n``
     - in
     - asynchronous assert and release, synchronized inside; low for at least
       16 ``core_clk`` cycles
   * - ``reg_clk``
     - in
     - 250 MHz (4.0 ns), asynchronous to ``core_clk``; register port only
   * - ``reg_rst_n``
     - in
     - asynchronous assert and release, synchronized inside; low for at least
       4 ``reg_clk`` cycles
   * - ``scan_en``
     - in
     - 0 in functional use; 1 shifts every scan chain (100 MHz, both clocks)
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in/out
     - chains 0 to 7 run through channel 0 to 7 and the top's ``core_clk``
       flops; chain 8 holds the ``reg_clk`` flops

The block starts from reset. Before ``core_rst_n`` has been low for 16 cycles
no output is defined.

Ingress stream (west edge)
==========================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ing_valid``
     - in
     - a beat is offered
   * - ``ing_ready``
     - out
     - the block takes the beat in every cycle with ``ing_valid`` and
       ``ing_ready`` high; registered, it does not depend on the offered beat
   * - ``ing_data[127:0]``
     - in
     - frame bytes
   * - ``ing_port[5:0]``
     - in
     - egress port, 0 to 47
   * - ``ing_assoc[4:0]``
     - in
     - association within the port's channel
   * - ``ing_last``
     - in
     - last beat of the frame
   * - ``ing_bytes[3:0]``
     - in
     - valid bytes of the last beat, left aligned; 0 means 16; ignored on
       other beats
   * - ``ing_pause[47:0]``
     - out
     - per port: the port's queue is nearly full; registered

A frame is sent as consecutive beats of one port, and its tags (port,
association) are the same on every beat. Frames of different ports may be
interleaved beat by beat. Frames carry no FCS (the MAC appends it) and are
14 to 2,000 bytes long (DA, SA, and at least the EtherType). A frame whose
association is not valid when its first beat is taken is dropped whole and
counted (``DROP_INVALID``).

Each port's queue holds 85 beats and 8 frames, and stops taking new beats
once it holds 70 beats or 5 frames, keeping the rest for beats already on
their way. A beat for such a port waits, and the whole stream stalls
(``ing_ready`` low) until the queue takes it, because ``ing_ready`` is shared
by all 48 ports. Until four beats wait in the block, ``ing_ready`` can still
be high in a cycle that follows one without a beat taken, and a beat taken
then waits behind the others. The block never drops a beat for want of room.

``ing_pause[p]`` rises when port p's queue has fewer than 36 free beats or
fewer than 7 free frame slots (that is, once a second frame is queued behind
the one being sent). The traffic manager keeps two rules for each port: it
sends no beat of the port later than 8 cycles after it sees ``ing_pause[p]``
high, and it starts at most 2 frames of the port in any 16 consecutive
cycles (far above line rate, which allows one minimum-size frame in about
280 cycles). A traffic manager that keeps both rules never stalls the
stream. ``ing_pause`` reaches it 2 cycles after the queue crosses its
threshold and its beats reach the queue about 4 cycles after they are
taken, so at most 14 beats and 2 frames arrive after the pause point, and
the queue takes them all.

A port's frame starts on egress once its last beat, or 8 of its beats, are in
the queue. From then on, the traffic manager must deliver the remaining beats
of that frame at no less than the port's line rate (one beat in 52 cycles on
average, and no gap longer than 100 cycles while ``ing_pause[p]`` is low), or
the MAC may run dry inside the frame.

Egress stream and credits (east edge)
=====================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``egr_valid``
     - out
     - a beat for ``egr_port``; registered; there is no ready
   * - ``egr_data[127:0]``
     - out
     - frame bytes
   * - ``egr_port[5:0]``
     - out
     - port, 0 to 47
   * - ``egr_last``
     - out
     - last beat of the frame
   * - ``egr_bytes[3:0]``
     - out
     - valid bytes of the last beat, left aligned; 0 means 16
   * - ``crd_return[47:0]``
     - in
     - each cycle in which bit p is high returns one beat slot of port p's
       transmit FIFO

Beats of different ports interleave on egress; the beats of one port's frame
are in order and frames of one port are in the order of ingress. The block
keeps a credit counter for each port. It starts at zero after reset, rises
by one for each returned slot and falls by one for each beat committed
to that port, which is when the channel schedules the beat, before it
leaves; a return and a commit in the same cycle leave it unchanged. The
block never sends more beats to a port than it has received credits, so the
MAC group can size its transmit FIFO and return one credit for each free
slot. The counter saturates at 255; the MAC group must never have more than
255 slots outstanding.

After its own reset, the MAC group returns one credit for each free FIFO
slot. The MAC group's transmit reset is asserted with ``core_rst_n`` and must
be released at least 8 ``core_clk`` cycles after ``core_rst_n`` rises. Counting
the cycle in which ``core_rst_n`` rises as cycle 0, a ``crd_return`` pulse in
cycle 8 or later is counted, and one while ``core_rst_n`` is low or in cycles
1 to 5 is ignored. Pulses in cycles 6 and 7 may be counted or not, since
``core_rst_n`` is asynchronous and its synchronizer may take one cycle more;
the counters leave reset early enough that cycle 8 is never missed. A MAC
group released as required returns nothing before cycle 8. A slot is
returned when the last byte of its beat has left the MAC.

Latency and FIFO depth
----------------------

With GCM-AES-256 and nothing else running, a port whose next frame is fully
in its queue sends the first beat of that frame at most 42 cycles after the
credit that allows it is returned. Under full contention (all six ports of a
channel and all eight channels busy) a beat leaves at most 150 cycles after
its credit returned. A MAC transmit FIFO of 4 beats therefore never runs dry
inside a frame at line rate: a beat lasts 52.8 cycles on a 2.5 Gb/s line,
and 1 + ceil(150 / 52.8) = 4.

Protected frame format
======================

An ingress frame of length L bytes is DA (6), SA (6) and the user data
(L - 12 bytes, starting with the EtherType). The protected frame is

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Content
   * - DA, SA
     - 12
     - as received
   * - SecTAG
     - 8 or 16
     - MACsec EtherType 0x88E5, TCI and AN, SL, PN, and the SCI when the
       association's ``SCI`` bit is set
   * - Secure data
     - L - 12
     - the user data, encrypted
   * - ICV
     - 16
     - the GCM authentication tag

The TCI and AN byte is ``V=0, ES=0, SC, SCB=0, E=1, C=1, AN[1:0]`` (bits 7 to
0), with SC equal to the association's ``SCI`` bit and AN its ``AN`` field. SL
is the secure data length when it is below 48, else 0. The PN field is the
low 32 bits of the frame's packet number. The SCI field is the association's
64-bit SCI.

The cipher is GCM-AES with the association's key (128 or 256 bits). The
96-bit IV is SCI (8 bytes) followed by PN[31:0] (4 bytes) for a plain
association, and (SSCI (4 bytes) followed by PN[63:0] (8 bytes)) XOR salt (12
bytes) for an XPN association. The additional authenticated data is DA, SA
and the SecTAG; the plaintext is the user data; the ICV is the full 16-byte
tag. Output length is L + 24 (L + 32 with the SCI), and the number of egress
beats, and so of credits taken, is that length divided by 16, rounded up.

Packet numbers
--------------

Each association holds the next PN to use. A frame takes that PN when it
starts, and the association's PN becomes PN + 1. The limit is 2^32 - 1 for a
plain association and 2^64 - 1 for an XPN association. A frame that takes the
limit itself is sent; the PN is then left at the limit and the association's
``EXHAUSTED`` bit is set. A frame that takes its PN while ``EXHAUSTED`` is set
is not sent. Since the frame that takes the limit sets ``EXHAUSTED``, every
later frame of the association is discarded, including one that starts in the
next cycle: its beats are discarded from the queue, it takes no credit, and
``DROP_EXHAUSTED`` counts it. A frame of a plain association whose PN is above
2^32 - 1 is discarded as an exhausted one is and counted in
``DROP_EXHAUSTED``, and ``EXHAUSTED`` and the PN stay as they are.
``THRESHOLD`` is set when a frame takes a PN equal to or above the channel's
``PN_THRESHOLD``. Writing the PN clears both bits. The block does not check
that a written PN is new: software must install a new key before it writes a
PN at or below one already used under the installed key. ``PN_HI`` and
``PN_LO`` are read separately, so software reads them while the association
carries no traffic, or the pair may be torn.

Two ports may use one association. Their frames take PNs in the order in
which they start, each exactly once.

Register port (south edge, ``reg_clk``)
=======================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``csr_req``
     - in
     - request; held high with its payload until ``csr_ack`` rises
   * - ``csr_write``
     - in
     - 1 write, 0 read
   * - ``csr_addr[15:0]``
     - in
     - byte address
   * - ``csr_wdata[31:0]``
     - in
     - write data
   * - ``csr_ack``
     - out
     - the access is complete; stays high until ``csr_req`` falls, then falls
   * - ``csr_rdata[31:0]``
     - out
     - read data, or a write's status; valid while ``csr_ack`` is high

An access is a four-phase handshake on ``reg_clk``: the host raises ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and holds them until ``csr_ack``
rises; it then lowers ``csr_req`` and may raise the next request once
``csr_ack`` is low. Accesses are done one at a time, in order, in the
``core_clk`` domain. A read returns the register in ``csr_rdata``. A write
returns its status in ``csr_rdata``:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused by an association rule below; nothing changed
   * - 2
     - read-only or unmapped address; nothing changed

A read of an unmapped address returns 0. Outside resets, ``csr_ack`` rises
within 11 ``reg_clk`` cycles of ``csr_req`` rising for a read or write, and
within 11 ``reg_clk`` cycles plus 124 ``core_clk`` cycles for a ``KEY_INSTALL``
write. An installation takes longer in a busy channel, because its hash-key
job waits behind the channel's frame jobs for their turns at egress, and
the bound holds with every channel sending at the full egress rate.

Register map
============

Bits that a register's description does not name read as 0 and are
ignored when written.

Global registers (``0x0000`` to ``0x0FFF``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D534543
     - block identifier
   * - 0x0004
     - ``CAPABILITY``
     - RO
     - 0x00206820
     - [7:0] GHASH digit width D in bits; [11:8] channels; [15:12] ports per
       channel; [23:16] associations per channel
   * - 0x0010 + 4k
     - ``KEY_k`` (k = 0..7)
     - RW
     - 0
     - key staging: ``KEY_0`` holds key bytes 0 to 3, ``KEY_7`` bytes 28 to
       31; AES-128 uses ``KEY_0`` to ``KEY_3``
   * - 0x0030
     - ``KEY_CONTROL``
     - RW
     - 0
     - [0] key length: 0 for 128 bits, 1 for 256 bits

Channel registers (channel c at ``0x1000 * (c + 1)``, c = 0..7)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``PN_THRESHOLD_HI``
     - RW
     - 0xFFFFFFFF
     - threshold PN, bits 63:32
   * - 0x004
     - ``PN_THRESHOLD_LO``
     - RW
     - 0xFFFFFFFF
     - threshold PN, bits 31:0
   * - 0x008
     - ``DROP_INVALID``
     - RO
     - 0
     - frames dropped at ingress for an invalid association (saturating)
   * - 0x00C
     - ``DROP_EXHAUSTED``
     - RO
     - 0
     - frames discarded for an exhausted PN (saturating)
   * - 0x010
     - ``KEY_INSTALL``
     - WO
     - 
     - [4:0] association: installs the staged key (``KEY_k``, ``KEY_CONTROL``);
       reads as 0
   * - 0x014
     - ``EXHAUSTED``
     - RO
     - 0
     - bit a: association a's ``EXHAUSTED``
   * - 0x018
     - ``THRESHOLD``
     - RO
     - 0
     - bit a: association a's ``THRESHOLD``

Association a of channel c sits at ``0x1000 * (c + 1) + 0x800 + 0x40 * a``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONFIG``
     - RW
     - 0
     - [0] ``VALID``; [1] ``AES256`` (read only, set by the last key
       installation); [2] ``XPN``; [3] ``SCI`` (send the SCI in the SecTAG);
       [5:4] ``AN``; [6] ``KEYED`` (read only, a key is installed)
   * - 0x04
     - ``SCI_HI``
     - RW
     - undefined
     - SCI bytes 0 to 3
   * - 0x08
     - ``SCI_LO``
     - RW
     - undefined
     - SCI bytes 4 to 7
   * - 0x0C
     - ``PN_HI``
     - RW
     - undefined
     - write: stages PN bits 63:32 in the channel's one staging register,
       shared by its associations and cleared by reset and by every ``PN_LO``
       write that is done; read: the association's PN bits 63:32
   * - 0x10
     - ``PN_LO``
     - RW
     - undefined
     - write: sets the PN to the staged high word and this low word in one
       step; read: PN bits 31:0
   * - 0x14, 0x18, 0x1C
     - ``SALT_0``, ``SALT_1``, ``SALT_2``
     - RW
     - undefined
     - XPN salt bytes 0 to 3, 4 to 7, 8 to 11
   * - 0x20
     - ``SSCI``
     - RW
     - undefined
     - XPN short SCI
   * - 0x24
     - ``IN_FLIGHT``
     - RO
     - 0
     - frames of this association in the channel, from first beat taken to
       last beat sent or discarded; a frame dropped at ingress for an invalid
       association is not counted

The association's key, SCI, PN (``PN_HI`` as well as ``PN_LO``), salt and
SSCI can be written, and its key installed, only while ``VALID`` is clear and
``IN_FLIGHT`` is zero. Otherwise the write is refused (status 1) and changes
nothing. A ``CONFIG`` write that changes only ``VALID``, or nothing, is always
done. One that changes ``XPN``, ``SCI`` or ``AN`` follows the rule above,
judged on ``VALID`` as it was before the write, so one write may set ``VALID``
and change them together.
Global registers and ``PN_THRESHOLD`` return to their reset values on a core
reset. The association's state words and key are
undefined after reset until written.

Key installation: software writes ``KEY_0`` to ``KEY_7`` and ``KEY_CONTROL``,
then writes the association number to the channel's ``KEY_INSTALL``. The
channel checks the rule above, the top expands the key into the channel's
round-key banks, and the channel then computes the hash key H = E(K, 0^128)
in its own pipeline. The write completes (``csr_ack``) only when H is stored,
and ``CONFIG`` then shows ``KEYED`` and the key length.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write and a frame on one association
     - The write is refused while the frame is in the channel (``IN_FLIGHT``
       is not zero); clearing ``VALID`` is done at once and later frames of
       the association are dropped at ingress, while frames already taken
       are sent with the old state.
   * - Two ports on one association
     - Each frame takes its own PN, in the order the frames start; which of
       two waiting frames starts first is free (round robin).
   * - A key installation during traffic
     - Allowed only on an association with ``VALID`` clear and ``IN_FLIGHT``
       zero; traffic on other associations goes on, and the cipher pauses for
       one cycle for each round-key write.
   * - A write to the PN during a frame of the association
     - Refused (``IN_FLIGHT`` is not zero).
   * - A credit return in the same cycle as a beat to that port
     - Both are counted; the counter does not change.
   * - Two frames of one port
     - Sent in the order they arrived, never interleaved.
   * - An ingress beat for a port whose queue holds 70 beats or 5 frames
     - The beat waits and ``ing_ready`` falls for all ports until the queue
       takes it.

Resets
======

``core_rst_n`` resets the whole ``core_clk`` domain: queues, associations'
flags and counters (state words and keys keep no defined value), credit
counters, and the core half of the register port. The reset passes a
two-flop synchronizer and a registered tree, so it takes effect at most 5
cycles after ``core_rst_n`` falls. From then until 8 cycles after it rises,
``ing_ready`` and ``egr_valid`` are low, and ``ing_ready`` is high again by
cycle 10, with the cycles counted as in the credit paragraph above (cycle 0
is the one in which ``core_rst_n`` rises). Credit returns are ignored as
that paragraph states.
Beats taken before the reset took effect are lost with the rest of the
queues. A frame in progress on egress is cut short: the MAC
group is reset with the block and discards it. A register access in progress
is held: the ``reg_clk`` half keeps the request, and the core half performs it
after its reset, on the reset state.

``reg_rst_n`` resets the ``reg_clk`` half of the register port alone. It takes
effect at most 3 ``reg_clk`` cycles after it falls, and ``csr_ack`` is low
from then on until an access made after the reset completes. An access in
progress is abandoned, and if the core half has already taken it, the core
half completes it and discards the acknowledgement. After ``reg_rst_n`` rises,
the ``reg_clk`` half takes no new request until the core half reports itself
idle, which takes at most 6 ``reg_clk`` cycles plus the remainder of an access
already taken (up to 124 ``core_clk`` cycles for a key installation). The host
may raise ``csr_req`` in the first cycle after the reset; it is simply
acknowledged later.

Both resets together return the block to its reset state.
