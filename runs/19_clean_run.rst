Run 19: port budgets counted as sign-off counts them
=====================================================

Run 19 is the second layout of the present RTL (the register block's
cancel, 5e756c4), on a flow whose stages count the
port budgets from the same reference as sign-off and the flat check. It is
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, 15 cores, 8
threads per level as the Makefile sets them. The clone's ``build/`` held
copies of run 18's platform, partition and top synthesis, but a stage's
command line names the clone's own path, so every stage was made again.

==========  ========  ==============================================  ===================================
Start       Commit    What it made                                    Why it was stopped
==========  ========  ==============================================  ===================================
04:45 UTC   4edbafe   both syntheses, the partition to placement      the balance step's change (38dbd88)
                                                                      was written; stopped by hand
04:48       38dbd88   the partition to its route                      the flat offset's change (e9440da)
                                                                      was written; stopped by hand
05:14       e9440da,  the partition from its floorplan, both levels'  (the record)
            20b1a2a   sign-off and every own check; moved to 20b1a2a
                      at 05:45, whose only change is in
                      ``clock_trim.tcl``, read by the top's ECO stage
                      alone, which began at 07:09
==========  ========  ==============================================  ===================================

The syntheses are those of the first start; their inputs are the same at
20b1a2a. The third start took 189.5 minutes.

What the flow changed
---------------------

Run 18's top failed two own checks, and both misses came back to how the
flow counted the port budgets. The SDC picks the register nearest the mean
clock arrival as it is read, and the budgets count from that register.

- The ECO session read the SDC before the extracted parasitics. On run
  18's finished top it read setup +14.7 ps and hold +3.3 ps, where the same
  session with the SDC read again after the SPEF read +3.1 and +9.9 ps.
  That is the 12 ps between the round's session and the finished top, and
  it let the round put a 28.7 ps hold buffer on ``client2_ready``. The route
  stage had the same fault on its global-route parasitics (it read +33.1 ps
  where a fresh read gave -0.3 ps). Every stage now reads the SDC again
  once its parasitics change (4edbafe).
- Timed flat, the SDC picks its register from both levels' registers, and
  the partitions' registers arrive later than the top's. The top's stages
  now raise the maximum input delays by the offset of that flat mean from
  the register the SDC picked, at SS. The partition's views carry its
  registers' mean latency at five transitions on its clock port, since
  ``u_port3``'s clock pins see 150 to 330 ps (4edbafe, e9440da). On run 18's
  top the flow read -7.1 ps where the flat check had read -4.7 ps.
- The balance step moves a partition clock pin's target earlier by the
  latency that the pin's transition adds below it (38dbd88).
- The clock trim may spend 5 ps of setup and may take hold to 0 ps, since
  the ECO round after it repairs both (4edbafe, 20b1a2a). Tried on run
  18's routed top with every change above, the trim brought
  ``u_merge3``'s pairs in (-28.4 to +5.3 ps at SS) and would have taken
  ``u_merge2`` a third level. It could not mend ``locked[3]`` (-40.3 ps at SS),
  which has no clock buffer of its own.

Verdicts and figures
--------------------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fgdmx_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

===========================  =================  =================
``signoff run``, func        ``fgdmx_port``     ``fgdmx_top``
===========================  =================  =================
setup slack SS / TT / FF     +37.0 / +170.3 /   +3.2 / +142.1 /
                             +228.0 ps          +216.5 ps
hold slack SS / TT / FF      +23.9 / +20.2 /    +31.1 / +19.5 /
                             +11.1 ps           +12.0 ps
setup slack SS (shift)       +675.3 ps          +291.5 ps
port skew at SS              20.5 ps            20.6 ps
clock slew at TT             46.6 ps            34.7 ps
static IR drop               0.34%              1.57%
placed standard cells        16,320             31,664
standard-cell area           2,418.7 um2        4,734.7 um2
DRC violations (kit deck)    0                  0
mutants caught               27 of 30, 16 of    27 of 30, 17 of
                             20                 20
===========================  =================  =================

The top's electrical check fails on one pin::

   fail slew/func/SS: 1 pins over; worst wire12191/A 0.3852 ns (at most 0.32)

(the same pin at TT and FF, 381.1 ps, and in shift mode). ``--record``
wrote ``runs/signoff.csv``. The pictures are ``img/19_fgdmx_port_final.png``
and ``img/19_fgdmx_top_final.png``.

Own checks
----------

::

   FLOORPLAN PASS                        (floorplan_cases: all 9 cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all 4 cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS on both RTL levels and both netlists, 0 unknown; XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.79 mW against full load 50.28 mW (9.5%, limit 15%), partitions 8.8%
   FLAT TIMING PASS: worst slack (ps) func/SS setup +7.8 hold +28.9, func/FF hold +7.6, shift/SS setup +171.3 hold +28.9, shift/FF hold +7.6
   case grant_pin_series: fails on func SS setup u_port2 as it should
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +40.1 ps passes)
   case gates_held_open: fails on func FF as it should
   PORT SKEW FAIL: SS 980 paths, -33.7 to +34.4 ps, 0 over; FF 980 paths, -20.5 to +45.4 ps, 82 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should

Flat timing passes (run 18: func/SS -4.7 ps). At SS every pair between the
levels is inside the limit. At FF the 82 ring pairs from ``u_port2`` into
``u_port3`` read +41.0 to +45.4 ps (+28.6 to +34.4 ps at SS); every other
direction is inside. With the top's electrical failure and this one, the
design is not signed off.

The cause of both: ``u_port3``'s south edge
-------------------------------------------

The four partitions are placed R0, so their clock pins and ``test_mode`` sit
on their south edges. Under ``u_port0`` to ``u_port2`` that edge faces a
channel with rows, and each clock pin gets a tap buffer beside it.
``u_port3``'s south edge is the core's edge (its pins at y = 2.16 um), with no
row within 100 um. The balance step therefore leaves it without a tap, and
the wires to its pins run round the partition:

- ``u_port3/ring_clk`` is fed from a BUFx24 about 125 um away and reads
  181 ps of transition at SS on the route stage's extracted wiring
  (``u_port3/core_clk`` 154 ps; the other partitions' pins 24 to 32 ps). Below the pin the slow
  edge makes the partition's tree later, and its ring registers arrive 18
  ps after ``u_port2``'s at SS (entry 421.9 ps against 410.9 ps, and 134 to
  139 ps inside against 115 to 120 ps). At the balance step the pin read
  461.4 ps against a target of 358.9 ps, and no step could bring it
  earlier. The clock trim can only delay a group: it took ``u_port2/ring_clk``
  two levels (its only buffers) and stopped with 45.4 ps predicted at FF,
  which the skew check then read.
- The ``test_mode`` net to ``u_port3`` and to ``wire12191`` (north of the
  partition, at x = 61.7 um) is driven by ``wire13065``, a BUFx24 at the
  core's south-east corner (161.0, 2.7 um), over about 220 um. The route
  stage's and the ECO round's ``repair_design`` judge slew on their own wire
  estimate and left it; the extraction reads 389.9 ps after the route and
  385.2 ps after the round, and the flavour swaps found no faster driver.

Run 18's top had the same pins without taps; its ring pairs into
``u_port3`` read +35.1 to +39.9 ps at FF before its trim and +29.5 to +34.3
ps after, and its ``test_mode`` wire came out under the limit.

The top's ECO stage
-------------------

::

   before: setup 22.7 ps, hold 6.4 ps, slew 389.9 ps (limit 320.0, 1 pins over)    (route database, flat offset on)
   floors: setup 0.0 ps, hold 0.0 ps; goal +-30.0 ps
   before: 980 pairs, worst 52.0 ps (SS and FF), 3139.4 ps beyond the goal in all
   clock trim: 27 buffers swapped; setup 25.0 ps, hold 6.5 ps
   kept-wire route: first pass, 991 markers, 12.6 min
   kept-wire route: marker pass 1, 386 markers, 16.1 min
   round 1: 129 new or resized cells, 250 nets routed again; 0 router markers, 33.0 min
   after round 1: setup 1.6 ps, hold 12.0 ps, slew 385.2 ps (limit 320.0, 1 pins over)

The last flavour swap read -1.4 ps with 3 ps more uncertainty and swapped
one AO21x1 to LVT (+1.4 ps). These session figures count the input
budgets from the flat mean; the finished top read +3.2 ps at SS in
sign-off, and flat timing +7.8 ps.

Stage times (8 threads)
-----------------------

==========================  ==============  ==============
Stage                       ``fgdmx_port``  ``fgdmx_top``
==========================  ==============  ==============
synthesis                   18 s            23 s
floorplan, power grid       6 s, 6 s        7 s, 9 s
placement                   115 s           493 s
scan stitching              11 s            43 s
clock tree                  52 s            596 s
route                       1,137 s         2,978 s
ECO                         1,225 s         2,907 s
last flavour swap           n/a             116 s
finish (GDS)                50 s            101 s
views                       130 s           not made
==========================  ==============  ==============

The partition's ECO stage ran one round for hold (4.0 ps against its
margin of 10 ps) and split one scan-enable net, and ended at setup 37.0
ps, hold 11.1 ps and 290.2 ps of slew against 320 ps.

Not run or not checked
----------------------

- No hand-off (``make handoff``) was made from run 19, since the top is not
  signed off. The hand-off views and the integration notes' generated
  tables are still run 12's, of the RTL before the cancel.
- No layout with ``u_port3`` mirrored, or with rows south of it, was tried.
- The flat offset reads the partitions' registers from a session of the
  partition alone, interpolated at the pin's transition. On run 18's top it
  read 2.4 ps more pessimistic than the flat check; on run 19 the flow's
  last session read -1.4 ps where flat timing read +7.8 ps. The difference
  was not traced.
