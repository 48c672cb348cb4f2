Run 10: the partition again, and the top's slew pin traced to buffer removal
============================================================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``
on a clean clone of commit 5e5f299, started at 10:14 UTC, both levels at 8
threads with the parallel recipe. In its first two hours the machine also ran
CI and an ECO-route experiment at 4 threads (below), so its stage times are
longer than run 09's. The partition came through its flow, sign-off and
four-state netlist run with exactly run 09's figures. The top reached its
route stage, and at 12:37 we stopped the run, because the top's clock-tree
database had shown why run 09's last slew pin appears (below). The fix is
commit d146469, which changes the top's balance step only. The same command
was started again in the same ``build/`` on d146469 at 12:41: every
partition stage and the top up to its scan stage were up to date by the hash
of their inputs, and the top was rebuilt from its clock tree on.

The record ends there for the top: at 15:25 UTC its detailed route was in
its second pass, and the run was ended before the top's ECO, finish and
sign-off. Neither level's verdict changes from run 09 by this run, and the
fix has not yet been judged by ``signoff``.

Partition, from the first part of the run (``signoff run --record -j 4``,
repeated with the same figures in the second part):

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001

===========================  =============================
Figure                       fgdmx_port
===========================  =============================
Setup WNS func SS/TT/FF      +23.6/+132.3/+195.9 ps
Hold func SS/TT/FF           +20.6/+17.1/+10.6 ps
Setup shift SS               +724.8 ps
Port skew (limit 57.2)       24.6 ps SS, 16.7 TT, 11.7 FF
Clock slew (TT, limit 60)    50.0 ps
Worst slew (limit 0.32 ns)   0.2888 ns at FF
Static drop (limit 0.5%)     0.34%
Placed cells, cell area      16,112, 2,398 um2
Die                          142.56 x 116.64 um
Power (TT, workload)         80.1 mW
Coverage, mutants            99.4% lines, 99.4% branches; 90% and 80% caught
===========================  =============================

Stage times (``logs/times.txt``, seconds, 8 threads): partition synthesis
35, floorplan 11, grid 8, placement 183, scan 27, clock tree 118, route
2,352, ECO 2,153 (one round for hold, every net routed again, 33.9 minutes),
finish 105, views 219; top synthesis 41 (beside the partition), floorplan
12, grid 19, placement 1,139, scan 88, clock tree and balance 1,288 (first
part) and 1,378 (second part), and route not finished (global route and
repair 29 minutes, the first detailed-routing pass 42 minutes with 9,313
markers left, the second pass still running after 40 minutes). The
partition's sign-off took 54 minutes at 4 jobs beside the top's flow.

The top's last slew pin
-----------------------

Run 09's one pin over the slew limit, ``place11989/A``, is the far end of
the connection from ``u_port0/scan_out[8]`` to the top's ``scan_out[8]``
output, 258 um long. Placement repaired it with three buffers. The
clock-tree stage's timing repair then removed the middle one
(``place11990``, a ``BUFx3`` at y = 254 um), because removing buffers is one
of ``repair_timing``'s moves for setup, and nothing repaired slew after it.
We traced the pin on run 10's first clock-tree database (commit 5e5f299, the
same flow as run 09):

================================  ========  ==============================================
``place11989/A`` at SS            slew      what repairs it
================================  ========  ==============================================
placement estimate, clock tree    467.3 ps  nothing after the balance step's timing repair
global-route parasitics           216.3 ps  none: the route stage's target is 224 ps
                                            (30% margin)
extracted, run 09                 378.6 ps  (signoff's limit is 320 ps)
================================  ========  ==============================================

Global-route parasitics read this net at less than half of what extraction
reads once the detailed router has made the wire, so the route stage's
repair passes it by. The fix (d146469) runs the slew repair once more at the
end of the top's balance step, after its timing repairs, on the placement
estimate and with the test ports freed as in the route stage. On run 10's
first clock-tree database it found 46 nets over its target, inserted 10
buffers, and took ``place11989/A`` to 116.2 ps. On run 10's clock-tree
database of d146469 the pin reads 115.9 ps, driven by the new buffer
``wire13334``. Three other pins stay over on the placement estimate
(``wire12459/A`` on the scan-enable tree, ``wire12299/A`` and
``place12130/A``, 402 to 471 ps), as they were in run 09, whose route stage
repaired them.

An ECO route that converges in minutes
--------------------------------------

The top's ECO stage still only swaps flavours, because a route of a few
changed nets on a routed level takes as long as a full route. We measured
why on run 10's routed partition, at 4 threads beside the run, which makes
every time below longer than on an idle machine. Four buffers that drive
nets of 102 to 118 um were upsized to ``BUFx10``, legalized with every other
cell locked, and the wires of the 8 nets that touch them were destroyed
before an incremental global route and ``detailed_route``, as the
``touched`` attempt of ``flow/scripts/7_eco.tcl`` does:

================================================  ===========  =================  =======  =============
Attempt                                           pin access   first pass         markers  untouched nets
                                                                                  after    changed
================================================  ===========  =================  =======  =============
as the ECO stage runs it                          2.9 min      13.2 min           172      not compared
stored pin access (``-no_pin_access``)            skipped      stopped at once    --       --
                                                               (DRT-0218)
guides of the touched nets only                   3.2 min      13.4 min           187      not compared
stored pin access, RVT buffers only               20 s         16.4 to 17.7 min   121      0 of 16,724
================================================  ===========  =================  =======  =============

Every early pass of the router builds and checks every tile of the die,
however few nets are open, so the first pass costs as much as the first pass
of a full route (11 minutes at 8 threads on this partition). The passes that
follow, which work only where markers are, were no shorter while 121 to 172
markers were left, and none of the attempts was run to zero markers within
the 30 minutes we allowed each. Keeping the pin access that the database
stores saves 3 to 4 minutes, but the router stops at once (DRT-0218) when a
changed cell uses a master that no other cell of the level uses. The wires
of the untouched nets came through the first pass unchanged, compared
segment by segment on DEF written before and after. No option of this
``detailed_route`` limits a pass to the tiles along the changed nets, so an
ECO route of the top stays at about three whole-die passes, about an hour,
and the top's ECO stage keeps to flavour swaps. The top's slew fix of this
run therefore went into the clock-tree stage, ahead of routing.

Own checks
----------

What ran on the partition's final layout, and on the RTL:

::

   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   slvt_cases: all 4 cases failed as they should
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001
   XPROP PASS fgdmx_top rtl: 8817 samples, 0 unknown, 7 ring responses, 9 client words, ID 46470100, STATUS 0000000f
   XPROP PASS fgdmx_port rtl: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001
   XPROP CASES PASS: 2 of 2 bad cases failed the check

The partition's scan shift and the SLVT bad cases were run by hand with the
commands of ``make check-scan`` and ``make check-slvt``, since those targets
also read the top. The four-state runs on RTL were made with ``make
check-xprop-rtl`` in a second checkout of d146469, whose RTL is that of
5e5f299.

What failed or went unchecked
-----------------------------

- The top of d146469 was not routed to the end, so no sign-off, flat timing,
  cross-level skew, top scan shift, top four-state netlist run, floorplan
  check, SLVT count or idle-power check ran on it, and the fix's effect
  after routing is not known. The top's clock slew, 59.8 ps at TT in run 09
  against 60 ps, may move with the new route.
- ``own_port_skew`` and ``own_flat_timing`` in ``signoff/pending`` keep run
  08's figures.
- ``runs/signoff.csv`` was not rewritten: the first part's ``--record``
  wrote the partition's rows with run 09's values.
- The ECO-route measurements were made at 4 threads beside the run and none
  was run to zero markers.
- Left as they were in run 09: the partition's ECO session reads its SDC
  before the parasitics; the flavour-swap crash after an SDC re-read is
  worked round, not traced; ``6_balance.tcl`` keeps a copy of the insertion
  lookup in ``block_insertion.tcl``; the trim works at SS only; the
  flat-timing bad case ``slow_grant_wire`` still does not fail and stays a
  listed miss.