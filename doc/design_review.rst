Musi-FGDMX design review
========================

We had the plan reviewed once, before any design work, by reviewers who had no
part in writing it and were given only the requirements and the plan. Each of
them hunted one kind of failure across the whole design. One took ordinary
operation, one the limits (errors, resets and mode changes), and one the
budgets of area, pins, timing and power. They worked concrete cases through the
plan step by step, recomputed its budgets, and reported only faults for which
they could show a failing case. The plan was then changed as listed below.
Later work that changes the architecture is reviewed the same way.

A second review of the plan, made by reading it against the requirements
without running anything, found the cases in rows 14 to 19. Each was run as a
directed test on the design as it stood. Rows 17 and 19 held for the plan but
not for the design, which already handled them, and the others changed the
design or the specification.

The last column names the testbench run (``+test=<name>``) or the layout run
that shows each fix. Items marked *to be shown* need a layout or netlist run
that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - With each slot tied to one bank and a two-entry write buffer, nine
       clients on slots 100 to 108 whose residues lie in slots 202 to 234
       send nine residue reads in a row to one bank. The writes waiting for
       that bank overflow the buffer and a leftover is lost, at any bank
       count.
     - serious
     - Banks work in pairs. A residue row lies in one pair, and the leftover
       goes into the bank of that pair that the same cycle's residue read
       leaves free, and the context records the bank. There is no write
       buffer. Since row 14 the row belongs to the client, not to the slot.
     - ``+test=calendars`` (that calendar, and one whose residue reads all hit
       one bank for a whole multiframe), ``+test=workload``,
       ``+test=random``
   * - 2
     - The context is read at c4 and written back at c9, but forwarding
       covered only back-to-back slots. A client on every second slot reads
       U and its residue before the slot ahead has written them, so some
       bytes are sent twice and others lost.
     - serious
     - Every slot compares its client with the stages c5 to c9 and takes the
       youngest match, for the context and the residue word. The match among
       the older stages is chosen a cycle early, so only distance one stays
       in the single-cycle loop.
     - ``+test=calendars`` (one client at every slot distance from 1 to 6),
       ``+test=random``. Placed timing of the distance-one loop at SS:
       +337 ps (run 02).
   * - 3
     - A client with grants and no slots (enabled in the pacer before the
       page switch that gives it slots, removed from the page but left in the
       pacer, or behind a line that stops while the aligner stays locked)
       keeps gaining credit. At 3,000 words a visit the signed 14-bit
       difference G - U passes 8,192 within three visits and reads as no
       credit.
     - serious
     - G - U is read as unsigned and clamped to 4,096 at every slot. The pacer
       grants nothing to a port out of lock, and the aligner drops lock after
       two row times without an overhead word. The software order and the
       remaining loss are stated in the specification (Credit rule).
     - ``+test=credit`` (a client enabled in the pacer several rounds before
       its slots), ``+test=lock`` (a line that stops and restarts),
       ``+test=pages`` (a client removed from the page)
   * - 4
     - The idle clock gates lock out the configuration that would open them.
       The first pacer enable waits for a visit that never comes, the first
       standby-page write never completes, a gate that closes with words in
       flight leaves ``word_valid`` high, and a gate enable that is unknown
       at power-up keeps the flops behind it unknown through reset.
     - serious
     - Each gate is held open during reset and the sweep, while a ring
       request for its logic waits, and until its pipeline has drained. The
       enabled counts are flops that the sweep zeroes. The ring nodes, the
       calendar write path and the grant write path stay on the ungated
       clock.
     - ``+test=idle`` (the first client provisioned from idle, the last one
       removed in mid-traffic, then provisioned again), and the four-state
       simulation of ``make own-checks``, in which no control output is
       unknown after reset (RTL of runs 06 and 07 at both levels; the
       partition's netlist is a listed miss from four-state pessimism of one
       mapped flop, and run 07's top netlist fails too, not traced)
   * - 5
     - With one client on every slot, a ring write to that client's context
       can only use the gap of an overhead word, and the four or five slots of
       that client already in flight write the old context back after it.
     - serious
     - A software context write enters the pipeline at c4 in a cycle without
       a payload word, so forwarding hands the written lane to every younger
       slot.
     - ``+test=credit`` (a ring write to a busy client's context in
       mid-traffic, checked on every later slot)
   * - 6
     - A core reset during a pending pacer write returns the toggles to equal
       and the ring reports the write done. A ring reset during a pending
       write lets the next request be reported done without being carried
       out.
     - serious
     - Each side of the handshake also receives the other domain's
       synchronized reset, so either reset clears the request, the
       acknowledge and the held data together. The node answers busy until
       both sides are out of reset and idle. A partition's context access
       that waits for a free cycle is cancelled when the node withdraws its
       request before the access starts, so no core-domain access outlives
       the node's reset exchange.
     - ``+test=core_reset``, ``+test=ring_reset`` (each reset alone in
       mid-traffic with a request pending, then a ring access and a line word
       in the first cycle after the reset ends), ``+test=ring_drop`` (a ring
       reset while a context write waits on a full line, then a status read
       or a calendar write at the first edge after it, and a dropped lane 0
       write checked in the client's words)
   * - 7
     - A client removed at one page switch and added back later reads a
       residue row that other clients have since overwritten, and sends their
       bytes.
     - serious
     - At first the context kept a 27-bit stamp, and a residue older than the
       row's reuse distance was dropped and counted. Row 14 replaced that:
       each client owns its row, so no other client can overwrite it, and
       software clears lane 1 when it adds a client.
     - ``+test=pages`` (a client removed, several multiframes run, and
       the client added back)
   * - 8
     - In the first outline the four banks (66.9 um together) filled the
       67 um east half with no room for their pin channels, and they could not
       stand under the north row of small macros because 84 + 42 um is more
       than the 111 um height.
     - serious
     - The six small macros stand two high in the north-west. The banks stand
       along the south edge as two pairs whose pins face a shared channel,
       about 91 um in all.
     - Run 02 with its layout picture, and the project's floorplan check
       (keep-outs, pin sides, macro orientation), which passes in CI. Run 04
       moved the small macros to the south-west as well, which cleared the
       global-route overflow, and shows the routed partition
   * - 9
     - Sizing the core from the synthesized area misses 54% once scan (12%)
       and repair and the clock tree (8 to 24%) are added. That gives 60% at
       placement and more after routing.
     - serious
     - Utilization is defined on the placed design with the scan flops in,
       and the outline is sized from the expected placed area (about
       143 x 120 um). It is fixed at RTL freeze from measured figures.
     - Runs 04 and 06 and the floorplan check: 53.8% on the placed
       partition with the chains stitched (run 06; run 02 had 40%, because
       its floorplan overflowed global routing when packed)
   * - 10
     - The first split of the 2.5% drop gave the top 1.5%, though the top
       carries all 168 mW of SRAM power (1.4 W/mm2 before any logic). The
       sign-off tool's notes on closing ASAP7 designs give 1.3% to 2.7% of
       drop at 1.6 W/mm2 with bumps 50 um apart, and about 0.2% inside a
       block.
     - serious
     - The limit is shared as 0.5% inside a partition and 2.0% at the top,
       and the bump pitch is chosen to meet the top's share.
     - ``signoff run`` ir with the specification's SRAM power: 0.34% in the
       partition (run 06), and 1.57% (VDD) and 1.55% (VSS) at the top with bumps 50 um apart a
       rail (runs 06 and 07; run 04 had 4.97% and 9.05% on a sparser grid)
   * - 11
     - A mapper that holds ``client<p>_ready`` low for longer than the merge
       FIFO covers loses words whose credit was already spent.
     - minor
     - The specification states the longest ``ready``-low time (8 cycles
       from an empty slice at any line load), the FIFO holds eight words to
       match, and drops are counted in ``DROP<p>``.
     - ``+test=backpressure`` (at the limit with no loss, and beyond it with
       a counted loss and the remaining words correct and in order)
   * - 12
     - ``fakeram7_256x32`` has no write mask, so writing one 16-bit calendar
       entry overwrites its partner in the same word.
     - minor
     - A single-entry write to the standby page reads the word, merges the
       entry and writes the word back.
     - ``+test=pages`` (single entries written and the page read back)
   * - 13
     - The platform's model of ``fakeregfile_128x64`` has ports that differ
       from its LEF and ORs writes together, so the two-port context scheme
       cannot be simulated on it.
     - minor
     - The project keeps its own two-port model with the LEF's pins, named as
       the macro's model in the sign-off configuration.
     - Every testbench run (``signoff run --only design,bench``), and the
       bench on the synthesized and final netlists (signoff's gatesim, run
       04)
   * - 14
     - With four banks and rows tied to the slot, a residue lasts 512 slots.
       In a full calendar of 512 single-slot clients, swapping client A on
       slot 10 with client B on slot 500 puts 1,002 slots between A's last
       slot and its next, so up to 15 bytes vanish from a live stream. An
       intermediate page cannot help, since every page of a full calendar is
       a permutation.
     - serious
     - Each client owns row c[7:0] of pair c[8], in either bank of the pair,
       so a residue waits however long the client is away. The stamp, the
       staleness check and ``STALE_RESIDUES`` went, and every page switch is
       hitless. Software clears lane 1 when it adds a client.
     - ``+test=swap`` (the swap above and a random permutation of the full
       page), ``+test=pages`` (clients removed and added back)
   * - 15
     - The pacer grants at a fixed rate. A client 100 ppm fast whose increment
       matches its nominal rate drains its credit and then loses a word about
       every 12,300 slots for as long as it runs.
     - serious
     - The specification (Credit rule) has software set each increment from
       the client's fastest permitted rate with at least 100 ppm of margin,
       so that credit rises to the clamp. Lane 2 now counts each client's
       drops.
     - ``+test=fast_client`` (14-byte slots on a nominal count of 13: no drop
       with the fastest-rate increment, and with the nominal increment the
       drops that the model predicts)
   * - 16
     - A grant write and a line read of the same lane 3 entry in one cycle use
       separate ports, but the macro defines no read data for the written
       bits. A mixture such as 0 in place of 4,096 makes the clamp throw away
       almost all of the client's credit. A model that returns the old row
       hides it.
     - serious
     - When the grant's client is the client being read at c4, the read takes
       the grant's G at c6, clear of the macro's read data. Our register file
       model returns unknown values for bits written in the same edge as a
       read of their row.
     - ``+test=grant_read`` (a client on every slot with a grant at every
       visit, G stepping over 4,095 to 4,096)
   * - 17
     - A node's answer becomes ready while a packet for another node passes
       through it, and both need ``ring_out``. The ring has no ready signal.
     - minor
     - Already handled. A node sends an answer only when no received packet
       waits, and a packet that completes while the answer is sent is held
       and sent after it, so nothing is lost and the packets behind it come
       8 cycles late.
     - ``+test=ring_pass`` (a context read in partition 0 and a request for
       partition 3 sent at a sweep of offsets around the answer)
   * - 18
     - A 5 ns core reset between two ``ring_clk`` edges clears the core side
       of a node's handshake but not the ring side, and the last ring write
       runs again after the sweep.
     - serious
     - Each side raises a clear request on a reset of its own domain and stays
       cleared until the other side has cleared its part and acknowledged,
       in a four-phase exchange of two synchronized levels each way.
     - ``+test=short_reset`` (5 ns core and 3 ns ring pulses between ring
       edges), ``+test=core_reset``, ``+test=ring_reset``
   * - 19
     - With the pipeline clock stopped, grants for a port's first client
       would not reach lane 3, and its first slots after the page switch would
       find no credit.
     - serious
     - Already handled. The grant pin registers and the write port of lane 3
       run on the ungated clock, as the specification states.
     - ``+test=idle_credit`` (grants for more than a round while the clock is
       stopped, then a page that gives the client every slot)
