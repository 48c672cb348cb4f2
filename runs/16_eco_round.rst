Run 16: the top's ECO round in make signoff, on run 14's layouts
=================================================================

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` of commit d0ad2e6 in run
14's clone and build folder, started at 03:05 UTC on 15 cores, 8 threads
per level. The stages compare the content of their inputs and their command
lines, not dates, so a stage ran again only where d0ad2e6 changed what it
reads:

- the partition's ECO stage, whose script changed (``flow/scripts/7_eco.tcl``
  reads its input and names its reports from the environment). Its new
  ``7_eco.odb`` is byte for byte run 14's, so the partition's finish and
  views stages and every stage of the top up to its route were up to date;
- the top's ECO stage, which now ends with a round (below), and the top's
  finish, views, ``signoff run`` of both levels and every own check.

Every other stage is run 14's, made from an empty build of 6de4298. The
command took 123.8 minutes.

Verdicts
--------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

===========================  =================  =================
``signoff run``, func        ``fgdmx_port``     ``fgdmx_top``
===========================  =================  =================
setup slack SS / TT / FF     +23.6 / +132.3 /   +17.8 / +151.8 /
                             +195.9 ps          +221.7 ps
hold slack SS / TT / FF      +20.6 / +17.1 /    +29.4 / +18.9 /
                             +10.6 ps           +12.0 ps
setup slack SS (shift)       +724.8 ps          +140.4 ps
port skew at SS              24.6 ps            27.5 ps
clock slew at TT             50.0 ps            43.9 ps
static IR drop               0.34%              1.57%
placed standard cells        16,112             31,653
standard-cell area           2,397.9 um2        4,736.1 um2
DRC violations               0                  0
===========================  =================  =================

The partition's figures and GDS are run 14's. ``--record`` rewrote
``runs/signoff.csv``, whose top rows changed.

Own checks
----------

::

   FLOORPLAN PASS                        (floorplan_cases: all 9 cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all 4 cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS on both RTL levels and both netlists, 0 unknown; XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.90 mW against full load 50.21 mW (9.8%, limit 15%), partitions 9.1%
   POWER CASES PASS: 1 of 1 bad activity files failed the check
   PORT SKEW PASS: SS 980 paths, -28.1 to +19.9 ps, 0 over; FF 980 paths, -28.8 to +33.5 ps, 0 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should
   FLAT TIMING PASS: worst slack (ps) func/SS setup +11.4 hold +29.4, func/FF hold +4.8, shift/SS setup +35.6 hold +29.4, shift/FF hold +4.8
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +50.6 ps passes)
   flat_cases: 1 of 3 flat_timing cases missed

The only miss is again the flat-timing check's own bad case
``slow_grant_wire`` (``signoff/pending``).

The top's ECO round
-------------------

The top's ECO stage read setup 17.7 ps and hold 7.5 ps, trimmed 34 clock buffers to RVT (setup 17.3 ps, hold 7.9 ps) and
had nothing to swap, as in run 14. The round then repaired hold to its
9 ps margin:

::

   before: setup 18.3 ps, hold 8.0 ps, slew 292.3 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 43.9 ps
   round 1 for: hold
   round 1: 108 new or resized cells, 213 nets routed again
   round 1: routed (touched nets) in 40.3 min
   after round 1: setup 18.2 ps, hold 12.0 ps, slew 255.0 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 43.9 ps
   round 1: 0 router markers, 41.9 min

These are the figures of run 14's trial round (``runs/14_clean_run.rst``)
to the digit, now made by the committed stage. The router's passes took
16.3 and 20.0 minutes over the whole die (569 and 154 markers), then 1.2
and 1.6 minutes (150 and 0), 25 GB at most. They ran beside the
partition's ``signoff run`` and, from 04:21, a CI run at low priority, so
the route took 40.3 minutes where the same route alone took 34.1 in run
14's trial; the whole ECO stage took 43.2 minutes by its report. The full
route of the top took 47 minutes in run 14.

Before and after, by class
--------------------------

==========================  ===============================  =================================
Top ECO route               Run 14 (6de4298)                 Run 16 (d0ad2e6)
==========================  ===============================  =================================
what the ECO stage does     clock trim and flavour swaps;    the same, then a round of sizing
                            routes nothing                   and buffer insertion to 9 ps
cells, nets                 34 buffers swapped               108 cells added or resized, 213
                                                             nets routed, every other net's
                                                             wires kept, 0 markers
route time                  none (run 07's reroute: 577,195  40.3 min beside other work; 34.1
                            markers after 11 minutes)        alone (run 14's trial); full
                                                             route 47 min
hold at FF / TT (sign-off)  +7.5 / +14.3 ps                  +12.0 / +18.9 ps
setup at SS (sign-off)      +21.5 ps                         +17.8 ps
port skew at SS             27.2 ps                          27.5 ps
flat timing                 func/FF hold +4.8 ps, func/SS    func/FF hold +4.8 ps, func/SS
                            setup +11.4 ps                   setup +11.4 ps
==========================  ===============================  =================================

The finish stage's picture of the top is ``img/16_fgdmx_top_final.png``;
run 15's top and partition are ``img/15_fgdmx_top_final.png`` and
``img/15_fgdmx_port_final.png``.

Why the route of a few nets takes half an hour at the top
---------------------------------------------------------

While runs 15 and 16 went on, we timed the router on copies of run 14's
routed top after its ECO stage, with the round's hold margin at 9 ps, using
scratch scripts that were not committed. The first row is run 14's trial
(``runs/14_clean_run.rst``), which used the router's own schedule as
``make eco-round-top`` and the top's ECO stage do now.

=======================================  =======  ==================  ===========================
Trial                                    Threads  First pass          Second pass
=======================================  =======  ==================  ===========================
router's own schedule, filler before     8        15.1 min, 569       15.8 min, 154 markers; then
the route (run 14's trial)                        markers             1.0 and 1.1 min to 0
filler after the route, then only        8        14.0 min, 569       90% done after 16.2 min,
marker-repair passes (commit a1d329e)             markers             232 markers; stopped
the same round saved before the route    7        15.6 min, 569       not run
(232 nets without wires), first pass              markers
alone
first pass with the costs of the         8        14.4 min, 459       not run
router's later passes (8 maze rounds,             markers
marker cost 32, fixed-shape cost 80)
no slew repair in the round (the top     8        15.7 min, 224       marker-repair pass: 30%
had no slew miss): 91 cells, 182 nets             markers             after 5.3 min; stopped
=======================================  =======  ==================  ===========================

What we read from them:

- The router's first pass builds and checks every region of the die
  however few nets lack wires: about 15 minutes at 8 threads on this die
  (236.7 x 503.3 um), the same as the first pass of a full route (14.6
  minutes in run 14). Leaving the 900,000 filler cells out of the route
  saved one minute of it. The router has no option that limits the pass to
  a region.
- With more than 100 markers the router's next pass visits every region
  again, and on this top that pass took 13 to 18 minutes whichever rip-up
  rule it used. Once fewer markers were left, each pass took about a minute.
- Of the 569 markers after the first pass of the third trial, 141 lie on
  nets that kept their wires: all on clock nets with the tree's
  double-spacing rule (CTS_NDR_7), 137 of them against VDD or VSS on M1 or
  M2 beside a via of the clock net. The router's own check (``check_drc``)
  found no marker in 8 um boxes around three of them, on the routed
  database, on the database before the route and on the routed database
  without filler, so the first pass reports them and the route stage had
  not. We did not find why.
- 354 of the others lie on eight of the 232 rerouted nets: 266 on five
  nets from ``u_port3``'s pins to long-wire buffers (``wire14220`` to
  ``wire14225``) that the round's slew repair added although no pin missed
  the slew limit, 75 on two input ports with new hold buffers
  (``scan_in[48]``, ``line2_data[89]``) and 13 on one net of the pacer.
  Without the slew repair the first pass left 224 markers, still more than
  100, and its next pass was no faster in the part we saw.

So the route of an ECO round at this top takes two passes over the whole
die whenever its first pass leaves more than 100 markers, which every trial
did: about 28 to 34 minutes at 8 threads, against 47 for a full route.
Skipping the slew repair in rounds where no pin misses the slew limit, and
finding why the first pass flags untouched clock nets, are the next steps;
neither is done.
