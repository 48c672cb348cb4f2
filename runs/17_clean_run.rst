Run 17: both levels and every own check from an empty build of 4e8293a
======================================================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``
on a clean clone of commit 4e8293a, started at 07:07 UTC on 15 cores, 8
threads per level as the Makefile sets them. Every stage of both levels,
from the platform copy and both syntheses on, was made in this run. The
command took 198.5 minutes and ended with exit status 2, for the one listed
miss below. A CI run of 4e8293a ran beside it from 07:08 to 07:22, and a
scratch trial at 4 threads from 08:49 to 09:15. An earlier start of the
same command on 836e6bd (06:20) was stopped at 07:07, in the partition's
ECO stage, to take in the kept-wire route change (a69bdd5).

Verdicts and figures
--------------------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

===========================  =================  =================
``signoff run``, func        ``fgdmx_port``     ``fgdmx_top``
===========================  =================  =================
setup slack SS / TT / FF     +23.6 / +132.3 /   +21.2 / +150.9 /
                             +195.9 ps          +221.6 ps
hold slack SS / TT / FF      +20.6 / +17.1 /    +29.4 / +18.9 /
                             +10.6 ps           +11.8 ps
setup slack SS (shift)       +724.8 ps          +140.3 ps
port skew at SS              24.6 ps            26.8 ps
clock slew at TT             50.0 ps            43.9 ps
static IR drop               0.34%              1.57%
placed standard cells        16,112             31,653
standard-cell area           2,397.9 um2        4,736.1 um2
DRC violations (kit deck)    0                  0
===========================  =================  =================

The partition's figures are run 14's to the digit, and the top's
placement and clock-tree databases are byte for byte run 14's. ``--record``
wrote ``runs/signoff.csv``. The top's final picture is
``img/17_fgdmx_top_final.png``.

Own checks
----------

::

   FLOORPLAN PASS                        (floorplan_cases: all bad cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all bad cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS on both RTL levels and both netlists, 0 unknown; XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.90 mW against full load 50.21 mW (9.8%, limit 15%), partitions 9.1%
   POWER CASES PASS: 1 of 1 bad activity files failed the check
   PORT SKEW PASS: SS 980 paths, -27.7 to +19.2 ps, 0 over; FF 980 paths, -29.8 to +34.0 ps, 0 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should
   FLAT TIMING PASS: worst slack (ps) func/SS setup +12.0 hold +29.4, func/FF hold +4.8, shift/SS setup +35.6 hold +29.4, shift/FF hold +4.8
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +50.6 ps passes)
   flat_cases: 1 of 3 flat_timing cases missed

The only miss is the flat-timing check's own bad case ``slow_grant_wire``
(``signoff/pending``), so the design is not signed off by the project's
own definition, although both levels pass ``signoff run``.

Stage times (8 threads)
-----------------------

==========================  ==============  ==============
Stage                       ``fgdmx_port``  ``fgdmx_top``
==========================  ==============  ==============
synthesis                   17 s            21 s
floorplan, power grid       6 s, 6 s        6 s, 7 s
placement                   152 s           490 s
scan stitching              20 s            54 s
clock tree                  84 s            698 s
route                       1,419 s         3,114 s
ECO                         1,106 s         2,487 s
finish (GDS)                49 s            123 s
==========================  ==============  ==============

The top's ECO route
-------------------

The top's ECO stage read setup 17.7 ps and hold 7.5 ps, trimmed 34 clock
buffers to RVT (setup 17.3, hold 7.9 ps), swapped nothing, and its round
added or resized 108 cells and routed 213 nets, as in run 16. The route
now takes the tree's non-default rule off the 50 clock nets that keep
their wires for the route only, runs the router's first pass and then only
its marker passes (``flow/scripts/7_eco_route.tcl``):

::

   kept-wire route: first pass, 428 markers, 11.9 min
   kept-wire route: marker pass 1, 210 markers, 16.7 min
   kept-wire route: marker pass 2, 3 markers, 0.2 min
   kept-wire route: marker pass 3, 0 markers, 0.1 min
   kept-wire route: the 50 nets under a non-default rule kept their wiring, and the rule is back on them
   round 1: routed (touched nets) in 30.4 min
   after round 1: setup 17.6 ps, hold 12.0 ps, slew 255.0 ps (limit 320.0, 0 pins over)

So the route took 30.4 minutes, against 40.3 in run 16 (beside other
work) and 34.1 alone in run 14's trial: still not minutes. 25 to 27 GB at
most.

Scratch trials behind the change (not committed), all at 8 threads on the
round of run 14's top saved before its route, which had no filler placed:

=========================================  ====================  ==============================
Trial                                      First pass            After it
=========================================  ====================  ==============================
router's own schedule, rule kept (run 14)  15.1 min, 569 markers 15.8 min over the whole die
                                                                 to 154; then 1.0 and 1.1 min
rule off the 50 kept nets, router's own    15.1 min, 83 markers  second pass over the whole die
schedule                                                         (40% after 4.8 min); stopped
rule off, first pass then marker passes    15.3 min, 83 markers  one marker pass, 33 s, 0
                                                                 markers; 0 nets left unrouted
=========================================  ====================  ==============================

In the last trial the 50 nets under a rule kept their wiring shape for
shape; three leaf clock nets without a rule were redrawn by the marker
pass. The difference between that trial (83 markers) and run 17's stage
(428) is the filler: the stage places filler before the route, as the
route stage does, and the saved round had none. With more than 100
markers the router's first marker pass visits every worker again (16.7
minutes). A trial of the stage with filler placed after the kept-wire
route was started on run 17's round and stopped, for memory, while the
top's sign-off ran; it gave no figure. That is the next step.

The route's own check (a net under a rule must keep its wiring) was seen
to fail twice: on a stand-in route that removes ``ring_clk``'s wiring on
the partition's routed database, and in a scratch kept-wire round of the
partition (4 threads, run 17's partition route): first pass 5.0 min with
777 markers, marker passes 6.8 and 1.8 min to 0 markers, but
``clknet_0_pipe_clk`` had been redrawn, so the round went on to route every
net, as the stage does.
