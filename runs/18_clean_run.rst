Run 18: both levels after the register block's cancel
=====================================================

Run 18 is the first layout of the RTL in which the partition's register
block cancels a context access that the ring node withdraws under a ring
reset (5e756c4). It is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone with an empty ``build/`` at first, 15 cores, 8 threads per level as
the Makefile sets them. It was started five times in the same build
folder, each time on a later commit after a sign-off figure showed what
to mend. A stage is made again only when the content of its inputs or its
command changes, so each start took over the stages that the change left
alone.

==========  ========  ==============================================  ===================================
Start       Commit    What it made                                    Why it was stopped
==========  ========  ==============================================  ===================================
22:36 UTC   5e756c4,  the partition from synthesis to its views; the  the partition failed ``signoff run``
            b0e0d9f   top to its clock tree. Moved at 23:08 to        electrical: 20 scan-enable pins up
                      b0e0d9f (bench and documents only), before      to 336.4 ps at FF, limit 320 ps
                      the partition's sign-off began
23:41       fff4f03   the partition's ECO stage at 30% under the      its first round still left 6 pins
                      slew limit, up to two rounds                    up to 322.3 ps; stopped at 00:10
00:10       ca86aec   the partition's ECO stage with the split of     the top failed ``signoff run``
                      wide nets near the limit, and everything        slack: setup -5.1 ps at SS on 10
                      after it; the top from its floorplan on         paths from ``client2_ready``
02:36       92fe9da   the top's last flavour swap (eco-late-top)      the swap stopped at +0.4 ps, and
                      and its finish                                  it had read 0.4 ps over sign-off
02:41       181f8b7   the same swap to 3 ps over the uncertainty,     (the record)
                      the top's finish, both ``signoff run`` and
                      every own check
==========  ========  ==============================================  ===================================

The partition's stages from synthesis to its route, and the top's
synthesis, are those of the first start. The partition's ECO stage and
its finish and views, and the top's stages from its floorplan to its ECO
stage, are those of the third start. CI of b0e0d9f passed on a clean
clone with an empty HOME beside the first start (12.5 min).

Verdicts and figures
--------------------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

===========================  =================  =================
``signoff run``, func        ``fgdmx_port``     ``fgdmx_top``
===========================  =================  =================
setup slack SS / TT / FF     +44.0 / +172.6 /   +2.8 / +134.7 /
                             +230.8 ps          +204.0 ps
hold slack SS / TT / FF      +19.8 / +10.7 /    +28.6 / +19.2 /
                             +4.6 ps            +9.3 ps
setup slack SS (shift)       +675.2 ps          +331.1 ps
port skew at SS              21.8 ps            43.7 ps
clock slew at TT             45.6 ps            46.9 ps
static IR drop               0.34%              1.57%
placed standard cells        16,305             31,722
standard-cell area           2,418.1 um2        4,739.5 um2
DRC violations (kit deck)    0                  0
mutants caught               27 of 30, 16 of    27 of 30, 17 of
                             20                 20
===========================  =================  =================

``--record`` wrote ``runs/signoff.csv``. The pictures are
``img/18_fgdmx_port_final.png`` and ``img/18_fgdmx_top_final.png``.

Own checks
----------

::

   FLOORPLAN PASS                        (floorplan_cases: all 9 cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all 4 cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS on both RTL levels and both netlists, 0 unknown; XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.88 mW against full load 50.36 mW (9.7%, limit 15%), partitions 8.8%
   PORT SKEW FAIL: SS 980 paths, -54.9 to +26.6 ps, 135 over; FF 980 paths, -45.7 to +38.6 ps, 3 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should
   FLAT TIMING FAIL: worst slack (ps) func/SS setup -4.7 hold +26.6, func/FF hold +6.8, shift/SS setup +252.4 hold +26.6, shift/FF hold +6.8
   case grant_pin_series: fails on func SS setup u_port2 as it should (+47.2 ps clean, -9112.5 ps here)
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 1, +47.2 ps passes)
   case gates_held_open: fails on func FF as it should
   flat_cases: 1 of 3 flat_timing cases missed

Both skew and flat timing fail, so the design is not signed off by the
project's own definition, although both levels pass ``signoff run``.

The partition's electrical failure
----------------------------------

In the first start the partition's ECO stage ran its one round at 20%
under the slew limit and routed every net again. Its own report saw the
miss it left and had no round left to repair it::

   before: setup 19.2 ps, hold 7.1 ps, slew 311.0 ps (limit 320.0, 0 pins over)
   after round 1: setup 9.8 ps, hold 10.3 ps, slew 336.4 ps (limit 320.0, 20 pins over)

and sign-off failed electrical: 4 pins over 320 ps at TT (worst 321.0 ps)
and 20 at FF (worst 336.4 ps), all ``SE`` pins of scan flops in
``u_justify``. They hang on one 76-pin net behind a BUFx24 that repair_design
had placed at the net's west end, 21 um from its farthest load; the
driver's output read 65 ps. At 30% under the limit and up to two rounds
(second start), the first round still left 6 pins up to 322.3 ps on another
scan-enable net of 69 loads, whose BUFx24 read 59 ps at its output 20 um
east of them. repair_design, run again on that database in a scratch
session with the extracted parasitics read, repaired 3 other nets and
left this one at 322 ps: it judges slew on its own wire estimate. The ECO
round now inserts a BUFx12f among the slow loads of each such net itself.
In the third start its round split 3 nets (31, 41 and 29 loads behind the
new buffers) and ended clean in one round::

   after round 1: setup 44.0 ps, hold 10.2 ps, slew 282.8 ps (limit 320.0, 0 pins over)
   stage time 14.2 min

The top's ECO stage
-------------------

The route stage read setup +33.1 ps and hold -12.2 ps on extracted
parasitics. The clock trim swapped 49 clock buffers to RVT and left the
pairs from ``u_port2`` and ``u_port3`` into their merge buffers at a
predicted 55.0 ps: trimming ``u_merge2`` or ``u_merge3`` took setup to
-1.8 ps, under the trim's floor of -0.3 ps, and was undone. The swap
session swapped nothing (setup +3.9, hold +7.4 ps). The round added or
resized 116 cells and routed 227 nets with every other net's wires kept::

   kept-wire route: 49 nets keep their wires under a non-default rule, which is off for this route
   kept-wire route: first pass, 780 markers, 12.4 min
   kept-wire route: marker pass 1, 303 markers, 15.1 min
   kept-wire route: marker pass 2, 8 markers, 0.5 min
   kept-wire route: marker pass 3, 1 markers, 0.2 min
   kept-wire route: marker pass 4, 1 markers, 0.2 min
   kept-wire route: marker pass 5, 0 markers, 0.1 min
   round 1: routed (touched nets) in 29.6 min
   after round 1: setup 6.8 ps, hold 3.3 ps, slew 250.4 ps (limit 320.0, 0 pins over)

The finish stage's report and sign-off then read setup -5.1 ps at SS, 10
endpoints from ``client2_ready`` into ``u_merge2``'s buffer, 18.7 ps in all,
behind a hold buffer the round had put on that input (``hold14605``, 28.7
ps). The last flavour swap (``eco-late-top``) read -4.7 ps on the same
database and stopped at +0.4 ps after 10 AO21x1 cells to LVT (fourth
start). Since sign-off read 0.4 ps less, the swap now reads the SDC with 3
ps more setup uncertainty; in the fifth start it read -7.7 ps, swapped 25
AO21x1 cells to LVT and stopped at +0.1 ps, and the finished top read
+2.8 ps at SS in the finish stage's report.

Stage times (8 threads)
-----------------------

==========================  ==============  ==============
Stage                       ``fgdmx_port``  ``fgdmx_top``
==========================  ==============  ==============
synthesis                   19 s            25 s
floorplan, power grid       6 s, 6 s        5 s, 7 s
placement                   122 s           449 s
scan stitching              15 s            40 s
clock tree                  63 s            696 s
route                       1,267 s         2,881 s
ECO                         853 s           2,571 s
last flavour swap           n/a             87 s
finish (GDS)                45 s            117 s
==========================  ==============  ==============

The partition's finish was made again in the fourth start, because its
script now takes another database when asked; its database and views came
out the same, so its views and the top's stages before the swap stayed up
to date. The top's ECO stage peaked near 25 GB.

Not run or not checked
----------------------

- No hand-off (``make handoff``) was made from run 18, so the hand-off
  views and the generated tables of the integration notes are still run
  12's, of the RTL before the cancel.
- A trial of filler placed after the top's kept-wire route was not run.
- Why the round's own session read setup 12 ps better than the finished
  top, and why flat timing reads the ``client2_ready`` and
  ``client3_ready`` paths 7.5 ps under the top's own sign-off, was not
  traced.
- The partition's hold at FF in sign-off is +4.6 ps, on the path from the
  port ``scan_in[3]`` (+10.2 ps on its worst register-to-register path),
  against run 17's +10.6 ps.
