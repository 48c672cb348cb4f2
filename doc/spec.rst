Musi-FGDMX specification
========================

Musi-FGDMX takes four post-FEC OTU4 line streams, finds the fine-grain slots in
each OPU4 payload and delivers the bytes of up to 512 clients per port as
128-bit client words on four client links. It is built in ASAP7 with RVT and
LVT cells only and runs at 873.5 MHz (1.1448 ns). There are two levels. The
partition ``fgdmx_port`` handles one line port, is hardened once and is placed
four times. The top ``fgdmx_top`` holds the four partitions, the merge, the
pacer and the head of the configuration ring. Pins and registers are listed in
the Musi-FGDMX interface document.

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
- The aligner loses lock when 510 core cycles (two row times of 255 cycles)
  follow an overhead word without another, so overhead words 510 cycles apart
  keep lock and words 511 cycles apart do not. It keeps its slot number.

Payload words that arrive out of lock are counted in ``DISCARDED`` and dropped.
The slot number advances on every payload word, locked or not. Each lock loss
is counted in ``LOCK_LOSSES``.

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
total U in lane 0, the residue byte count r and the residue's bank in lane 1,
the client's count of credit drops D in lane 2 and the granted total G in
lane 3. For every slot of an enabled entry, in slot order, the partition does
the following for the slot's client:

1. The credit is ``C = (G - U) mod 2^14``. If C is above 4,096, U is set to
   ``G - 4096`` (mod 2^14) and C is taken as 4,096.
2. The bytes in hand are the r residue bytes followed by the slot's n valid
   bytes (none for a bad slot).
3. If at least 16 bytes are in hand, the first 16 form a client word. If C is
   not zero the word is sent and U is incremented. Otherwise the word is
   dropped, counted in ``CREDIT_DROPS`` and D is incremented (mod 2^16).
4. The remaining bytes (at most 13 after a word, at most 15 otherwise) become
   the new residue.

Client words leave ``word_*`` in slot order, at most one a cycle. Grants write
G alone. Nothing else writes lane 3, and grants write nothing else.

Each client has a residue row of its own in the slot store, so a residue waits
for the client's next slot however far away that is. A page switch therefore
loses no byte, whatever the two pages hold. For example, when software swaps
client A on slot 10 with client B on slot 500 in a full calendar of 512
single-slot clients, A's next slot comes 1,002 slots after its last and still
finds its residue.

When software adds a client, it writes lane 1 to zero before the page switch
that gives the client slots, so that the client starts without a residue. A
client that is removed keeps its residue until then. The sweep after a core
reset leaves every context at zero.

Credit rule
~~~~~~~~~~~

The clamp in step 1 keeps G - U from wrapping while a client has slots. A
client that has grants but no slots gains up to 4,096 words a round. The clamp
removes whatever it holds above 4,096 words at its first slot, and once it has
gained 16,384 words (four rounds at the largest increment) G - U has wrapped as
well, so it comes back with less credit than it was granted. Software
therefore enables a client's pacer context just before the page switch that
gives it slots and disables it after the switch that removes them.

The pacer grants at a fixed rate and learns nothing of what arrives, so a
client whose increment matches its nominal rate drains its credit whenever it
runs fast, and then loses a word every so often for as long as it runs fast.
For example, a client on one slot per multiframe with a nominal count of 13
that runs 100 ppm fast carries 14 bytes in about one slot of 770, and once its
credit is gone it loses a word about every 12,300 slots. Software therefore
sets each increment from the client's fastest permitted rate with a margin of
at least 100 ppm. Credit then rises to the clamp and stays there, and a
correctly justified client never loses a word. The clamp keeps the excess from
wrapping.

Software context writes
~~~~~~~~~~~~~~~~~~~~~~~

A software write to lane 0, 1 or 2 enters the slot pipeline in a cycle without
a slot of an enabled entry (an overhead word, an empty cycle or a payload word
whose entry is disabled) and is ordered with the slots like a slot of its own.
Slots behind it see the written lane, and slots ahead of it do not undo it.
Reads of any lane travel the same way. Software should write lane 1 only with
a residue count of 0. A non-zero count makes the client's next slot take that
many bytes from the client's row in the written bank, whatever it holds.

Grant write and line read of one context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 3 is read at c4 for a slot or a software read, and written by a grant in
any cycle, on separate ports. The macro gives no defined read data for bits
that are written in the same cycle, so when the grant's client is the client
being read, the partition takes the grant's G in place of the read data. The
slot then sees the new G. A grant to another client in the same row writes
other bits and needs nothing. Our register file model returns unknown values
for the written bits in that case, so a missing bypass shows in simulation.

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
disabled client, or of a client whose port is out of lock, leaves G and the
fraction as they are and sends nothing. A software write of ``PACER_CONFIG`` is
applied at the client's next visit, whether its port is locked or not, and
before that visit's update. ``PACER_FILL`` applies one value to all 2,048
contexts in visit order, starting at the next visit.

The longest due at one visit is the increment's integer part plus the carry
from the fraction, at most 4,096 words. With a valid line word in every cycle,
one port carries at most 4,079 payload slots per round (4,096 x 238 / 239),
which gives at most 3,570 client words of 16 bytes from 14-byte slots, so the
credit range of 4,096 words covers a full-rate client.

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

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each sampled by a
two-stage synchronizer in its own domain on assertion as well as on release.
The logic behind them uses synchronous resets, because ASAP7 scan flops have
none. A core reset alone clears the core domain and then sweeps the memories
for 2,048 cycles. A ring reset alone clears only the ring nodes. The interface
document gives the exact cycles.

A ring node's handshake has a side in each domain, and a short reset pulse can
be seen by one domain and missed by the other. For example, a 5 ns core reset
between two ``ring_clk`` edges would clear the core side's request toggle but
leave the ring side's, and the last request would then run again after the
sweep. Each side therefore holds its own part of the handshake cleared after a
reset of its domain until the other side has cleared its part and acknowledged
it, through a four-phase handshake of two synchronized levels. A reset that
either domain sees thus clears both sides. A pulse that neither domain's
synchronizer samples changes nothing, so a reset must be held low for at least
two cycles of its own domain's clock to be sure of taking effect.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate near each partition's clock root stops the pipeline after the aligner
while neither calendar page has an enabled entry. A gate at the pacer's root
stops the pacer while no pacer context is enabled. The counts of enabled entries
and enabled contexts are registers that the sweep zeroes and every write
updates. Each gate is held open during reset and the sweep, while a ring request
for its logic is waiting, and until its pipeline has drained, so that valid
bits are cleared before the clock stops. The ring nodes, the aligner, the
calendar's write port and the grant write path stay on the ungated clock.

The line pin register keeps only the slot number field (bits 8 to 0), valid and
frame start on the ungated clock, which is all the aligner reads. The other
119 bits are on the pipeline's gated clock. They must hold the word of every
cycle whose calendar lookup can hit an enabled entry, one cycle before the
lookup captures it, and that is why the gate follows the standby page as well
as the active one. The standby page gains its first entry through a ring write
long before the page switch that makes it active, so the gate is always open
in time. Note that software must also clear the old page after it removes the
last client, or the pipeline keeps running.

A third gate in each partition clocks the port registers and the calendar's
software side. It is open during reset and the sweep, while a ring request is
being served or a page switch waits, while a counter event is pending, and
while the pipeline gate is open. Each merge slice at the top has a gate of its
own, open while a word arrives or is held in the slice.

While idle, with ports locked and no client provisioned, only the aligner, the
ring nodes, the grant pin registers and the clock trunks up to the gates run,
which keeps idle standard-cell power under 15% of full load.

Partition pipeline
------------------

A line word passes through ten stages, one a cycle, from the pin register at the
west edge to the client word register at the east edge. The pipeline never
stalls, because the line cannot be stopped.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
c0     The line word is registered at the west pins.
c1     The aligner updates the row position, captures the overhead and gives
       the payload word its slot number. The CRC-8 starts.
c2     The slot number addresses the active calendar page.
c3     The calendar word is read and the slot's entry is registered.
c4     The entry is in hand (client, enable, nominal count). The client
       addresses the four context lanes at row c[8:2].
c5     The context lanes are read and registered. The match among the older
       slots of the same client is chosen.
c6     The context is in hand, corrected by the youngest older slot of the
       same client. The count and CRC verdict is ready.
c7     The credit check is made, and the residue word is read from the
       slot store.
c8     The packer appends the slot's valid bytes to the residue and decides
       whether a client word leaves.
c9     The leftover is written to the slot store, lanes 0 to 2 are written
       back and the client word is registered at the east pins.
=====  ======================================================================

A line word's calendar entry and client context must be in hand at most 6
cycles after the word enters the partition. The table meets that with no cycle
to spare. Every macro read takes two cycles, because the read data comes 218 ps
after the clock edge (240 ps with the 10% derate) and goes straight into a flop
with at most a 2:1 mux ahead of it. We keep logic off the read data because the
macro views are typical only and their timing is an estimate. The calendar is
addressed by the slot number, which the aligner gives in c1, so the calendar
read takes c2 and c3 and the entry is in hand at c4. The entry's client
addresses the context macros at once, so the context read takes c4 and c5 and
the context is in hand at c6.

Forwarded update
~~~~~~~~~~~~~~~~

A slot reads its context at c4, but the slots ahead of it write theirs back only
at c9. Up to five older slots are in flight at that moment, and any of them can
belong to the same client. The slot therefore compares its client with every
stage from c5 to c9 and takes the youngest match, for the context lanes and the
residue word alike. The slot five places ahead writes in the same cycle as the
read, and the macro's read data for the written bits is then undefined, so that
slot is forwarded too. A
slot six or more places ahead has already written the macro.

The match among the slots two or more places ahead is chosen a cycle early, so
only the slot directly ahead stays in a single-cycle loop. In that loop the
update of one slot feeds the next slot of the same client in the following
cycle. It is the 14-bit credit subtraction G - U, the compare of the byte sum
r + n against 16, and the select between the forwarded and the stored residue
and context. It must settle in 1,144.8 ps less 35 ps of uncertainty at the SS
corner on RVT and LVT cells alone, so it is the first path we time after
placement. For example, when one client holds slots 40 and 41, slot 41 takes
U, r and the leftover bytes of slot 40 straight from that slot's update.

A software write to a context lane takes a c4 slot of its own in a cycle without
a payload word (each overhead word leaves one), so the same forwarding hands the
written lane to every younger slot.

Memories
--------

Each partition holds ten macros and the top two more, so the design has
4 x 10 + 2 = 42 macros.

.. list-table::
   :header-rows: 1
   :widths: 10 17 10 33 30

   * - Memory
     - Macro
     - Count
     - Organization
     - Use per cycle
   * - Calendar
     - ``fakeram7_256x32``
     - 2 per partition
     - One page per macro, with the entries of slots 2w and 2w + 1 in word w.
     - The line reads the active page, one word a cycle at most. Software
       reaches only the standby page, and writes a single entry by reading the
       word, merging the entry and writing the word back, because the macro
       has no write mask. A page switch swaps the two roles.
   * - Context
     - ``fakeregfile_128x64``
     - 4 per partition
     - Lane k of client c lies in macro k, row c[8:2], in the 16-bit field
       c[1:0] of the row, written under the bit mask.
     - Lanes 0 to 2 take one read at c4 and one write at c9, each for a slot
       or a software access. Lane 3 takes the read at c4 on its read port and
       the grants on its write port, so the line and the pacer never
       contend.
   * - Slot store
     - ``fakeram_256x128``
     - 4 per partition
     - Two pairs of two banks, each of 256 rows of 16 bytes. Client c owns
       row c[7:0] of pair c[8], in either bank of the pair.
     - One residue read at c7 and one leftover write at c9, always in
       different banks.
   * - Pacer
     - ``fakeram7_2048x39``
     - 2 at the top
     - Row i holds pacer context i. Its fields (enable, increment, fraction
       and G) take 59 of the 78 bits of the two macros.
     - A visit reads the row in one cycle and writes it back in the next.
       Software accesses and ``PACER_FILL`` are applied during visits and
       take no cycles of their own.

The sweep after a core reset zeroes the calendar pages, the contexts and the
pacer, one row a cycle, and its length of 2,048 cycles is set by the pacer's
2,048 rows. The slot store needs no clearing, because a residue is reached only
through a context, and the sweep leaves every context with r = 0.

Slot store banks
~~~~~~~~~~~~~~~~

The slot store holds the unsent bytes of each client, at most 15. Client c
owns row c[7:0] of pair c[8], so the 512 clients fill the 2 x 256 rows of the
two pairs and no client ever uses another's row. Every slot reads its client's
residue and writes its own leftover, so every cycle has one read and one write.
The leftover goes into the bank of its pair that the read of the same cycle
leaves free, or into bank 0 when that read is in the other pair or there is
none. Lane 1 of the context records that bank. For example, the leftover of
client 300 goes into row 44 of pair 1. If the residue read in the cycle of its
write goes to bank 1 of pair 1, the leftover goes into bank 0 of pair 1, and
lane 1 of client 300 then names bank 0.

The requirements allow 2 to 8 banks. With a row of its own for each client,
four banks are exactly what 512 clients and one read and one write a cycle
need. Two banks would give each client a row but no free bank for the write,
and more than four would hold rows that no client uses.

Register file model
~~~~~~~~~~~~~~~~~~~

The platform's model of ``fakeregfile_128x64`` does not have the pins of its LEF
and ORs writes into the array, so the context scheme cannot be simulated on it.
We keep our own two-port model with the LEF's pins (``rclk``, ``ren_in``,
``raddr_in`` and ``rdata_out`` for reading, ``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in`` and ``wmask_in`` for writing). It writes under the bit mask,
registers the read data, and returns unknown values for the bits that are
written in the same cycle as a read of their row, since the macro defines no
result for them. The sign-off configuration names it as the macro's
model, so the RTL and the gate-level simulations use the same one.

Floorplan
---------

Utilization is the standard-cell area, tap cells and scan flops included and
fill excluded, over the core area less the macros and their halos, measured on
the placed design. A partition is sized for 54% at a width-to-height ratio of
1.2:1, wider than tall because the pipeline runs from west to east.

==========================  ==================================================  ============
Item                        Derivation                                          Value
==========================  ==================================================  ============
Macro area                  4 x 16.72 x 84 + 2 x 8.36 x 42 + 4 x 8.36 x 33.6    7,440 um2
Cells after synthesis       estimate for 24,000 instances                       3,500 um2
Placed cells                3,500 x 1.12 (scan) x 1.15 (repair, clock tree)     4,500 um2
Free area                   4,500 / 0.54                                        8,330 um2
Halos                       about 1 um round each macro                         1,300 um2
Core area                   7,440 + 8,330 + 1,300                               17,100 um2
Outline                     height (17,100 / 1.2)^0.5, width 1.2 x height       143 x 120 um
==========================  ==================================================  ============

The first synthesis replaces these estimates, and the outline of both levels is
fixed at RTL freeze.

Planned and measured size
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated 24,000 instances per partition and 13,000 at the top, about
109,000 as placed, with 42 SRAMs. With four slot-store banks a partition
places about 16,300 cells, and the top's own logic about 31,000, because its
merge holds eight 137-bit words per link in flops with hold multiplexers. The
design as a whole comes out about 11% under the plan. The macro count is the
plan's: ten a partition (four slot banks, two calendar pages, four context
memories) and the pacer's two at the top.

============================  =======  ===============================  =====
Level                         Planned  Placed, standard cells (run 07)  Ratio
============================  =======  ===============================  =====
``fgdmx_port``, each of four  24,000   16,344                           0.68
``fgdmx_top``, own logic      13,000   31,172                           2.40
Whole design                  109,000  96,548                           0.89
SRAM macros                   42       42                               1.00
============================  =======  ===============================  =====

Placed counts are every standard cell after placement and scan, taps
included, fill excluded, with the macros counted apart. The partition stays
under its estimate at any bank count that the bank row along its south edge
allows (``runs/01_first_synthesis.rst``), so the bank count was not raised to
reach a size.

Partition
~~~~~~~~~

The four slot-store banks (16.72 x 84 um, every pin on one long edge on M4)
stand along the south edge in the east, flush with the core edge, as two pairs.
The left bank of each pair is mirrored so that the pins of both face a shared
channel of about 12 um. The row is then 4 x 16.72 + 2 x 12 = 91 um wide and
leaves 52 um in the west. Rows shorter than 14 um beside a macro get no tap
cells, so a channel that is to hold cells (the hold buffers at the macro inputs)
is widened to 14 um, which makes the row 95 um wide. Kept empty instead, the two
channels (2 x 12 x 84 = 2,016 um2) count with the halos and the core grows to
about 19,100 um2. The first floorplan run decides which.

The six small macros stand two high in the south-west in three columns, also
flush with the south edge. The two calendar pages (8.36 x 42 um) top the first
two columns, each over a context macro (8.36 x 33.6 um), and the third column
holds the other two context macros and turns its pins east. The columns take
3 x 8.36 = 25.1 um and reach up to 75.6 um. Every macro thus stands on the south
edge, and the logic is one band along the north edge into which every pin
channel opens. A first floorplan had the small macros in the north-west. The
logic then split into a band over the banks and a pocket under the small
macros, joined only by a narrow strip, and the banks' read data crossed the
banks on M2, which overflowed global routing (3,116, run 02). The outline of
138.2 x 112.3 um (core, 1.22:1 with the die's margin) places at 53% of the free
area once the chains are stitched (run 04).

=====  ==============================================================  =====  =====
Edge   Pins                                                            Layer  Count
=====  ==============================================================  =====  =====
West   ``line_data``, ``line_valid``, ``line_sof``                     M4     130
East   ``word_*``, ``grant_*``, ``locked``                             M4     163
North  ``ring_in_*``, ``ring_out_*``, over the band between the        M5     20
       small macros and the banks
South  clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,        M5     38
       ``scan_out``, at the foot of that band
=====  ==============================================================  =====  =====

At one pin every four M4 tracks (0.192 um), the 163 east pins take 31 um of the
112 um edge.

Top
~~~

The top stacks the partitions on its west side from north to south in port
order, port 0 at the north, with channels of at most 12 um, so the stack is
4 x 120 + 3 x 12 = 516 um tall. A narrow column west of the stack holds the line
port buffers, and each port's line pins stand on the west edge at its
partition's height. East of the stack a column holds the merge slices, each at
its port's height, and the two pacer macros (20.33 x 166.6 um) side by side
between the slices of ports 1 and 2. Centred on the channel between those two
ports, the pacer pair leaves about 43 um beside it for each of their slices,
enough for a link's 139 pins at 0.192 um (27 um). The grant buses run west from
the pacer to the east edge of each partition, about 300 um at most. The client
link pins stand on the east edge at their slice's height, the ring pins on the
north edge, and the clocks, resets and scan pins on the south edge.

The partitions (143 um), a channel (12 um) and the pacer pair (40.7 um) take
196 um of the width, and the line buffer column and the east pins take the rest.
Above and below the 516 um stack, the ring pins and the clock and scan pins need
about 12 um each. The top is then about 220 x 540 um.

As built, the die is 236.74 x 503.28 um. Every partition has its clock, reset
and scan pins on its south edge, and each of them needs a clock tap buffer and
repeaters beside those pins. The three channels are therefore 8.64 um, and a
band of rows 6.48 um high runs under port 3, which would otherwise stand on the
core's edge with no row within 100 um of its clock pins. A row just under a
partition keeps the 1.08 um halo, so each channel holds 6.48 um of rows and the
band 5.4 um.

Power grid and IR drop
----------------------

The partition routes signals and supplies on M1 to M5. Its grid has M1 rails and
straps up to M5, the M5 straps cross the macros' supply pins (M4 stripes across
each macro), and the partition's supply pins are on M5. The top routes signals
up to M7 and uses M8 and M9 for power only. Its grid is fed at bump sites on M9
and joins the M5 pins of every partition and the pacer macros.

The specification allows a static drop of 2.5% per rail. A cell in a partition
sees the top's drop at the partition's pins plus the partition's own drop from
those pins, so the two levels share the limit. At the typical supply of 0.7 V
the split is as follows.

=========  =====  =======  ==========================================
Level      Share  Drop     SRAM power carried
=========  =====  =======  ==========================================
Partition  0.5%   3.5 mV   4 x 6 + 4 x 3 + 2 x 2 = 40 mW
Top        2.0%   14 mV    4 x 40 + 2 x 4 = 168 mW (240 mA)
Both       2.5%   17.5 mV
=========  =====  =======  ==========================================

The top takes the larger share because its grid carries the current of the whole
design, all 168 mW of SRAM power and the logic besides, sideways from the bumps
over M8 and M9 to every partition. The SRAMs alone make 1.4 W/mm2 over the
220 x 540 um outline. Inside a partition the current only has to go down from
the M5 straps to the rails and macros below them, so its own drop is small. The
bump pitch is chosen so that the top meets its share.

The bumps are 16 um pads on a 25 um grid, VDD and VSS in a checkerboard, so
each rail has a bump every 50 um along the rows and the columns. M9 runs north
to south in pairs of 2.0 um straps every 6.25 um, centred on the bump columns,
so that each pad covers three straps of its own net. M8 runs east to west in
pairs of 1.6 um straps every 5.31 um, a 24th of the partitions' pitch, so a
pair crosses the middle of every partition and every channel. M7 and M6 follow
at 10.8 and 5.4 um over the top's own logic. Over each partition the grid has
M7 twice as dense and a wide M6 pair on the middle line of the partition's M5
pins, because the drop analysis feeds a partition's whole current into that
line. The grid keeps only 0.27 um clear of a partition, against the 1.08 um
halo of the rows, so that the outermost rail of every channel row still gets
its via stack (with 1.08 um those rails were fed from the ends of the
channel, and VSS dropped 9.05% in run 04). The partition's own grid keeps
0.54 um clear of its macros for the same reason.

The SRAM power figures are the specification's estimates per macro: 6 mW for
``fakeram_256x128``, 3 mW for ``fakeregfile_128x64``, 2 mW for
``fakeram7_256x32`` and 4 mW for ``fakeram7_2048x39``. Every drop figure that
rests on them, at either level, is an estimate.

Port budgets
------------

A budget is the part of the clock period spent outside the level, counted from
the mean clock arrival at the registers. Every port sees a
``BUFx4_ASAP7_75t_R`` as its driver and 10 fF as its load. Timing is judged at the SS corner
(0.63 V, 100 C) with 5% OCV on cells and nets, 35 ps of setup and 8 ps of hold
uncertainty, and hold also at FF. The SRAM views are typical only, so the macros
get a 10% derate on top, and their 218 ps clock-to-output counts as 240 ps.

==========================================  =====  ======  ==========================
Top port                                    Dir    Budget  Reason
==========================================  =====  ======  ==========================
``line<p>_*``                               in     460 ps  The deframer abuts the
                                                           west edge.
``client<p>_data``, ``_id``, ``_valid``     out    570 ps  The mappers sit across
                                                           the spine.
``client<p>_ready``                         in     570 ps  From the same mappers.
``ring_in_*``                               in     4.5 ns  Ring clock of 10 ns.
``ring_out_*``                              out    4.5 ns  Ring clock of 10 ns.
``scan_in``, ``scan_out`` in func           both   200 ps  Nothing reads a chain
                                                           with ``scan_en`` low.
                                                           The chain ends lie up
                                                           to 500 um from the
                                                           south edge. The top's
                                                           ring-clock chain keeps
                                                           4.5 ns.
every port in shift                         both   4.5 ns  Shift clock of 10 ns.
==========================================  =====  ======  ==========================

A partition's budgets are the top's share of each path into or out of it, so a
partition that closes alone also closes inside the top. Every partition port is
a flop at its pin, and the partition keeps only what one flop and a short wire
need.

=======================  =====  ======  ==================================================
Partition port           Dir    Budget  Derivation
=======================  =====  ======  ==================================================
``line_*``               in     600 ps  The top's 460 ps plus at most 140 ps of top wiring
                                        and buffers to the west pins. The pin register
                                        keeps 1,144.8 - 600 - 35 = 510 ps.
``grant_*``              in     700 ps  The pacer's flops are up to about 300 um away at
                                        the top. The pin register keeps
                                        1,144.8 - 700 - 35 = 410 ps.
``word_*``, ``locked``   out    700 ps  The merge's input registers are about 150 um
                                        away, and ``locked`` goes as far as the pacer.
                                        The pin flops keep 410 ps.
``ring_*``               both   4.5 ns  As at the top, at 10 ns. Each end of a hop keeps
                                        10 - 4.5 = 5.5 ns, 11 ns together for a 10 ns hop,
                                        which is safe only because both ends are flops at
                                        the pins.
every port in shift      both   4.5 ns  Shift clock of 10 ns.
=======================  =====  ======  ==================================================

Modes and scan
--------------

The design has two modes. In ``func``, ``core_clk`` runs at 1.1448 ns and
``ring_clk`` at 10 ns, with ``scan_en`` and ``test_mode`` low. In ``shift``,
both clocks run at 10 ns (100 MHz) and ``scan_en`` is high.

Scan is full. Each chain holds flops of one clock domain only, either
``core_clk`` with its gated branches or ``ring_clk``, so no chain crosses
between the two clocks. A chain holds at most 400 flops, so a load takes 400
shift cycles, 4 us at 100 MHz. A partition has 16 scan inputs and 16 outputs,
which carry up to 16 x 400 = 6,400 flops. The top has 88 of each, sixteen for
every partition and 24 for its own logic: one for its ring-clock flops and 23
for its core-clock flops, up to 9,200 of them. The top's core-clock flops hang
on the free tree and on the gated branches of the merge slices and the pacer,
and each branch takes whole chains, so sixteen chains (run 04: 181 flops on no
chain) were too few. The chains are stitched after synthesis, and the first
synthesis gives the flop counts.

Every clock gate is an ``ICGx*`` cell whose test enable is ``scan_en`` or
``test_mode``. The gates are therefore open while the chains shift, and
``test_mode`` keeps them open between shifts as well.
