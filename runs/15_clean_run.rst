Run 15: the top's ECO round in make signoff, from an empty build
==================================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``
on a clean clone of commit a1d329e, started at 00:28 UTC on 15 cores, 8
threads per level as the Makefile sets them. a1d329e puts an ECO round into
the top's ECO stage (sizing and buffer insertion to a hold margin of 9 ps,
with a route of the changed nets that keeps every other net's wires) and
places filler after the ECO round's detailed route instead of before it.
At 01:37, while the top was in its route stage, the clone was moved on to
6e6c09c, which changes only ``flow/scripts/7_eco_route.tcl`` (back to the
router's own schedule). Only the top's ECO stage reads that file, and it
started at 02:14. The command took 188.4 minutes; scratch router trials
(``runs/16_eco_round.rst``) ran beside it until 01:35.

Run 15 is not the record of the design: the filler change altered the
partition's layout, and the top rebuilt on it failed the project's skew
check between the levels. d0ad2e6 puts the filler back before the route,
and run 16 is the record.

Verdicts and own checks
-----------------------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PORT SKEW FAIL: SS 980 paths, -41.9 to +41.8 ps, 66 over; FF 980 paths, -30.2 to +33.9 ps, 0 over (limit +-35 ps)
   FLAT TIMING PASS: worst slack (ps) func/SS setup +3.0 hold +32.0, func/FF hold +4.7, shift/SS setup +164.6 hold +32.0, shift/FF hold +4.7
   case slow_grant_wire: did not fail on func SS setup u_port2 (exit 0, +50.6 ps passes)

The floorplan, SLVT, scan, four-state (RTL and both netlists) and idle
power checks passed with all their bad cases failing, as in run 14.

==============================  ================  ================
``signoff run``, func           ``fgdmx_port``    ``fgdmx_top``
==============================  ================  ================
setup slack SS                  +23.1 ps          +7.2 ps
hold slack SS / TT / FF         +21.3 / +17.5 /   +34.0 / +19.6 /
                                +10.6 ps          +8.4 ps
port skew at SS                 24.6 ps           26.4 ps
clock slew at TT                50.0 ps           44.1 ps
placed standard cells           16,112            31,912
standard-cell area              2,397.9 um2       4,752.1 um2
==============================  ================  ================

What changed and why it failed
------------------------------

The partition's ECO round, routed without filler, gave a layout that
differs from run 14's by 2 um of wire and 0.5 ps of setup. The top placed
against that partition's views came out differently from the start: its
ECO stage read setup +6.4 ps and hold -0.5 ps with one pin over the slew
limit before any change (run 14: +17.7 and +7.5 ps, none over). The clock
trim then found 980 register pairs between the levels spread up to 42.3 ps
at SS (``u_pacer`` into ``u_port3`` -42.3 to -35.8 ps, ``u_port3`` into
``u_merge3`` +25.0 to +42.2 ps) and could not bring them inside its 30 ps
goal. So the balance of the top's clock against the partition's (run 12)
holds for run 14's layout but not for this nearby one; the skew check's
margin depends on where the top's placement lands. We did not look further
in this session.

The top's ECO round
-------------------

The flavour swaps lifted hold from -0.5 to +1.7 ps, and the round then did
the rest:

::

   before: setup 6.4 ps, hold 1.7 ps, slew 314.8 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 44.1 ps
   round 1 for: hold
   round 1: 163 new or resized cells, 323 nets routed again
   round 1: routed (touched nets) in 28.6 min
   after round 1: setup 5.6 ps, hold 9.2 ps, slew 260.1 ps (limit 320.0, 0 pins over), 0 pins over capacitance, clock slew at TT 44.1 ps
   round 1: 0 router markers, 30.0 min

The router's passes took 12.7 and 13.5 minutes over the whole die (1,440
and 135 markers), then 0.7 and 0.8 minutes (135 and 0). The whole ECO stage
took 38.7 minutes, against 7.6 in run 14.
