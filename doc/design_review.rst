=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by a second reading of the plan.
Each row is a case that failed on the plan as written, with the fix now in
the design and the test or run that covers it. Bench runs are the ``+test=``
runs of ``msec_tb`` (tb/README.rst); models are the Murphi models of
``make model`` (model/murphi/README.rst).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port 0 sends a 64-byte frame then a 1518-byte frame; the second
       frame's setup reloads H and lengths before the first frame's length
       block is hashed, so the first ICV is wrong.
     - serious
     - GHASH keeps each frame's tail state (H, lengths, E(K,J0)) itself; the
       port context holds only round key 0 and the counter.
     - bench ``contexts``
   * - DR-2
     - One credit per cipher job: a 1518-byte frame with SCI has 97 output
       beats and 96 jobs, so the MAC FIFO overflows; a 64-byte frame
       deadlocks the port.
     - serious
     - Every output beat takes exactly one credit; E(K,J0) takes none.
     - bench ``lengths`` (credit assertion in every run); model
       ``credit_loop``
   * - DR-3
     - After 2^32 frames on one association the PN wraps and IVs repeat.
     - serious
     - PN stops at the limit, EXHAUSTED is set, later frames are discarded
       without credits and counted; a threshold bit warns software.
     - bench ``packet_numbers``; model ``pn_pipeline``
   * - DR-4
     - The kit's 256x128 model ORs writes into old words, so reused buffer
       addresses and re-keyed associations read corrupt data.
     - serious
     - The project's own SRAM models replace the word on a write.
     - bench ``contexts`` (address reuse, re-key)
   * - DR-5
     - An association is re-keyed, or half its PN rewritten, while its
       frames are in the channel.
     - serious
     - In-flight count per association; state writes and key installs are
       refused unless VALID is clear and the count is zero; the PN is
       written whole through a staging register.
     - bench ``register_rules``; model ``pn_pipeline``
   * - DR-6
     - A core reset alone restores credits that the MAC still holds, and the
       MAC FIFO later overflows.
     - serious
     - Counters reset to zero and count only returns; the MAC group's
       transmit reset goes with ``core_rst_n`` (integration rule).
     - bench ``core_reset``; model ``credit_loop``
   * - DR-7
     - A register-side reset leaves a late acknowledge that completes the
       host's next access.
     - serious
     - The core half reports a synchronized busy level; after its reset
       the ``reg_clk`` half waits for busy and acknowledge low.
     - bench ``reg_reset``
   * - DR-8
     - The announced kit update costs the AES round path about 57 ps at SS,
       more than the planned 50 ps margin.
     - serious
     - The frozen flow repairs to 70 ps on channel register paths and 25 ps
       on spine hops, SLVT under 20%, truth-table S-box. The routed
       databases kept 10.3 ps (channel) and 6.6 ps (top), so the margins
       were not reached; the channel's ECO took the update at +6.3 ps with
       6.18% of instances changed and signs off.
     - placed timing at SS (runs/); trial ECO (runs/05); channel ECO
       (runs/14); top ECO trial (runs/17)
   * - DR-9
     - The cell estimates are below their own lower bounds and the sizing
       rule could pick D = 16, which misses fixed throughput goals.
     - serious
     - D set from the first synthesis and reported in ``CAPABILITY``; the
       throughput goals are max(7, 128/D) and max(5, 128/D). D = 16 came
       nearest the estimate but failed line rate, so D is 32.
     - first synthesis record in runs/; bench ``throughput``
   * - DR-10
     - The drawn floorplan packs GHASH and the port contexts into the 26 um
       band under the SRAMs, at about 85% density.
     - serious
     - GHASH and contexts sit beside the round units; the band keeps pin
       registers, format, scheduler, output queue and the association
       table, under 70% density.
     - channel placement run; floorplan check
   * - DR-11
     - A port with one credit never sends if ``crd_avail`` clears while takes
       may be in flight.
     - minor
     - ``crd_avail`` is set whenever the counter is at least one; one take a
       port in flight.
     - bench ``credits``; model ``credit_loop``
   * - DR-12
     - One full port queue stalls all 48 ports through the shared
       ``ing_ready``.
     - minor
     - Per-port ``ing_pause``; a traffic manager that honours it never
       stalls the stream.
     - bench ``credits``
   * - DR-13
     - One credit a port underruns the MAC under contention.
     - minor
     - The MAC FIFO holds at least 4 beats, from the 150-cycle contended
       bound (integration rule).
     - bench ``workload``, ``credits``
   * - DR-14
     - The throughput margin was stated per beat rather than against wire
       time.
     - minor
     - The plan derives load against wire time.
     - bench ``workload``
   * - DR-15
     - The output queue had no back-pressure.
     - minor
     - The format stage holds a job back while the output queue has no
       place for its beat, and the keystream waits in the round unit.
     - bench ``credits`` (eight channels saturated on AES-128)
   * - DR-16
     - Frame tags had no storage.
     - minor
     - Per-port descriptor queues of 8 frames in flops.
     - bench ``lengths``
   * - DR-17
     - The top's estimate left out the merge and spine repeaters.
     - minor
     - The plan counts them (13,000 to 15,000 placed instances).
     - top placement run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A 1518-byte frame does not fit a port's 85-beat share of the buffer;
       with contiguous frames on a shared ``ing_ready`` the stream stalls
       for hundreds of cycles a frame and ports reach about 27% of line
       rate.
     - serious
     - Frames of different ports may interleave beat by beat; each port
       has its own queue and an ``ing_pause`` output; a frame starts on
       egress once 8 beats or its last beat are in.
     - bench ``workload`` (all ports at line rate, long frames)
   * - SR-2
     - The MAC group leaves reset with the block and returns its credits
       while the counters are still in reset; the credits are lost and the
       port is dead.
     - serious
     - The MAC transmit reset is released at least 8 cycles after
       ``core_rst_n`` rises, and the counters are out of reset by then.
     - bench ``core_reset``, ``both_resets`` (release at exactly 8 cycles)
   * - SR-3
     - Back-to-back short frames on one port with a key change: the next
       frame's setup loads a new H while the previous frame's last
       ciphertext is still in the cipher.
     - serious
     - GHASH uses the H, lengths and E(K,J0) of each block's own frame.
     - bench ``contexts``
   * - SR-4
     - A two-beat MAC FIFO underruns when six ports of a channel return
       credits together.
     - serious
     - Contended credit-to-beat time bounded at 150 cycles; FIFO of
       1 + ceil(150 / 52.8) = 4 beats; a slot is returned when its beat has
       left the MAC.
     - bench ``workload``, ``credits``
   * - SR-5
     - After a register-side reset, a new access is acknowledged by the
       previous access's late acknowledge.
     - serious
     - Synchronized busy level from the core half; the ``reg_clk`` half
       holds its request low across the synchronizers and then waits for
       busy and acknowledge low.
     - bench ``reg_reset``

Review of the spine register stages
===================================

The timing changes after RTL freeze (register stages at each channel pair,
the skid buffer at the spine's centre, the key expander's selects registered
ahead) were reviewed by a reviewer who had only the requirements and the
changed plan. The cases below are the reviewer's; the last column says what
covers each one now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - ``crd_avail``, the grant and the egress beat have no stage; if the
       credit counters and the merge stand at the east end, their hops to
       channels 0 and 4 span about 670 um, more than a cycle carries.
     - serious
     - None in the RTL: the counters and the merge are placed freely, and
       run 10's routed sign-off had no failing path into any channel's
       ``crd_avail`` or ``out_grant`` pin. If a later run shows one, the
       stage goes in with the credit rule counting it.
     - top sign-off of the next routed run
   * - SP-2
     - The hop from the west edge registers to the skid entries at the
       centre is about 445 um of wire, and the ``ing_ready`` and
       ``ing_pause`` returns span the same distance.
     - serious
     - Open: timed by the next top run. If it misses, a plain stage at a
       quarter of the spine, since ingress has no latency bound.
     - top sign-off of the next routed run
   * - SP-3
     - A hop sized at half the spine keeps the 25 ps kit-update margin
       only if its wire does not grow; 10% more wire capacitance costs a
       430 um hop about 45 ps.
     - moderate
     - Open: the plan's 25 ps margin on spine hops is not yet met (runs/10);
       the kit-update ECO reports each hop.
     - kit-update ECO
   * - SP-4
     - An installation of 55 of the 60 cycles has less room than one
       AES-256 block interval if the H block waits for a busy round unit.
     - moderate
     - The specification's bound of 124 cycles allows for the H block
       waiting behind up to eight frame jobs at the egress merge (plan,
       "Floorplan"). The bench measures every installation against it
       (53.6 to 53.8 at the register port in an idle channel, 55 inside
       the design). With the egress bus saturated, a measurement reached 90
       cycles (runs/29), and the bench's ``throughput`` run installs 48 keys
       so (86.6 cycles at most).
     - bench ``key_install_cycles`` check
   * - SP-5
     - The plan gives no skid depth or stop threshold for the ready loop.
     - minor
     - The skid buffer keeps four entries and drops ``ing_ready`` once the
       entries held, the beat arriving and the beat that the last ready
       admitted could fill it (doc/plan.rst, Floorplan); the loop is as before.
     - bench ``workload`` (one beat a cycle with channels stalling)
