Run 20: a band of rows under port 3
===================================

Run 20 is the third layout of the present RTL. It changes only the top's
floorplan and power grid (fa08539): a band of rows 6.48 um high now runs
under ``u_port3``, and the three channels between the partitions are 8.64 um
instead of 10.8 um, so that the die keeps its 236.74 x 503.28 um. The M8
pairs follow the new partition pitch (5.22 um, a 24th of 125.28 um), on the
partitions' middle lines as before.

It is ``make signoff SIGNOFF_FLAGS=--record`` of fa08539 in a clone whose
``build/`` held a copy of run 19's, at run 19's path, so the platform, the
partition and the top's synthesis were up to date and the top was made
again from its floorplan. The run started at 10:46 UTC and took 176.5
minutes. Besides the skew check and the flat check's listed miss, two
things failed. The top's electrical check failed only on its pending row
for the ``test_mode`` pin, since nothing failed under it any more, and the
floorplan check's bad case ``wide_channel`` passed, since its 1.6 um shift
left an 8.64 um channel inside the limit. Both were mended at 031b02b, and ``make signoff`` of 031b02b, with
every flow stage up to date, ran both levels' sign-off and the own checks
again on the same layouts in 45.8 minutes. The figures below are from that
second run, and its timing and skew figures equal the first's.

What the band changed
---------------------

Every clock pin of the partitions now gets a tap buffer beside it. At the
balance step ``u_port3``'s pins read 26.1 ps (``core_clk``) and 30.0 ps
(``ring_clk``) of transition at SS, where run 19 read 243.1 and 327.1 ps
with no tap. The ring pairs into ``u_port3`` are inside the skew limit at
both corners, and no pin is over the slew limit at the top.

==============================================  ==================  ==================
Top, SS unless marked                           Run 19              Run 20
==============================================  ==================  ==================
``u_port3/core_clk`` entry                      408.4 ps            451.3 ps
``u_port3/ring_clk`` entry                      421.9 ps            467.5 ps
``u_port2`` -> ``u_port3`` ring pairs, SS       +28.6 to +34.4 ps   -20.1 to -14.2 ps
``u_port2`` -> ``u_port3`` ring pairs, FF       +41.0 to +45.4 ps   -0.8 to +3.6 ps
worst slew (``wire12191/A``, ``test_mode``)     385.2 ps            no pin over 320 ps
``u_port0`` -> ``u_merge0``, SS                 -27.0 to +11.9 ps   -66.9 to -3.9 ps
top -> ``u_port0`` ring pairs, FF               +11.7 to +18.1 ps   +40.2 to +47.3 ps
==============================================  ==================  ==================

Verdicts and figures
--------------------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

===========================  =================  =================
``signoff run``, func        ``fgdmx_port``     ``fgdmx_top``
===========================  =================  =================
setup slack SS / TT / FF     +37.0 / +170.3 /   +8.5 / +164.3 /
                             +228.0 ps          +235.4 ps
hold slack SS / TT / FF      +23.9 / +20.2 /    +16.1 / +15.6 /
                             +11.1 ps           +8.6 ps
setup slack SS (shift)       +675.3 ps          +328.9 ps
port skew at SS              20.5 ps            24.7 ps
clock slew at TT             46.6 ps            39.3 ps
static IR drop               0.34%              1.46%
placed standard cells        16,320             31,606
standard-cell area           2,418.7 um2        4,703.6 um2
DRC violations (kit deck)    0                  0 (245 of 1,224
                                                windows)
mutants caught               27 of 30, 16 of    27 of 30, 17 of
                             20                 20
===========================  =================  =================

The partition's layout is run 19's. ``--record`` wrote ``runs/signoff.csv``.
The picture is ``img/20_fgdmx_top_final.png``.

Own checks
----------

::

   FLOORPLAN PASS                        (floorplan_cases: all 9 cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all 4 cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS on both RTL levels and both netlists, 0 unknown; XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.80 mW against full load 50.19 mW (9.6%, limit 15%), partitions 8.8%
   FLAT TIMING PASS: worst slack (ps) func/SS setup +6.5 hold +18.2, func/FF hold +5.7, shift/SS setup +328.9 hold +18.2, shift/FF hold +5.7
   case grant_pin_series: fails on func SS setup u_port2 as it should
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +40.1 ps passes)
   case gates_held_open: fails on func FF as it should
   PORT SKEW FAIL: SS 980 paths, -66.9 to +25.4 ps, 56 over; FF 980 paths, -40.7 to +47.3 ps, 85 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should

Flat timing passes (run 19: func/SS +7.8 ps). The skew check fails on new
pairs. At SS, 56 of the 139 pairs from ``u_port0``'s word registers into
``u_merge0``'s input registers are over, down to -66.9 ps. At FF, all 82
ring pairs from the top's ring node into ``u_port0`` read +40.2 to +47.3 ps,
and ``locked[0]`` reads -40.7 ps (``locked[3]`` -37.8 ps).

The skew between ``u_port0`` and ``u_merge0``
---------------------------------------------

``u_port0``'s clock enters 20 to 27 ps later than the other partitions' at
SS (468.6 ps against 441.8 to 451.3 ps). At the balance step its pin read
393.7 ps against a target of 408.9 ps, and two delay buffers took it to
415.1 ps. ``u_merge0``'s gated tree came out the earliest of the merge
slices (676.4 ps against a level mean of 691.9 ps), and the balance step put
no buffer in front of its gate. After routing, ``u_merge0.in_word[9]``
arrives at 687.8 ps where run 19's arrived at 720.1 ps, and it arrives
30.6 ps before ``u_merge0.in_word[124]`` (6.5 ps in run 19). The clock
trim, which can only delay a group, read -75.5 to -34.0 ps on these pairs,
took ``u_merge0`` three levels (77 buffers to RVT) and stopped with no level
left, predicting -67.7 ps for the registers that none of those buffers
feeds.

The trim's prediction did not hold on the ring pairs either. It predicted
+19.0 to +26.1 ps at FF from the top's ring node into ``u_port0``, and the
finished top reads +40.2 to +47.3 ps. The ECO round after the trim ended
with a route of every net in its guides (below), clock nets included, so
the tree that the trim had measured was routed again. Taking out the
balance step's delay buffers ahead of ``u_port0``'s tap, letting the trim
speed a partition's pin as well as delay a group, and keeping the clock
nets' wires in the round's fallback route were not tried.

The top's ECO stage
-------------------

::

   before: setup 5.9 ps, hold 7.7 ps, slew 347.6 ps (limit 320.0, 5 pins over)
   flavour swaps: 5 cells; setup 7.8 ps, hold 5.3 ps, 0 pins over the slew limit
   round 1: 172 new or resized cells, 332 nets routed again
   round 1: the router stopped (touched nets) after 7.6 min: DRT-1231
   round 1: the router stopped (named nets) after 27.8 min: 78 router markers left
   round 1: routed (all nets) in 26.0 min
   after round 1: setup 0.4 ps, hold 7.4 ps, slew 284.2 ps (limit 320.0, 0 pins over)
   round 1: 78 router markers, 63.1 min

The kept-wire route stopped on a pin without an access point, its pass on
the named nets left 78 markers, and the full route of every net in its
guides ended on the same 78 through every iteration. The stage then went on,
so the finished top carries them: 42 shorts, 21 end-of-line keep-outs, 9 cut
spacings and 6 other spacings. Most lie on M4 to M7 in front of the
partitions' south pins (x = 57 to 72 um), in every channel and in the band,
between nets that the round made (``net14092`` to ``net14126``) and nets
that kept their wires, and two of the round's nets against VSS. Eleven more are on M3
between ``u_merge2.word_data[15]`` and a net of the round. Sign-off's routing check passes and its deck ran on 245 of the die's
1,224 windows and found none. These markers are a fault of this layout
whatever the verdicts say, and the ECO stage should not finish with
markers left. The last flavour swap read -2.6 ps with 3 ps more uncertainty
and swapped one buffer to LVT (+0.3 ps).

Stage times (8 threads, top)
----------------------------

==========================  ==============
Stage                       ``fgdmx_top``
==========================  ==============
floorplan, power grid       5 s, 11 s
placement                   436 s
scan stitching              43 s
clock tree                  700 s
route                       2,774 s
ECO                         5,070 s
last flavour swap           112 s
finish (GDS)                98 s
==========================  ==============

Not run or not checked
----------------------

- No hand-off was made from run 20: the skew check fails and the top has
  78 router markers.
- Neither the markers nor the ``u_port0`` skew were mended by an ECO on the
  routed top.
- The flat offset's difference between the flow's last session and flat
  timing (run 19: -1.4 against +7.8 ps) was not traced; in run 20 the last
  session read +0.3 ps and flat timing +6.5 ps.
