Musi-FGDMX specification
========================

Musi-FGDMX takes four post-FEC OTU4 line streams, finds the fine-grain slots in
each OPU4 payload and delivers the bytes of up to 512 clients per port as
128-bit client words on four client links. It is built in ASAP7 with RVT and
LVT cells only and runs at 873.5 MHz (1.1448 ns). There are two levels. The
partition ``fgdmx_port`` handles one line port, is hardened once and is placed
four times. The top ``fgdmx_top`` holds the four partitions, the merge, the
pacer and the head of the configuration ring. Pins and registers are listed in
``doc/interface.rst``.

Line port
---------

Each port takes one 128-bit word per cycle with valid and frame start. The line
clock is the 111.8 Gb/s line rate over 128 bits, so the core clock of 873.5 MHz
carries one line word in every cycle and nothing may depend on the FEC gaps.
Valid words form rows of 239 words, an overhead word followed by 238 payload
words. Every payload word is one slot occurrence.

Multiframe aligner
~~~~~~~~~~~~~~~~~~

Slots are numbered 0 to 511, and the number runs on across rows and frames, so
a fine-grain multiframe is 512 payload words. The aligner keeps the number of
the next payload word. At every overhead word it compares the slot number
carried in the overhead (bytes 14 and 15) with its own.

- Out of lock, a match locks the aligner. A mismatch loads the carried number.
  Two rows that agree are therefore needed to lock, and the payload of the
  second row is already used.
- In lock, a match clears the miss count and a mismatch increments it. At the
  fifth mismatch in a row the aligner loses lock and loads the carried number.
  The payload of that fifth row is discarded.
- If 510 core cycles (two row times of 255 cycles) pass without an overhead
  word, the aligner loses lock. It keeps its slot number.

Payload words that arrive out of lock are counted in ``DISCARDED`` and dropped.
The slot number advances on every payload word, locked or not. The aligner also
numbers the locked payload words since the core reset with a 27-bit sequence
number k, which wraps. Each lock loss is counted in ``LOCK_LOSSES``.

Calendar
~~~~~~~~

The calendar has two pages of 512 entries. Entry s of the active page maps slot
s to a client with an enable and a nominal byte count. Software writes only the
standby page. A page switch, requested through ``CONTROL``, takes effect at the
next locked payload word with slot number 0, so a whole multiframe always uses
one page. While it is pending, calendar accesses are refused with status error.
A slot whose entry is disabled is dropped without touching any context.

Justification check
~~~~~~~~~~~~~~~~~~~

Byte 0 of a slot is its byte count n and byte 1 is its CRC-8. The slot is good
when the CRC matches and n is legal. n is legal when it lies between the
entry's nominal count minus one and plus one and is not above 14. A bad CRC is
counted in ``CRC_ERRORS``. A good CRC with an illegal count is counted in
``COUNT_ERRORS``. A slot that fails either check contributes no bytes, but
still counts as the client's latest slot.

Residue, credit and client words
--------------------------------

Every client of a port has a 64-bit context in four 16-bit lanes: the used
total U, the residue byte count r, the residue's bank and a 27-bit stamp in
lanes 0 to 2, and the granted total G in lane 3. For every slot of an enabled
entry, in slot order, the partition does the following for the slot's client:

1. If r is not zero and the residue is stale, the residue is dropped, counted
   in ``STALE_RESIDUES``, and r is taken as 0. A residue is stale when
   ``(k - stamp) mod 2^27`` is 128 times ``SLOT_BANKS`` or more, where k is the
   current slot's sequence number (512 with four banks).
2. The credit is ``C = (G - U) mod 2^14``. If C is above 4,096, U is set to
   ``G - 4096`` (mod 2^14) and C is taken as 4,096.
3. The bytes in hand are the r residue bytes followed by the slot's n valid
   bytes (none for a bad slot).
4. If at least 16 bytes are in hand, the first 16 form a client word. If C is
   not zero the word is sent and U is incremented. Otherwise the word is
   dropped and counted in ``CREDIT_DROPS``.
5. The remaining bytes (at most 13 after a word, at most 15 otherwise) become
   the new residue, stamped with k.

Client words leave ``word_*`` in slot order, at most one a cycle. Grants write
G alone. Nothing else writes lane 3, and grants write nothing else.

A row of the slot store is reused after 128·``SLOT_BANKS`` slots, which is why
residues older than that are dropped. Within one page every enabled client has
a slot at least once per multiframe of 512 slots, so its residue is never
stale. Across a page switch a client's next slot can be up to 1,023 slots
away. With four banks the switch keeps the residue of every client whose first
slot in the new page is not later than its last slot in the old page, and other
clients lose at most 15 bytes, counted. Software avoids that loss by moving
such a client through an intermediate page. With eight banks every switch is
hitless.

Credit rule
~~~~~~~~~~~

The clamp in step 2 keeps G - U from wrapping while a client has slots. A
client that has grants but no slots for more than four pacer rounds can
accumulate more than 4,096 words, and the clamp then removes the excess at its
first slot, so it comes back with less credit than it was granted. Software
therefore enables a client's pacer context just before the page switch that
gives it slots and disables it after the switch that removes them.

Software context writes
~~~~~~~~~~~~~~~~~~~~~~~

A software write to lane 0, 1 or 2 enters the slot pipeline in a cycle without
a payload word and is ordered with the slots like a slot of its own. Slots
behind it see the written lane, and slots ahead of it do not undo it.

Pacer
-----

The pacer keeps a 78-bit context for each of 2,048 clients: enable, a 28-bit
increment with 16 fraction bits, the 16-bit fraction of its accumulator and the
14-bit granted total G. It visits one context every two cycles, in order,
reading it in the first cycle and writing it back in the second. Visit v serves
port ``v[1:0]`` and client ``v[10:2]``, so each port is visited every 8 cycles
and each client every 4,096 cycles (one round).

At a visit of an enabled client whose port is locked, the pacer adds the
increment to the fraction, adds the integer part of the sum to G (mod 2^14),
keeps the new fraction and sends G on that port's grant bus. A visit of a
disabled client, or of a client whose port is out of lock, changes nothing and
sends nothing. A software write of ``PACER_CONFIG`` is applied at the client's
next visit before that visit's update. ``PACER_FILL`` applies one value to all
contexts over the next full round.

The longest due at one visit is the increment's integer part, at most 4,095
words. With a valid line word in every cycle, one port carries at most 4,079
payload slots per round (4,096 x 238 / 239), which gives at most 3,570 client
words of 16 bytes from 14-byte slots, so the credit range of 4,096 words covers
a full-rate client.

Merge
-----

The merge has one slice per link. Each slice takes its partition's word bus into
an eight-word FIFO ahead of a registered link output with valid and ready.
Because the line cannot be stopped, a word that meets a full FIFO is dropped and
counted. From an empty slice the mapper may hold ready low for 8 cycles with no
loss, at any line load.

Configuration ring
------------------

The ring carries byte-serial packets of 8 bytes, described in the interface
document. Each node keeps a two-packet buffer. A node takes a request whose hop
count is zero, decrements the hop count of other requests and passes responses
unchanged. A request for a core-domain register crosses to the core domain with
a toggle handshake and held data, one outstanding request per node. Each side
of the handshake also receives the other domain's synchronized reset, so a reset
of either domain clears the request, the acknowledge and the held data
together. The node answers busy until both sides are out of reset and idle.

Clocks, resets and modes
------------------------

=============  ==========  ======================================  ======
Clock          Period      Use                                     Mode
=============  ==========  ======================================  ======
``core_clk``   1.1448 ns   line, pipeline, pacer, merge            func
``ring_clk``   10 ns       ring nodes, asynchronous to core_clk    func
both           10 ns       scan shift                              shift
=============  ==========  ======================================  ======

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each released through
a two-stage synchronizer in its own domain. The logic behind them uses
synchronous resets, because ASAP7 scan flops have none. A core reset alone
clears the core domain and then sweeps the memories for 2,048 cycles. A ring
reset alone clears only the ring nodes. The interface document gives the exact
cycles.

Scan is full, with one clock domain per chain and at most 400 flops a chain.
Clock gates are ``ICGx*`` cells with their test enable on ``scan_en`` or
``test_mode``.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate near each partition's clock root stops the pipeline after the aligner
while the active calendar page has no enabled entry. A gate at the pacer's root
stops the pacer while no pacer context is enabled. The counts of enabled entries
and enabled contexts are registers that the sweep zeroes and every write
updates. Each gate is held open during reset and the sweep, while a ring request
for its logic is waiting, and until its pipeline has drained, so that valid
bits are cleared before the clock stops. The ring nodes, the calendar's write
path and the grant write path stay on the ungated clock. While idle, with ports
locked and no client provisioned, only the aligner's counters and overhead
capture run, which keeps idle standard-cell power under 15% of full load.
