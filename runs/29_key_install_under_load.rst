=====================================================
Run 29: key installation time with egress saturated
=====================================================

The specification gave a ``KEY_INSTALL`` write 11 ``reg_clk`` cycles plus
60 ``core_clk`` cycles, a figure taken from an idle channel (55 cycles for
AES-256 in the core half). We measured the installation with every channel
busy and the egress bus carrying a beat in every cycle, on the RTL of
c76f477, in a scratch copy of the bench that is not kept in the
repository. The copy added a probe module that reads the channel's
configuration state, job queue, output queue and ``cipher_busy`` by
hierarchical reference, a MAC mode that returns each credit 2 to 5 cycles
after its beat, and an egress dump that the reference model checked
afterwards. The RTL was not changed.

Each of four runs (seeds 1 to 4, about 58,000 cycles each) kept two frames
waiting on all 48 ports, half of 1000 to 2000 bytes and half of 14 to 200,
with both pause rules kept. It then made 90 installations (45 of each key
length) on idle associations of the busy channels, each followed by three
register reads, with ``reg_clk`` at 250 MHz and ``core_clk`` at
1.03125 GHz. The same cases ran again without traffic. All 3,652 complete
egress frames matched the model, and ``egr_valid`` was high in every cycle
from the first installation's request to the last one's acknowledge.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Idle (AES-128 / AES-256)
     - Saturated, worst of 360
   * - ``csr_req`` to ``csr_ack``, ``reg_clk`` cycles
     - 16 / 18
     - 27 (107.8 ns)
   * - Core half, access taken to acknowledge, ``core_clk`` cycles
     - 47 / 55
     - 90
   * - ``CFG_KEYS``, cycles
     - 18 / 22
     - 18 / 22
   * - ``CFG_HASH_KEY``, cycles
     - 2 / 2
     - 14
   * - ``CFG_HASH_WAIT``, cycles
     - 17 / 21
     - 53
   * - Jobs in the job queue as the hash-key job issued
     - 0
     - 7
   * - Output-queue pops between the start of the wait and H stored
     - 0
     - 8
   * - Longest gap between pops of a non-empty output queue
     - none
     - 8 cycles

The worst installation (seed 1, channel 2, AES-128) entered
``CFG_HASH_KEY`` with the job queue full, the output queue holding 4 beats
and ``cipher_busy`` high. It waited 9 cycles for its cipher slot and 53 for
H, during which the merge popped the channel's output queue 8 times, once
in 8 cycles. Register reads and writes took at most 7 ``reg_clk`` cycles.
Four of the 360 installations (103.8 ns three times, 107.8 ns once) broke
the old bound of 102.2 ns, and the bench's own check, which held the
installation to 60 cycles beyond the crossing, read 90.75, 82.50, 86.62
and 82.50 and failed every run on that check alone.

Cause and fix
=============

While the hash-key job waits for its cipher slot no frame job issues, but
the jobs already in the job queue, eight at most, must each find room in
the output queue before H can be written, and the merge drains the channel
at one beat in 8 cycles when all eight channels send. The specification now
states 11 ``reg_clk`` cycles plus 124 ``core_clk`` cycles, derived in the
plan as the idle 55 cycles plus 64 for eight merge turns, with 5 to spare,
and the bench's limit follows it. The measured worst of 90 cycles is 34
below it. Four seeds do not show that no traffic pattern comes closer, so
the bound rests on the plan's derivation, not on these runs.
