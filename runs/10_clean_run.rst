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

The top of d146469 finished its route at 15:18 UTC with 0 router markers
and no overflow, after 133 minutes (run 09: 67), 101 of them in detailed
routing. Its ECO stage extracted it and measured, before any change:

::

   before: setup 10.6 ps, hold 5.8 ps, slew 339.8 ps (limit 320.0, 2 pins over), 0 pins over capacitance,
   clock slew at TT 61.5 ps at u_head.u_node.tx_packet[34]$_DFF_P_/CLK (14 pins over 52 ps)

``place11989/A`` now reads 51.6 ps on those parasitics, so the fix works
there, but two other pins are over the slew limit at SS, both outputs of
output-port buffers (``output7665/Y`` 339.8 ps, ``output7649/Y`` 324.5 ps),
and the worst register clock pin reads 61.5 ps at TT against the
specification's 60 ps (59.8 ps in run 09). The ECO stage then trimmed the
clock (66 buffers to RVT, setup 17.5 ps and hold 5.7 ps on its reading) and
ran the flavour-swap session, which swapped both output buffers to LVT,
clearing both slew pins, and then crashed in the timer (signal 11) on its
first hold swap:

::

   before: setup -10.8 ps, hold -9.5 ps, 2 pins over the slew limit
     slew at output7649/Y: output7649: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L (setup -10.8 ps, hold -9.5 ps, 1 slew pins)
     slew at output7665/Y: output7665: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L (setup -10.8 ps, hold -9.5 ps, 0 slew pins)
     hold pass 1: _36434_: AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_R (setup -10.8 ps, hold -8.9 ps, 0 slew pins)
   swap session failed (exit 139); database as the clock trim left it

So the stage kept the trimmed database, with both slew pins still over. The
swap session also reads setup and hold 28 and 15 ps lower than the trim does
on the same layout. We take that to be the reference register for the port
budgets, which its first reading of the SDC picks before the parasitics are
in (the cause found in run 08's ECO stage), but it was not traced here. The
record ends there for the top: the run was ended after the top's finish,
while its sign-off ran, so neither level's verdict changes from run 09 and
the new top has not been judged by ``signoff``.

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
part) and 1,378 (second part), route 7,981 (global route and repair 29
minutes, detailed route 101 minutes: 42 for its first pass, which left 9,313
markers, 48 for the second, which left 828, and 11 for the rest). The
partition's sign-off took 54 minutes at 4 jobs beside the top's flow.

.. figure:: img/10_fgdmx_top_final.png
   :width: 30%

   The finished top of d146469 in run 10 (not signed off), with run
   10's partition (the same layout as run 09's, ``img/09_fgdmx_port_final.png``).

The top's last slew pin
-----------------------

Run 09's one pin over the slew limit, ``place11989/A``, is the far end of
the connection from ``u_port0/scan_out[8]`` to the top's ``scan_out[8]``
output, 258 um long. Placement repaired it with three buffers. The
clock-tree stage's timing repair then removed the middle one
(``place11990``, a ``BUFx3`` at y = 254 um), because removing buffers is one
of ``repair_timing``'s moves for setup, and nothing repaired slew after it.
Global-route parasitics then read the pin at less than half of what
extraction reads once the detailed router has made the wire, so the route
stage's repair (target 224 ps, a 30% margin) passes it by.

The fix (d146469) runs the slew repair once more at the end of the top's
balance step, after its timing repairs, on the placement estimate and with
the test ports freed as in the route stage. On run 10's first clock-tree
database it found 46 nets over its target and inserted 10 buffers. The pin
before and after, on the clock-tree databases of the two parts of run 10,
with the route stage's first steps replayed on each in a session of its own:

================================  ================  ===============
``place11989/A`` at SS            before, 5e5f299   after, d146469
================================  ================  ===============
placement estimate, clock tree    467.3 ps          115.9 ps
global-route parasitics           216.3 ps          55.3 ps
extracted (limit 320 ps)          378.6 ps, run 09  51.6 ps
================================  ================  ===============

The new buffer is ``wire13334``. Three other pins stay over on the placement
estimate (``wire12459/A`` on the scan-enable tree, ``wire12299/A`` and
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

- The top of d146469 has no sign-off, and no flat timing,
  cross-level skew, top scan shift, top four-state netlist run, floorplan
  check, SLVT count or idle-power check ran on it. Its ECO session's own
  measure reads two output-port buffer pins over the slew limit and the
  register clock slew at 61.5 ps at TT. The swap session that cleared the
  two pins crashed and its changes were dropped; the crash, now without the
  SDC re-read, was not traced, nor were the clock slew and the swap
  session's lower reading of setup and hold. The
  route stage took twice run 09's time, and why was not traced either.
- In the replay of the route stage's first steps on d146469's clock-tree
  database, the incremental global route after the slew repair left two
  other pins over on global-route parasitics (worst slack -91.9 ps). The
  route stage repairs timing and routes again after that step; what it
  leaves was not traced.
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