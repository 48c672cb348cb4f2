Run 09: partition signed off and released, top open on one slew pin
====================================================================

Run 09 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` on
a clean clone of commit 32fc80f, started at 06:14 UTC, both levels at 8
threads with the parallel recipe. It built both levels from synthesis. The
partition came through its flow and sign-off, but the top's ECO stage stopped
in the new clock trim (no arrival path at a register, read before the timer
had updated), so the top had no final database and its sign-off and the own
checks that read it failed. The trim was fixed in 7fa1a2c, and the same
command was run again in the same ``build/`` at 09:12 UTC on 7fa1a2c. Every
stage up to the top's route was up to date by the hash of its inputs, so the
second run redid the top's ECO, finish and views, every sign-off run and
every own check. The layouts are therefore those of commit 7fa1a2c, but the
run is not one command from an empty build.

The first run's partition sign-off read SIGNOFF FAIL only because
``signoff/pending`` still held run 08's port-skew row, under which nothing
failed any more. The row was removed (67348e0), and ``signoff run --record``
of the partition on that commit gave SIGNOFF PASS, as did ``signoff run
--release`` (both at 4 jobs on the same layouts). The top's levels row and
its slew row were brought up to date before the top's sign-off of the second
run (5e5f299), which changes ``signoff/pending`` only.

SIGNOFF PASS at the partition and SIGNOFF OPEN at the top: every check of
the top passes except its slew limit on one pin, which ``signoff/pending``
lists. The verdict lines of the second run, which judged the layouts below:

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fgdmx_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, record
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place11989/A 0.3786 ns (at most 0.32)

and of the partition's release run on 67348e0 (same layouts):

::

   SIGNOFF PASS fgdmx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===========================  =============================  =============================
Figure                       fgdmx_port                     fgdmx_top
===========================  =============================  =============================
Verdict                      PASS (28 passed), release      OPEN (29 passed; electrical,
                             PASS (29 passed)               one pin)
Setup WNS func SS/TT/FF      +23.6/+132.3/+195.9 ps         +18.9/+153.2/+213.1 ps
Hold func SS/TT/FF           +20.6/+17.1/+10.6 ps           +20.0/+13.2/+5.6 ps
Setup shift SS               +724.8 ps                      +224.0 ps
Port skew (limit 57.2)       24.6 ps SS, 16.7 TT, 11.7 FF   21.4 ps SS, 16.5 TT, 14.3 FF
Clock slew (TT, limit 60)    50.0 ps                        59.8 ps
Worst slew (limit 0.32 ns)   0.2888 ns (FF)                 0.3786 ns (SS) at one pin,
                                                            place11989/A
Static drop (limit)          0.34% (0.5%)                   VDD 1.57%, VSS 1.55% (2.0%)
Placed cells, cell area      16,112, 2,398 um2              31,581, 4,718 um2
Die                          142.56 x 116.64 um             236.74 x 503.28 um
Power (TT, workload)         80.1 mW                        337.3 mW
Coverage, mutants            99.4% lines, 99.4% branches;   99.6% lines, 99.5% branches;
                             90% and 80% caught             90% and 85% caught
SLVT instances               0                              0
===========================  =============================  =============================

Stage times (seconds, from the make log): partition synthesis 19, placement
138, scan 23, clock tree 89, route 1,483, ECO 1,211 (one round for hold,
every net rerouted), finish 63, views 115; top placement 580, scan 51, clock
tree and balance 755, route 4,015, ECO 475 (clock trim and flavour swaps, in
the second run), finish 183. The top's synthesis ran beside the partition;
its time was not kept. The partition's sign-off took 23 minutes at 4 jobs
and its release run 24 minutes.

.. figure:: img/09_fgdmx_top_final.png
   :width: 30%

   The routed top of run 09, with the partition of run 09
   (``img/09_fgdmx_port_final.png``).

What changed since run 08
-------------------------

===============================================  ==============================================  ==========================================
Run 08 miss                                      Change (commit)                                 Run 09
===============================================  ==============================================  ==========================================
Partition port skew 76.3 ps at SS (limit 57.2),  a register more than 40 um from its leaf moves  24.6 ps at SS, 16.7 TT, 11.7 FF: pass
two word registers on lone-sink buffers          to the nearest leaf of its tree (735c72c)
Top slew 0.5087 ns on the scan-enable tree       the route stage frees scan_en and test_mode     scan-enable tree within its limit; one
(166 to 509 pins over)                           from case analysis for its repair (735c72c)     other pin over (below)
``u_port3/core_clk`` 72.8 ps early at SS         delay buffers beside the net's driver where     -32.9 ps at SS once routed,
                                                 no tap fits at the pin (735c72c)                -15.0 ps after the trim
Partition pins and merge slices 20 to 50 ps off  clock trim on extracted parasitics (32fc80f,    every SS group within -15.0 to
once routed                                      7fa1a2c)                                        +12.0 ps of the top's mean (below)
===============================================  ==============================================  ==========================================

The top's clock after routing
-----------------------------

Run 08 balanced the partition clock pins well on average (the estimate read
the top's registers 5 ps from extraction), but single pins still landed 20
to 50 ps off once routed. We traced every partition clock pin of run 08's
routed top from the clock port, stage by stage, on the placement estimate
and on signoff's SPEF, and estimated the same pins on global-route
parasitics of run 08's clock-tree database. Each figure is the pin's arrival
less the mean of the top's own registers on the same parasitics, at SS, and
the last two columns are each estimate's error against extraction:

=======================  ===========  =========  ============  ===========  ============
Pin                      extracted    placement  global route  placement    global route
                                                               error        error
=======================  ===========  =========  ============  ===========  ============
``u_port0/core_clk``     -249.2       -266.5     -318.0        -17.3        -68.8
``u_port1/core_clk``     -276.6       -270.9     -323.2        +5.7         -46.6
``u_port2/core_clk``     -245.7       -260.6     -309.4        -14.9        -63.7
``u_port3/core_clk``     -350.0       -316.5     -415.3        +33.5        -65.3
``u_port0/ring_clk``     -143.8       -133.4     -107.1        +10.4        +36.7
``u_port1/ring_clk``     -143.6       -133.8     -106.2        +9.8         +37.4
``u_port2/ring_clk``     -106.5       -104.5     -54.5         +2.0         +52.0
``u_port3/ring_clk``     -120.5       -72.0      -73.1         +48.5        +47.4
=======================  ===========  =========  ============  ===========  ============

The placement estimate's errors come from a few long nets. The net from
``wire12489`` to ``u_port0``'s first delay buffer is 140 um, almost all on
M7: the estimate gave it 17.6 ps and extraction 32.7 ps (2,056 ohm and 27 fF
extracted), and the BUFx4 behind it a further 8 ps. The nets that end on
``u_port3``'s pins, which face the core's edge and have no tap, go the other
way: 81.3 ps estimated against 34.2 ps extracted on ``core_clk``, 100.4
against 54.8 on ``ring_clk``. Global-route parasitics spread less from pin to
pin (22 ps on ``core_clk``, 15 ps on ``ring_clk``, against 51 and 47 for the
placement estimate) but read the partitions 61 ps early on ``core_clk`` and
43 ps late on ``ring_clk`` against the top's registers, so balancing on them
would need a calibration that one run cannot give. We did not change the
balance step.

The cure is on the extracted layout instead. The top's ECO stage now opens
with a clock trim (``flow/scripts/clock_trim.tcl``, in a session of its own
before the flavour swaps). A group is the registers of one top module, or
the registers behind one partition clock pin (the pin plus its view's
insertion delay). A group that is more than 6 ps earlier than the mean of the
top's registers gets the highest buffers that clock it alone swapped from LVT
to RVT, a level at a time (7 to 11 ps a buffer at SS), while it stays within
6 ps of the mean and setup, hold and the clock slew at TT keep their floors.
No cell moves and no wire changes. The trim cannot make a late group earlier.

The port budgets count from a register at the top's mean clock arrival,
which the SDC picks when it is read. The ECO stage read its SDC before the
parasitics and so timed against another register than signoff: run 08's top
read setup 4.4 ps there and 8.8 ps in signoff. The swap sessions now read the
SDC again after the SPEF, and the trim reads it after every change. Tried on
run 08's routed top with signoff's SPEF and the project's skew check:

==============================  ===============  ===============
Run 08's routed top             before the trim  after the trim
==============================  ===============  ===============
port paths over +-35 ps, SS     386 of 980       201 of 980
port paths over +-35 ps, FF     64 of 980        40 of 980
ring_clk paths over, SS         82               0
setup / hold (ECO session)      7.7 / 2.9 ps     5.9 / 5.4 ps
buffers swapped                                  80
==============================  ===============  ===============

In run 09 the trim ran on the routed top of 7fa1a2c (``reports/7_eco_clock_trim.txt``,
SS, against the top's register mean):

========================  ============  ===========  ==============================================
Group                     after route   after trim   Buffers swapped, or why not
========================  ============  ===========  ==============================================
``u_merge2``              -7.9          +1.6         14
``u_merge3``              -13.7         -4.5         13
``u_pacer``               -15.0         -15.0        undone: clock slew 56.4 ps at TT against the
                                                     trim's 52 ps
``u_port3/core_clk``      -32.9         -15.0        its one delay buffer; nothing of its own above
``u_port1/ring_clk``      -7.0          +3.8         1
others                    -5.4 to       unchanged    within 6 ps of the mean, or late
                          +12.5
========================  ============  ===========  ==============================================

The first run of the trim (32fc80f) also undid ``u_port3``'s swap, because it
held a partition clock pin to the 52 ps of a register pin and that pin, fed
over 100 um with no tap, reads 142 ps; and it stopped on the next clock with
no arrival at a register, read before the timer had updated. Both are fixed
in 7fa1a2c. The flavour-swap session after the trim crashed in the timer
(signal 11) after its first hold swap when it was tried on this top with the
SDC read again after the SPEF, and also on the top before the trim, so the
re-read is out again and a failed swap session now leaves the trimmed
database in place with a line in its report. In the make run it did not
crash and swapped nothing (hold 5.6 ps on its reference, 6 ps wanted).

Clock arrival at SS and FF on signoff's SPEF (``make report-clock``, the
partitions' registers as their pin plus the view's insertion delay,
difference from the mean of the top's registers):

=====================  ==========  ==========  ==========  ==========
Group                  run 08 SS   run 09 SS   run 08 FF   run 09 FF
=====================  ==========  ==========  ==========  ==========
top, all (core_clk)    730.7       702.0       465.0       442.2
top, u_head            +16.0       +7.0        -5.5        -8.7
top, u_merge0          -18.1       +3.4        -7.1        +8.1
top, u_merge1          -10.1       +4.5        -6.9        +4.2
top, u_merge2          +14.9       -1.1        +10.0       -1.6
top, u_merge3          +13.1       -4.5        +8.7        -5.9
top, u_pacer           -10.8       -15.0       -15.6       -14.0
u_port0 registers      +28.0       +5.2        +20.2       +8.5
u_port1 registers      +0.6        +3.2        -5.4        +3.4
u_port2 registers      +31.5       +9.6        +20.9       +11.9
u_port3 registers      -72.8       -15.0       -27.9       -1.1
top, all (ring_clk)    540.3       554.6       333.9       340.3
u_port0 registers      -21.8       -5.4        +9.2        +20.2
u_port1 registers      -21.6       +3.8        +2.9        +17.7
u_port2 registers      +15.5       +12.0       +37.4       +39.5
u_port3 registers      +1.5        +7.5        +42.5       +56.1
=====================  ==========  ==========  ==========  ==========

At SS every group of both clocks now lies within -15.0 and +12.0 ps of the
top's mean (run 08: -72.8 to +31.5). The ring pins at FF do not follow: the
partitions' ring registers enter 18 to 56 ps after the top's at FF, against
-5 to +12 ps at SS, because their long tree nets scale less from SS to FF
than the top's buffers do. The trim works at SS only.

Own checks, and what was not checked
------------------------------------

The own checks of the second run were still running when the machine
stopped, and their build folder was lost with it. What was seen before that:

- ``make check-floorplan``: pass on both final layouts, its bad cases
  failing as they should.
- ``make report-slvt``: 0 SLVT instances in both final netlists.
- ``make report-clock``: the arrival tables above.

Flat timing, the cross-level skew check, the scan shift run, the four-state
runs on RTL and netlists and the idle-power check were not seen on run 09,
and ``make handoff`` and ``make reports`` were not run on it. The rows
``own_port_skew`` and ``own_flat_timing`` of ``signoff/pending`` keep run
08's figures for that reason. The top's release run was not made, since the
top is not signed off.

Left as they are, with the reason:

- The partition's ECO session (``7_eco.tcl``) also reads its SDC before the
  parasitics, so its port budgets count from another register than
  signoff's; its margins held in this run, and changing it reruns the
  partition from its ECO stage.
- The flavour-swap crash in the timer after an SDC re-read is worked round
  (no re-read, and a failed session keeps the trimmed database); its cause
  inside the timer was not traced.
- The balance step (``6_balance.tcl``) keeps a copy of the insertion-delay
  lookup that ``block_insertion.tcl`` now holds; merging them reruns the
  top's clock tree.
- Global-route parasitics read the partitions' clock pins 61 ps early on
  ``core_clk`` and 43 ps late on ``ring_clk`` against extraction (table
  above), so the balance step was not moved onto them.
- The trim works at SS only; at FF the partitions' ring registers enter 18
  to 56 ps after the top's.
- The flat-timing bad case ``slow_grant_wire`` still does not fail and stays
  a listed miss.
