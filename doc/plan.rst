=====================
Maelstrom-MSEC plan
=====================

Maelstrom-MSEC encrypts the egress traffic of a 48-port switch with GCM-AES
as IEEE 802.1AE specifies, for 128- and 256-bit keys, with and without
extended packet numbering (XPN). Eight identical channels do the cipher work
for six ports each. A top level between them distributes frames, merges the
encrypted streams, keeps the MAC credits and expands keys. The kit is ASAP7;
the core clock is 1.03125 GHz (969.7 ps), a tenth of the 10.3125 Gb/s QXGMII
lane rate, timed at SS 0.63 V 100 C. The ports, registers and rules that a
user sees are in interface.rst; this document explains how the block meets
them.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``msec_top``
     - eight ``msec_channel`` instances and the spine logic
   * - Hardened partition
     - ``msec_channel``
     - hardened once, placed eight times, no parameter override
   * - Core clock
     - ``core_clk``
     - 969.7 ps; the only clock inside a channel
   * - Register clock
     - ``reg_clk``
     - 4.0 ns, asynchronous, top level only
   * - Functional mode
     - ``func``
     - ``scan_en`` = 0 by case analysis
   * - Scan shift mode
     - ``shift``
     - ``scan_en`` = 1, both clocks at 10 ns (100 MHz)
   * - Corners
     - SS, TT, FF
     - setup at SS, hold at FF and SS

Setup uncertainty is 30 ps on ``core_clk`` and 120 ps on ``reg_clk``, hold 10
ps on both, with 5% on-chip variation on cells and nets and 10% on the SRAM
macros, whose timing views are typical only. Every figure that rests on
those views is an estimate.

Data flow
=========

A frame enters on the ingress stream at the west edge, one 16-byte beat a
cycle at most. The top registers it, holds it in a short skid buffer and
sends it along the spine to the channel that owns the port (ports 6c to
6c + 5 belong to channel c). The channel queues the beats in its frame
buffer, one queue of 85 beats and 8 frame descriptors per port.

When a port has a queued frame and a credit, the channel's scheduler issues
jobs for it, one per egress beat. A job for user data reads its beat from the
frame buffer while its counter block is formed, and the ICV job forms the
block for E(K,J0). The counter block passes through the two AES round units,
and the keystream that comes out is XORed with the plaintext, realigned behind
the SecTAG, hashed by GHASH and queued for the egress merge. The top grants
one channel a cycle, merges the granted beat onto the spine and sends it out
on the east edge.

Channel units
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``msec_frame_buffer``
     - per-port queues in two interleaved 256x128 banks (even and odd beat
       addresses), per-port frame descriptors in flops
   * - ``msec_scheduler``
     - round robin among ports with a queued frame and a credit; one job
       per egress beat
   * - ``msec_assoc_table``
     - 128x64 SRAM, four words an association (SCI, PN, salt high, salt low
       with SSCI); PN read, increment and write-back with forwarding; limit
       and threshold; in-flight count per association
   * - ``msec_round_keys``
     - two 256x128 banks at ``association * 8 + i``; write port from the top
   * - ``msec_counter_block``
     - per-port counter and cached round key 0; counter block and the first
       AddRoundKey
   * - ``msec_aes_round`` (x2)
     - one AES round a cycle on one held block
   * - ``msec_ghash``
     - digit-serial GF(2^128) multiplier (``msec_gf128_mult``), per-port
       accumulators and per-frame tail state
   * - ``msec_frame_format``
     - keystream XOR, realignment, SecTAG insertion and ICV append
   * - ``msec_output_queue``
     - finished beats waiting for an egress grant; the format stage holds a
       job back while the queue has no place for its beat
   * - ``msec_channel_cfg``
     - register access to the association table and channel status

Round keys and the cipher pipeline
----------------------------------

CTR mode encrypts counter blocks, so the data never enters the round units.
Unit 0 runs rounds 1 to 7 (AES-256) or 1 to 5 (AES-128) and unit 1 the rest,
one round a cycle, each unit holding one block. A block leaves every 7 or 5
cycles, and one pipeline serves both key lengths. A block of one key length
behind a block of the other waits until unit 1 is free.

The round keys are expanded once, when the key is installed, and cached in
the two banks, as in the pipelined LEA cipher with a stored last round key
(Pipelined LEA encryption and decryption block, Smart Media Journal 6(3),
2017, section II.3). Each unit reads one key a cycle from its own bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - AES-256
     - AES-128
   * - 0, read by unit 0
     - round keys 0 to 7
     - round keys 0 to 5
   * - 1, read by unit 1
     - round keys 8 to 14, H at i = 7
     - round keys 6 to 10, H at i = 7

Since both banks are busy every cycle at full rate, round key 0 and H are
read once at a frame's start into the port's context and into GHASH's state
for that frame, which costs one bubble a frame. The channel computes H itself
by running an all-zero block through its own pipeline after the key is
written, and the install completes only when H is stored. A key write takes
the bank for a cycle and stalls the cipher for that cycle.

The round is a single-cycle recurrence (state register, SubBytes, ShiftRows,
MixColumns, AddRoundKey, state register) that pipelining cannot break, so it
sets the channel's clock. The S-box is a truth table mapped for delay.

GHASH
-----

GHASH takes 128/D cycles a block, 4 at D = 32, within the block interval, so
the per-port accumulation closes. Each block is hashed with the H of its own
frame: GHASH keeps every frame's tail state (H, bit lengths, E(K,J0)), so a
port's next frame can start at once. A port's next block starts in the
cycle the previous product is done, with the accumulator XOR the block
formed on the way into the multiplier, so one port runs at exactly 128/D
cycles a block. The multiplier is shared by the channel's six ports.

D is 32. The first synthesis gave 82,320, 87,418 and 98,057 channel cells at
D = 16, 32 and 64, so D = 16 came nearest the 28,000-cell estimate, but at
D = 16 the shared multiplier hashes one block in 8 cycles for all six ports
and the sustained workload ran a MAC dry (runs/01_first_synthesis.rst).
Throughput is one block per max(7, 128/D) = 7 or max(5, 128/D) = 5 cycles,
and ``CAPABILITY`` reports D.

Throughput
==========

Throughput counts AES blocks: each 16 bytes of user data, and E(K,J0) once a
frame. A channel with frames waiting encrypts one every 7 cycles (AES-256) or
5 (AES-128). The SecTAG and ICV beats take no cipher slot, and each frame
adds a setup of a few cycles.

GHASH sets the shortest interval between two frames of a channel. Its
multiplier is shared by the six ports and takes 128/D = 4 cycles for every
block it hashes, and even a 14-byte frame hashes four (two AAD blocks, one
data block and the length block). A channel therefore finishes at most one
frame every 16 cycles, whatever the key length. With AES-128, GHASH rather
than the cipher sets the pace for frames of fewer than 7 data blocks, since a
frame of B data blocks costs 4 x (B + 3) cycles of GHASH against 5 x (B + 1)
of cipher.

A byte lasts 3.2 ns on a 2.5 Gb/s line, which is 3.3 cycles. Against wire
time (preamble and gap, 20 bytes a frame, included) a 64-byte frame with SCI
(60 bytes from the queue, 92 on egress) lasts 383 cycles on its port and
needs 4 blocks, 28 cycles with AES-256 plus its setup. A 1518-byte frame
lasts 5,180 cycles and needs 95 blocks, 665 cycles. Six such ports load the
channel to about 45% with short frames and 77% with long ones, and no frame
length loads it above 79% (reached near 2,000 bytes). AES-128 loads it at
most 56%.

The egress bus carries 132 Gb/s (128 bits at 1.03125 GHz) for 120 Gb/s of
ports, and the ingress bus the same for less, since the SecTAG and ICV are
added inside.

Credit loop and latency
=======================

The top keeps a credit counter for each port. It counts returns and egress
beats, starts at zero, and ``crd_avail`` is set whenever it is at least one.
A channel keeps at most one take per port in flight until it shows in
``crd_avail``. The budget for a credit return to the first beat of the port's
next frame, for GCM-AES-256 with nothing else running, against the
specification's 42 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``crd_return`` register, counter update, ``crd_avail`` register
     - 2
   * - spine hop into the channel
     - 1
   * - scheduler issue, frame-buffer and association reads, PN update
     - 4
   * - counter block and round key 0
     - 1
   * - unit 0 and unit 1 (14 rounds)
     - 14
   * - keystream XOR, format, output queue
     - 2
   * - grant, spine hop, egress register
     - 4
   * - total
     - 28

The bench measures the largest such latency (``FIGURE credit_latency_cycles``).

Floorplan
=========

The channel is a 3:2 rectangle with its long edge on the spine. It is sized
from the first synthesis so that cells, taps and macros fill 56% of its
core. The four 256x128 SRAMs (16.72 by 84 um each) stand along the far edge
with their pins facing the logic between them:

::

    far edge
    +------+----------------+------+------+----------------+------+
    | RK0  | round unit 0,  | FB0  | FB1  | round unit 1,  | RK1  |
    | MY   | counter block  | R0   | MY   | GHASH          | R0   |
    +------+----------------+------+------+----------------+------+
    |  pin registers, scheduler, frame format, output queue, AT    |
    +------------------- signal pins on M5 (spine) ----------------+

RK are the round-key banks, FB the frame-buffer banks and AT the 128x64
association table. GHASH and the per-port contexts sit beside the round
units, and the lower band keeps only the pin registers, frame format,
scheduler, output queue and association table, under 70% density.

The top die holds the channels in two rows of four with gaps of at most
10 um. The north row is placed R0 with its pins facing down and the south
row MX with its pins facing up, so channel c and channel c + 4 face each
other across the spine. The spine runs about 890 um from the ingress pins
at the west edge to the egress pins at the east edge. In run 10 the ingress
bus registers at its centre reached channel pins 430 um away with 7 ps to
spare, so about half the spine is what one cycle carries between two
registers with no logic between. Every bus along the spine is therefore cut
by registers, and those that set the length of a hop are held at fixed
places through global placement:

.. list-table::
   :header-rows: 1

   * - Registers
     - Place
     - Reason
   * - ingress edge registers, ``ing_ready`` and ``ing_pause``
     - held at the west pins
     - the pins drive them directly, with no logic in front
   * - credit return registers
     - held at the east pins
     - left free, they stood up to 590 um from their pins (run 15)
   * - skid buffer entries, read and write selects, count, ``in_ready`` and
       ``in_pause`` copies, ingress bus registers
     - held in every other row of a 40 um block that ends 8 um west of
       pair 1's round-key stage (x = 302 to 342 um)
     - the read select and the dispatch decision stay local, the edge
       registers reach the entries over one plain wire, the bus reaches
       every channel pin within about 430 um, and no pause hop from an east
       channel to the west pins is longer than half the spine; at the
       spine's centre the block stood beside the key expansion and the
       register file, and the wires crossing both detoured (run 13)
   * - pair stage ``g_pair[p]``
     - held between channels p and p + 4, under their round-key and
       register pins
     - one register stage out and one back for both channels of a pair
   * - egress pin registers (``out_*`` of each channel)
     - held under the channel's ``out_*`` pins, in the rows nearest it
     - left free, the placer pulled the west channels' registers east, and
       353 egress nets crossed the spine's centre block (run 13)
   * - ``ing_ready``, ``ing_pause``, register port, key expansion, credit
       counters, the merge itself and its east-edge registers
     - placed freely
     - the placer keeps them between their pins and their loads; egress
       registers held at the east pins put the whole 800 um from channel 4
       into the merge's cycle (run 07)

The egress merge ORs the masked beats of each pair's two channels first
and then the pairs from west to east. The partial sums are kept as wires,
so synthesis cannot regroup them, and each bit of the merged beat runs east
along the spine once: 139 wires cross the centre, where the tree that
synthesis built in run 13 took 353 (pin registers and tree together). The
function is unchanged (an equivalence proof against the previous merge is
in runs/15).

The skid buffer has four entries. ``ing_ready`` stays high only while the
entries can take the beat in the edge register, the beat offered this
cycle and the one offered next cycle, so a steady stream flows at one beat
a cycle with one beat waiting, as before the change.

A frame is judged on ``VALID`` in the cycle its first beat is taken, not
when the beat reaches its channel, because the beat can wait in the skid
buffer for as long as another port's full queue holds the head. As the
first beat enters the skid buffer, the top sends the frame's association to
its channel on its own wires (``in_start`` and ``in_start_assoc``), which
have no queue to wait in. The channel reads ``VALID`` there, counts the
frame in ``IN_FLIGHT`` or in ``DROP_INVALID`` at once, and keeps its decision
in an eight-entry FIFO until the beat arrives. The start reaches the
channel a cycle ahead of its beat at the least, and a decision waits only
for a beat that was still in the skid buffer two cycles before, so at most
four decisions wait at once, and more than one only while the head beat is
held. Starts and beats of one channel keep their order, so the FIFO needs
no tag.

The pair stages carry the round-key writes and the register accesses, which
are not on a frame's path. Each adds one cycle out and one back, so a
channel register access takes two cycles more than without them and a key
installation four. In simulation of the top with its real channels and no
traffic, an AES-256 installation takes 55 cycles from the core half taking
the access to its acknowledge (51 without the stages). A pair stage passes
read data only from a channel that answers, so the register port takes the
OR of the four pairs instead of a mux on the target channel. Frames never
pass the pair stages, and the credit loop above is unchanged.

In a busy channel the hash-key job waits behind frame jobs. While it waits
for its cipher slot no frame job issues, so the jobs ahead of it are those
in the job queue when the wait begins, eight at most. Each of them that
makes a beat needs room in the four-beat output queue, and when all eight
channels send, the egress merge takes a beat from the channel once in 8
cycles. The eighth job therefore enters the format stage at most 64 cycles
after the wait begins. The hash-key block runs its rounds meanwhile behind
those jobs' blocks, and a round unit passes a block every 7 cycles
(AES-256), faster than the merge, so H is stored a few cycles after the
last job ahead leaves, well within the 21 cycles that the same steps take
in an idle channel. An installation thus takes at most 55 + 64 = 119
cycles, and the specification allows 124 ``core_clk`` cycles. A second
cycle per round key in the key expansion would add 14 cycles for AES-256
and break that bound, so the expansion keeps one cycle per round key.

The register port, clocks, resets and scan pins enter through the centre of
the south edge. The core clock is rooted at the spine's centre, and the tree
drives each channel's clock pin early by that channel's insertion delay, so
that the registers on both sides of a spine hop see the same clock. Port
budgets count from the mean clock arrival at each level's registers, so
insertion cancels; the port registers must sit within the kit's skew window
of that mean.

Power
=====

Channels route signals on M1 to M6 and bring their supplies out as M6
straps. The top routes signals on M1 to M7 and carries power on an M8/M9
mesh fed from bumps. Static IR drop is at most 3% per rail in total, shared
as 0.75% inside a channel and 2.25% in the top, with 6 mW for each 256x128
SRAM and 2 mW for each 128x64 at the typical corner.

Scan and clock gating
=====================

Every flop is a scan flop (SDFH, whose only output is QN, so chains invert).
Chains are stitched by location after placement, four in each channel. At
the top, channel c's four chains and the top's own ``core_clk`` flops of that
region form chain c (0 to 7), and the ``reg_clk`` flops form chain 8. No chain
ends on a synchronizer's first stage. Clock gates come from the RTL wrapper,
with ``scan_en`` as their test enable.

Margins for the kit update
==========================

The late kit update bans every x1 flop and scan flop and the SLVT XOR2 and
XNOR2 cells, and raises wire capacitance on M1 to M7 by 10%. It must be taken
by ECO with under 10% of each level's instances changed beyond the swaps of
banned cells. On the AES round path the flavour change adds about 8 ps a
level over four levels, the wire capacitance about 19 ps and the flop change
about 3 ps, which is about 57 ps with OCV. The frozen flow therefore repairs
to 70 ps of setup margin at SS on channel register-to-register paths and
25 ps on spine hops, keeps SLVT under 20% of cells at each level (the cap is
35%), and leaves placement room outside the lower band for cells to grow a
site without moving neighbours.

The flow takes those margins as repair targets, and the routed databases
did not reach them. The channel kept 10.3 ps of setup at SS (its groups
7 to 80 ps, runs/12), the top 6.6 ps (runs/16). What covers the risk is the
ECO itself: on the channel the update cost 4 ps of setup once repaired, the
ECO changed 6.18% of the instances beyond the swaps, and the ECO database
signs off (runs/14). The top's ECO is tried in runs/17.

Verification
============

The specification (interface.rst) came first, then a Python reference model
(model/msec_model.py) that computes each port's expected egress bytes with
GCM-AES from the ``cryptography`` package. The self-checking bench
``msec_tb`` was written from the specification and the model alone. It
drives and reads the design at its ports and names no signal inside the
RTL (its hierarchical references reach only its own traffic, host, MAC and
checker blocks), so it checks the specification, not the RTL's structure.
It reads the model's vectors from tests/cases/ and checks each
port's output, the credit rule, the latency and the throughput. The channel
level uses the same bench with the instance set to one channel. The credit
loop and the packet-number rules are model-checked in Murphi (``make
model``).
