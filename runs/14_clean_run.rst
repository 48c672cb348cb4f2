Run 14: both levels and every own check from an empty build on one commit
=========================================================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``
on a clean clone of commit 6de4298, started at 18:08 UTC. That commit
differs from dd3aa64, run 13's, only in run 13's record. Both levels ran at
8 threads (``NUM_CORES`` and ``TOP_CORES``), the partition's ``signoff run``
at ``-j 4`` beside the top's flow, as the Makefile sets them. Every stage of
both levels, from the platform copy and both syntheses on, was made in this
run, and the command took 144.6 minutes from start to end. It ran on a
replacement machine of the same size (15 cores), which routes about twice
as fast as the one of runs 11 to 13.

Run 13's top had passed ``signoff run`` with these figures and its own
checks had run, but its build folder and logs were lost with its machine
before they were written into the repository, so run 14 repeats it and is
the record.

Both levels pass ``signoff run``, and every own check passes on this run's
layouts with its bad cases failing, except one bad case of the flat-timing
check (below). ``make signoff`` therefore ended with exit status 2.

Verdicts
--------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=====================================  =====================  =====================
Figure (``report.json``)               ``fgdmx_port``          ``fgdmx_top``
=====================================  =====================  =====================
setup slack SS / TT / FF (func)        +23.6 / +132.3 /        +21.5 / +151.9 /
                                       +195.9 ps               +221.7 ps
hold slack SS / TT / FF (func)         +20.6 / +17.1 / +10.6   +23.8 / +14.3 / +7.5
                                       ps                      ps
setup slack SS (shift)                 +724.8 ps               +150.7 ps
port skew at SS                        24.6 ps                 27.2 ps
clock slew at TT                       50.0 ps                 43.9 ps
static IR drop                         0.34%                   1.57%
placed standard cells                  16,112                  31,549
standard-cell area                     2,397.9 um2             4,728.3 um2
DRC violations (kit deck)              0                       0
=====================================  =====================  =====================

These are the figures of runs 12 and 13 to the digit. ``--record`` wrote
every row of ``runs/signoff.csv`` again, and the file is byte for byte the
one in the repository. The layout pictures of both final stages are byte
for byte ``img/12_fgdmx_top_final.png`` and ``img/09_fgdmx_port_final.png``,
so no new picture was added. The views run of the top's parasitics check
gave the same netlist and SPEF as the full run, line for line apart from
the SPEF's date.

The partition's ECO round found hold at 6.5 ps against its 10 ps margin,
added or resized 398 cells and routed every net again (15.3 minutes, 0
router markers), which left hold at 10.6 ps and setup at 34.3 ps on the
stage's own extraction. The top's ECO stage read setup 17.7 ps and hold
7.5 ps before any change, trimmed 34 clock buffers to RVT (setup 17.3 ps,
hold 7.9 ps) and had nothing to swap, as in runs 12 and 13.

Own checks
----------

::

   FLOORPLAN PASS                        (partition and top; floorplan_cases: all 9 cases failed as they should)
   SLVT PASS: 0 SLVT instances           (slvt_cases: all 4 cases failed as they should)
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS fgdmx_port rtl: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001
   XPROP PASS fgdmx_top rtl: 8817 samples, 0 unknown, 7 ring responses, 9 client words, ID 46470100, STATUS 0000000f
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001
   XPROP PASS fgdmx_top netlist: 8817 samples, 0 unknown, 7 ring responses, 9 client words, ID 46470100, STATUS 0000000f
   XPROP CASES PASS: 2 of 2 bad cases failed the check
   POWER PASS: standard cells at TT, idle 4.90 mW against full load 50.20 mW (9.8%, limit 15%), partitions 9.1%
   POWER CASES PASS: 1 of 1 bad activity files failed the check
   PORT SKEW PASS: SS 980 paths, -27.6 to +19.2 ps, 0 over; FF 980 paths, -29.2 to +33.5 ps, 0 over (limit +-35 ps)
   flat_cases: all 1 port_skew cases failed as they should
   FLAT TIMING PASS: worst slack (ps) func/SS setup +11.4 hold +23.8, func/FF hold +4.8, shift/SS setup +41.1 hold +23.8, shift/FF hold +4.8
   case grant_pin_series: fails on func SS setup u_port2 as it should (+50.6 ps clean, -8121.8 ps here)
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +50.6 ps passes)
   case gates_held_open: fails on func FF as it should
   flat_cases: 1 of 3 flat_timing cases missed

The miss is the flat-timing check's own bad case ``slow_grant_wire``, a
listed miss since run 08 (``signoff/pending``). It scales the net at port
2's grant pin inside the partition, a 219 ohm, 1.0 fF stub, so the path
keeps its +50.6 ps. The design passes the check in every mode and corner.

Before and after, by class
--------------------------

Run 07 was the last run before the fixes of runs 08 to 14. Its partition
was run 06's database, and three own checks failed on it.

=============================  ===================================  ===================================
Class                          Run 07 (cd47cf1)                     Run 14 (6de4298)
=============================  ===================================  ===================================
clock arrival between levels   flat func/SS setup -3.6 ps; skew     flat func/SS setup +11.4 ps; skew
                               check 513 of 980 pairs beyond        check 0 of 980 beyond +-35 ps (SS
                               +-35 ps at SS (-87.1 to +100.3 ps)   -27.6 to +19.2, FF -29.2 to +33.5)
four-state netlist runs        fail at both levels                  pass at both levels, 0 unknown
top margins                    worst slew 319.3 ps (limit 320),     worst slew 292.3 ps, port skew
                               port skew 52.8 ps (limit 57.2),      27.2 ps, setup +21.5 ps
                               setup +11.9 ps
top ECO route                  577,195 markers after 11 minutes     extraction in its own session;
                               (extraction in the ECO session)      ``make eco-round-top`` routes 213
                                                                    changed nets to 0 markers in 34
                                                                    minutes (below), not in minutes
surviving mutants              six, not explained                   7, 11, 28, 94, 100 proved; 107
                                                                    proved at the pacer's pins, its
                                                                    request bound now proved too
                                                                    (``pacer_request_bound``), one
                                                                    step between its counting proofs
                                                                    read by hand
clean run                      partition taken from run 06          both levels from an empty build,
                                                                    both pass, one own bad case missed
=============================  ===================================  ===================================

Stage times
-----------

Seconds, from ``logs/times.txt`` of each level and the logs' times:

===================  ==============  ===============
Stage                ``fgdmx_port``  ``fgdmx_top``
===================  ==============  ===============
synthesis            15              17
floorplan            5               5
power grid           4               8
placement            92              488
scan                 12              40
clock tree           58              529
route                1,156           2,819
ECO                  989             456
finish               47              120
timing views         84              n/a
``signoff run``      1,090           1,741
===================  ==============  ===============

The top's synthesis ran beside the partition's flow, the partition's
sign-off and four-state netlist run beside the top's placement, and the
top's sign-off beside its views run (320 s), the own checks and the top's
four-state netlist run. The top's clock tree stage includes the balance
step.

The ECO route at the top
------------------------

The top's ECO stage still swaps flavours and trims the clock only. While
run 14 went on, we measured the incremental route of the ``touched``
attempt of ``flow/scripts/7_eco.tcl`` on copies of run 14's routed
partition, whose ECO round adds or resizes 398 cells and reconnects 791
nets. The scratch variants below were not committed.

================================================  =======  ===================  ============  ===========
Attempt                                           Threads  Router time          Markers left  Hold after
================================================  =======  ===================  ============  ===========
every net routed again (the stage's default)      8        15.3 min             0             10.6 ps
touched nets only, the router's own passes        4        15.7 min, stopped    --            --
                                                           (DRT-1231)
  then the 2 nets it named unrouted too           4        20 passes, 34.2 min  149           12.2 ps
                                                           for the round
touched nets and 1,348 nets with M1/M2 wires      3        first pass 10.2 min  6,410 after   --
near a changed cell, then marker-driven passes             next pass over 10    the first
                                                           min, stopped         pass
================================================  =======  ===================  ============  ===========

The first pass of an incremental route builds and checks every region of
the die, as the first pass of a full route does. On the partition it took
6.0 minutes at 4 threads (23.5 CPU minutes) against 4.6 minutes at 8
threads (34.1 CPU minutes) for the full route's, and the top's full route
spent 14.6 minutes at 8 threads in that pass in run 14. The
router's third pass, the last of the three that keep the untouched nets
fixed, stopped on pins of unchanged flops
(``u_ring_node.held_packet[35]$_DFFE_PP_/SI``,
``u_justify.payload_c8[69]$_DFF_P_/D``). The router gives that message
when no access point of a pin lies inside the region it is routing. With
the two named nets unrouted as well, the passes went from 962 markers to
150 by the fourth and then stayed at 149 for 16 more passes (72 shorts,
51 spacing violations and 22 end-of-line keep-outs, 107 of them on M2).
We took the shorts on M2 to be untouched wires left over the pins of new and moved cells, which we did
not check marker by marker, and also unrouted every net with an M1 or M2
wire or a V1 via within 0.1 um of a changed cell. The first pass then left
6,410 markers, and the next pass over the die was slower than a full
route's, so that trial was stopped. A round of this size is therefore no
faster incrementally, and no attempt reached zero markers.

A round on the top
~~~~~~~~~~~~~~~~~~

We ran one round on a copy of run 14's top after its ECO stage, with the
hold margin raised from 6 to 9 ps so that the round has work. It ran from a
scratch copy of ``flow/scripts/7_eco.tcl`` that only adds the comparison of
kept wires below, at 8 threads with nothing else on the machine. The same
round with the committed script is the new target ``make eco-round-top``
(``ECO_HOLD_MARGIN_PS=9``). That target was started once in run 14's build,
where it found every earlier stage up to date and reached the router's
first pass, and was then stopped to free the machine for the sign-off run
below, so it has not been seen to end.


::

   before: setup 18.3 ps, hold 8.0 ps, slew 292.3 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 43.9 ps
   round 1: 108 new or resized cells, 213 nets routed again
   round 1: routed (touched nets) in 34.1 min
   round 1: 65 of 32787 nets that kept their wires were changed by the router
   after round 1: setup 18.2 ps, hold 12.0 ps, slew 255.0 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 43.9 ps
   round 1: 0 router markers, 35.4 min

=====================  ============================  ===============
Figure                 Before (run 14's ECO stage)   After the round
=====================  ============================  ===============
setup, worst corner    +18.3 ps                      +18.2 ps
hold, worst corner     +8.0 ps                       +12.0 ps
worst slew             292.3 ps                      255.0 ps
router markers         0                             0
=====================  ============================  ===============

The router's passes took 0.8 minutes for pin access, then 15.1 and 15.8
minutes for its first two passes over the die (569 and 154 markers), and
1.0 and 1.1 minutes for the next two (150 and 0), 26 GB at most. So the
route of 213 nets converges on the top, but in 34 minutes against the full
route's 47, because two of its passes visit the whole die. We did not look
at the 65 changed nets one by one. The repair passes may rip up any net
that a marker names.

The round's database was then finished by ``flow/scripts/8_finish.tcl``
in a copy of run 14's build and judged by ``signoff run -D
build=COPY signoff/fgdmx_top.toml`` against run 14's partition run:

::

   SIGNOFF PASS fgdmx_top: 31 passed; not applicable: frozen, antenna, rebuilt

=========================  ==================  ===========================
``signoff run``            Run 14's top        After ``make eco-round-top``
=========================  ==================  ===========================
setup slack SS (func)      +21.5 ps            +17.8 ps
hold slack FF (func)       +7.5 ps             +12.0 ps
hold slack TT (func)       +14.3 ps            +18.9 ps
setup slack SS (shift)     +150.7 ps           +140.4 ps
port skew at SS            27.2 ps             27.5 ps
placed standard cells      31,549              31,653
standard-cell area         4,728.3 um2         4,736.1 um2
DRC violations             0                   0
=========================  ==================  ===========================

The finish stage's picture of the round's top is
``img/14_fgdmx_top_eco_round.png``. Its file differs from run 12's
picture, but at this size we saw no difference by eye.

A first judgement from the project's own folder failed ``levels`` and
``record``, because the run looks for the partition's own run under
``build/signoff`` of the folder it runs in, and without it the
partitions' power was missing from ``power_mw``. Run from run 14's clone,
whose ``build/signoff`` holds the partition's run, every check passed. The
round stays out of ``make signoff``, and run 14's top remains the record.

What failed or went unchecked
-----------------------------

- The flat-timing check's bad case ``slow_grant_wire`` does not fail, so
  ``make check-flat`` and ``make signoff`` exit with an error although the
  design passes the check. It stays a listed miss, and the design is not
  signed off.
- The top's ECO stage itself still does not route. Its one round of
  ``make eco-round-top`` converges, in 34 minutes, not in minutes.
- The scratch ECO trials on the partition ran beside the sign-off run at
  3 and 4 threads, with scripts that were not committed. ``make
  eco-round-top`` itself was stopped in the router's first pass, so the
  top's round figures come from the scratch copy of the ECO script.
