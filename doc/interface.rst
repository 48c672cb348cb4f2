Musi-FGDMX interface
====================

This document gives what can be seen at the pins and through the configuration
ring of both levels, fully enough to build a testbench from it. The function
behind it is described in the Musi-FGDMX specification. Bytes are
numbered in transmission order, and byte 0 of a 128-bit word is bits
``[127:120]``. A transfer on any port happens at a rising edge of its clock.

Top level ``fgdmx_top``
-----------------------

=====================  ===  =====  =========  ==========================================
Port                   Dir  Width  Clock      Description
=====================  ===  =====  =========  ==========================================
``line<p>_data``       in   128    core_clk   Line word of port p (p = 0 to 3)
``line<p>_valid``      in   1      core_clk   ``line<p>_data`` holds a word
``line<p>_sof``        in   1      core_clk   The word is the overhead word of row 1
``client<p>_data``     out  128    core_clk   Client word of link p
``client<p>_id``       out  9      core_clk   Client number of that word (0 to 511)
``client<p>_valid``    out  1      core_clk   A client word is offered
``client<p>_ready``    in   1      core_clk   The mapper takes the offered word
``ring_in_data``       in   8      ring_clk   Ring byte in
``ring_in_valid``      in   1      ring_clk   ``ring_in_data`` holds a byte
``ring_in_start``      in   1      ring_clk   The byte is the first of a packet
``ring_out_data``      out  8      ring_clk   Ring byte out
``ring_out_valid``     out  1      ring_clk   ``ring_out_data`` holds a byte
``ring_out_start``     out  1      ring_clk   The byte is the first of a packet
``core_clk``           in   1                 873.5 MHz core clock
``ring_clk``           in   1                 100 MHz ring clock, asynchronous to core_clk
``core_rst_n``         in   1      async      Core reset, asserted low
``ring_rst_n``         in   1      async      Ring reset, asserted low
``scan_en``            in   1                 Scan shift enable (0 in functional mode)
``test_mode``          in   1                 Test mode (0 in functional mode)
``scan_in``            in   88                Scan chain inputs
``scan_out``           out  88                Scan chain outputs
=====================  ===  =====  =========  ==========================================

Scan chains are stitched after synthesis. Bits ``16p+15`` to ``16p`` of
``scan_in`` and ``scan_out`` carry the chains of partition p, and bits 87 to 64
carry the chains of the top's own logic: bit 79 its ring-clock flops, the other
23 its core-clock flops. In the RTL, the top passes bits 63 to 0 to and from the
partitions and drives bits 87 to 64 of ``scan_out`` low, and a
partition drives its ``scan_out`` low and leaves ``scan_in`` unread.

Partition ``fgdmx_port``
------------------------

=====================  ===  =====  =========  ==========================================
Port                   Dir  Width  Clock      Description
=====================  ===  =====  =========  ==========================================
``line_data``          in   128    core_clk   Line word
``line_valid``         in   1      core_clk   ``line_data`` holds a word
``line_sof``           in   1      core_clk   The word is the overhead word of row 1
``word_data``          out  128    core_clk   Client word
``word_client``        out  9      core_clk   Client of that word
``word_valid``         out  1      core_clk   A client word leaves in this cycle
``grant_client``       in   9      core_clk   Client of a grant
``grant_total``        in   14     core_clk   Granted total G of that client
``grant_valid``        in   1      core_clk   A grant is offered in this cycle
``locked``             out  1      core_clk   The multiframe aligner is locked
``ring_in_data``       in   8      ring_clk   Ring byte in
``ring_in_valid``      in   1      ring_clk   Byte valid
``ring_in_start``      in   1      ring_clk   First byte of a packet
``ring_out_data``      out  8      ring_clk   Ring byte out
``ring_out_valid``     out  1      ring_clk   Byte valid
``ring_out_start``     out  1      ring_clk   First byte of a packet
``core_clk``           in   1
``ring_clk``           in   1
``core_rst_n``         in   1      async
``ring_rst_n``         in   1      async
``scan_en``            in   1
``test_mode``          in   1
``scan_in``            in   16
``scan_out``           out  16
=====================  ===  =====  =========  ==========================================

``word_*`` is a plain valid-qualified bus with no backpressure, at most one word
a cycle. A grant is taken in every cycle in which ``grant_valid`` is high, and
``locked`` is registered.

Line stream
-----------

The deframer sends one 128-bit word per cycle with ``line<p>_valid`` high, and
may leave cycles empty. The valid words form rows of 239 words. The first valid
word of a row is the overhead word (OTU columns 1 to 16) and the other 238 are
OPU4 payload words. ``line<p>_sof`` is high with the overhead word of row 1 of
each frame. A frame has four rows, so ``line<p>_sof`` comes every 956 valid
words. The partition counts the row position over valid words only and sets it
to 0 at every word that has ``sof`` high. Until the first ``sof`` after a core
reset, words are ignored.

The overhead word carries the slot number of its row's first payload word in
bytes 14 and 15: the slot number is ``{byte14[0], byte15[7:0]}``. The other bits
of the overhead word are ignored.

Each payload word is one slot.

=========  ================================================================
Byte       Content
=========  ================================================================
0          Byte count n, the number of valid client bytes (0 to 14)
1          CRC-8 over byte 0 and bytes 2 to 15
2 to 15    Client bytes, of which the first n are valid
=========  ================================================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), starts from 0x00, takes
each byte most significant bit first, in the order byte 0, byte 2, byte 3 up to
byte 15, and has no final inversion. For example, a slot whose bytes 0 and 2 to 15 are all zero
has CRC 0x00. With byte 0 equal to 0x01 and bytes 2 to 15 zero the CRC is 0xb5,
and with byte 0 equal to 14 and bytes 2 to 15 equal to 1 to 14 it is 0x10.

Client links
------------

Link p carries the client words of line port p. ``client<p>_data`` carries 16
bytes of client p's stream in order, byte 0 first. A word moves at a rising
edge at which ``client<p>_valid`` and ``client<p>_ready`` are both high. While
``client<p>_valid`` is high and ``client<p>_ready`` low, ``client<p>_data`` and
``client<p>_id`` hold still. The merge holds eight words per link behind the
output register. Starting from an empty merge, the mapper may hold
``client<p>_ready`` low for up to 8 consecutive cycles at any line load and no
word is lost. A word that arrives at a full merge is dropped and counted in the
top's ``DROP<p>`` counter. The words of one link leave in the order in which
their slots arrived on the line.

Grant bus
---------

The pacer drives ``grant_client``, ``grant_total`` and ``grant_valid`` of
partition p for one cycle at each visit of an enabled client of port p while
that port is locked. The partition writes ``grant_total`` as the client's
granted total G. Grants are taken in every cycle after the core reset sweep,
whether or not any client is provisioned.

Configuration ring
------------------

The ring runs through the top's ring head (hop 0) and then partitions 0 to 3
(hops 1 to 4), from ``ring_in`` to ``ring_out``. Every packet is 8 bytes, sent
on 8 consecutive cycles of ``ring_clk`` with ``valid`` high, and ``start`` high
with the first byte only.

======  ==================================================================
Byte    Content
======  ==================================================================
0       Command. Bit 7 is 1 in a response. Bits 6 to 4 are the response
        status (0 in a request). Bits 3 to 0 are the operation, 1 read and
        2 write.
1       Hop count
2, 3    Register address, most significant byte first
4 to 7  Data, most significant byte first
======  ==================================================================

====================  =====================================================
Status                Meaning
====================  =====================================================
0 done                The read or write was carried out
1 busy                The node had a request outstanding, or its core
                      domain was in reset or in the sweep after it
2 error               Unknown operation or address, a write to a
                      read-only register, or a calendar access while a
                      page switch is pending
3 aborted             A core reset arrived while the request was
                      outstanding
====================  =====================================================

A node takes a request whose hop count is 0. It passes on every other request
with the hop count decremented by one, and passes responses unchanged. A request
that leaves ``ring_out`` therefore has its hop count reduced by 5. Bytes that
do not belong to a packet begun by ``start`` are ignored, and a packet cut short
by a new ``start`` is dropped.

Requests for the ring-domain register ``ID`` and requests with an unknown
operation are answered in place, at a busy node too: the request is turned into
a response as it passes. A read of ``ID`` is answered done, and a write to
``ID`` or an unknown operation is answered error. A request for any other
address is removed from the stream, carried out in the core domain, and answered
by a response packet that the node sends in the first gap after the request
completes, so every other error comes in such an inserted response. The response
keeps the request's hop count (0) and address, and its data is the read value
or, for a write, the data of the request. A node has at most one core request
outstanding, and a request stays outstanding until the node starts sending its
response. Any other request for the node that arrives while one is outstanding,
or while its core domain is in reset or in the sweep, is answered in place with
status busy and its data
unchanged. A node delays packets by a fixed number of cycles and keeps their
order, apart from a response that it inserts. A response is sent only when no
received packet is waiting, so in an unbroken stream it waits for the first
gap, and the packets behind it are then 8 cycles late until the stream has a
gap of its own. A packet whose ``valid`` falls before its eighth byte is
dropped. The data of an error response is not defined, and responses carry no
node number, so a ring master that keeps two requests in flight tells their
responses apart by address or data.

Registers
---------

Every register is 32 bits wide. Unused bits read as zero and are ignored on a
write. Counters are 32-bit, wrap, are read-only and are cleared by a core reset.

Top (hop 0)
~~~~~~~~~~~

========================  ====  ==========================================
Address                   Kind  Content
========================  ====  ==========================================
0x0000 ``ID``             RO    0x46470100, ring domain, always answered
0x0001 ``STATUS``         RO    bits 3 to 0: ``locked`` of ports 3 to 0
0x0010 + p ``DROP<p>``    RO    words dropped at the full merge of link p
0x0020 ``PACER_FILL``     WO    writes the value as ``PACER_CONFIG`` of all
                                2,048 pacer contexts (reads return 0)
0x0021 ``PACER_ENABLED``  RO    number of enabled pacer contexts, 0 to 2,048
0x4000 + 2i               RW    ``PACER_CONFIG`` of pacer context i
0x4001 + 2i               RO    ``PACER_STATE`` of pacer context i
========================  ====  ==========================================

Pacer context i serves client c of port p with i = 4c + p.

===============  ======  ===================================================
Register         Bits    Field
===============  ======  ===================================================
PACER_CONFIG     31      enable
PACER_CONFIG     27:0    increment, words per visit, unsigned with 16
                         fraction bits (0x10000 is one word a visit)
PACER_STATE      29:16   granted total G
PACER_STATE      15:0    fraction of the accumulator
===============  ======  ===================================================

Partition (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~

============================  ====  ========================================
Address                       Kind  Content
============================  ====  ========================================
0x0000 ``ID``                 RO    0x46470200, ring domain, always answered
0x0001 ``STATUS``             RO    bit 0 ``locked``, bit 1 active page,
                                    bit 2 page switch pending, bits 25 to 16
                                    enabled entries in the active page.
                                    Bit 1 reads 0 after a core reset.
0x0002 ``CONTROL``            RW    bit 0 written 1 requests a page switch,
                                    and reads 1 until the switch is made. A
                                    requested switch waits however long the
                                    line is out of lock, and no write
                                    withdraws it. Writing 0, or 1 while a
                                    switch is pending, has no effect.
0x0010 ``DISCARDED``          RO    payload words discarded out of lock
0x0011 ``CRC_ERRORS``         RO    slots of enabled entries with a bad CRC
0x0012 ``COUNT_ERRORS``       RO    slots of enabled entries with a good CRC
                                    and an illegal count
0x0013 ``CREDIT_DROPS``       RO    client words dropped for lack of credit
0x0015 ``WORDS_OUT``          RO    client words sent on ``word_*``
0x0016 ``LOCK_LOSSES``        RO    changes from locked to unlocked
0x1000 + s ``CAL_ENTRY``      RW    calendar entry of slot s (0 to 511) in
                                    the standby page, bits 15 to 0
0x1200 + w ``CAL_WORD``       RW    calendar word w (0 to 255) of the
                                    standby page: slot 2w in bits 15 to 0,
                                    slot 2w+1 in bits 31 to 16
0x2000 + 4c + k ``CONTEXT``   RW    lane k (0 to 2) of client c's context,
                                    bits 15 to 0
0x2000 + 4c + 3 ``GRANTED``   RO    lane 3 of client c, the granted total G
============================  ====  ========================================

==========  =======  ======================================================
Field       Bits     Meaning
==========  =======  ======================================================
entry       8:0      client
entry       9        enable
entry       13:10    nominal byte count (0 to 14)
lane 0      13:0     used total U
lane 1      3:0      residue byte count (0 to 15)
lane 1      4        residue bank within its bank pair
lane 2      15:0     credit drops D of the client, wrapping
lane 3      13:0     granted total G
==========  =======  ======================================================

The calendar registers reach the standby page only. The active page is never
read or written by software. A page switch takes effect at the first payload
word with slot number 0 that the calendar reads after the ``CONTROL`` write has
been carried out. ``PACER_FILL`` writes every context whether its port is
locked or not, and answers after the last context of the round has been
written.

Resets
------

Each reset input is sampled by a two-stage synchronizer in its own domain, on
assertion as well as on release. A client word, or a byte on ``ring_out``, can
still be transferred at the first three rising edges of its clock that sample
its reset input low, and none from the fourth. On release, call edge 1 the
first rising edge of the clock at which the reset input is high.

After a core reset the aligner has no slot number of its own. The first
overhead word loads it, so the earliest lock is at the second row. Words before
the first ``sof`` are ignored and are not counted in ``DISCARDED``. Every slot
of an enabled entry, good or bad, writes its client's context back.

``core_rst_n`` alone clears every core-domain register of the level, then runs a
sweep of 2,048 cycles that zeroes both calendar pages, the contexts and the
pacer contexts. The first line word taken is the one sampled at edge 2,051 of
``core_clk``. Until then line words are ignored, ``word_valid`` and
``client<p>_valid`` stay low, no grant is sent, and requests for core registers
are answered busy. A request whose first byte arrives after the sweep has ended
is served normally. A core request that is outstanding when the core reset is
asserted is answered with status aborted, but one that the core domain had
already carried out may be answered done instead. The reset clears its effect
either way. Core reset removes every client, so
after it the ports deliver nothing until clients are provisioned again. The
ring, and requests for ``ID``, keep working through a core reset.

``ring_rst_n`` alone clears the ring nodes. Packets inside a node are lost, and
a request that is outstanding is dropped without a response. Whether a dropped
write took effect is free, because the core side may already have carried it
out, and a dropped ``PACER_FILL`` may have written any part of its round. A
dropped request is carried out before the two sides of the handshake have
acknowledged the reset to each other, or not at all, so nothing of it is left
for the next request. Traffic and configuration are not touched. The first ring byte taken is
the one sampled at edge 3 of ``ring_clk``. A request decided by the node at
edges 3 to 7 may be answered busy while the two sides of its handshake
acknowledge the reset to each other, and from edge 8 on the node serves core
requests normally. Since a request's eight bytes take until edge 10, the first
whole request after the reset is never answered busy for this reason.

A reset pulse is certain to take effect when it lasts at least two cycles of
its domain's clock (2.3 ns for ``core_rst_n``, 20 ns for ``ring_rst_n``). A
shorter pulse may take effect or not. A core reset that the core side of a
node's handshake sees also clears its ring side, and the other way round, so
no request is carried out twice.

Requests that meet on one resource
----------------------------------

==========================================  =================================
Case                                        Outcome
==========================================  =================================
Line read and software write of the         No conflict. Software reaches the
calendar                                    standby page only, and the line
                                            reads the active page.
Page switch request and a software          A switch takes effect at the next
calendar access                             locked payload word with slot
                                            number 0. Until then calendar
                                            accesses return error.
Grant write and line read of lane 3 of      The read takes the new G from
the same client in the same cycle           the grant, not from the macro.
Software context write and slots of that    The write takes effect between
client in flight                            the slots ahead of it and those
                                            behind it. Every slot behind it
                                            starts from the written value,
                                            and no slot ahead of it undoes
                                            it.
Residue read and leftover write in one      Never meet. The write goes to
bank pair                                   the bank of its pair that the
                                            read of that cycle leaves free.
Software pacer write and a visit            The write is applied at the
                                            client's next visit, before the
                                            visit's update, so that visit
                                            already uses the new increment
                                            and enable. A read returns the
                                            state after that visit.
``PACER_FILL`` and a single pacer write     The node has one outstanding
                                            request, so they never overlap.
A request to a busy node                    Answered in place with status
                                            busy, unless it is for ``ID`` or
                                            has an unknown operation.
Core reset with a ring request pending      Response with status aborted,
                                            or possibly done if the core
                                            domain had already carried the
                                            request out. The reset clears
                                            the state either way, so the
                                            request leaves no trace.
Ring reset with a ring request pending      Request dropped with no
                                            response. Whether it took effect
                                            is free. The next request after
                                            the reset runs normally.
==========================================  =================================
