Run 11: the top's output-port buffers, clock leaves and swap session fixed
==========================================================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``,
started at 16:55 UTC on a clean clone of commit 554ce14, both levels at 8
threads with the parallel recipe. At 17:53, while the partition was in its
route stage, the clone was fast-forwarded to commit 331ae00, which holds the
three fixes below. 331ae00 changes only files that no partition stage reads
(the top's clock settings, the top's balance step, the top's swap session
and a comment in the Makefile), so every partition stage has the same inputs
under both commits, and every top stage ran on 331ae00. The partition's
final netlist and LEF are byte for byte those of run 10. In its first hour
the machine also ran the tests of the fixes below (4 to 6 threads) and CI of
331ae00, so the partition's route and ECO stages took longer than in run 10.

The three fixes
---------------

Each was traced on run 10's databases of the top (commit d146469) and tried
on them before it went into the run.

Output-port buffers. The two pins over the slew limit in run 10's ECO
extraction, ``output7665/Y`` (339.8 ps at SS) and ``output7649/Y`` (324.5
ps), are the output-port buffers of ``scan_out[46]`` and ``scan_out[31]``,
each a ``BUFx2`` about 100 um from its pin. The top's scan outputs leave on
the south edge under ``u_port3``, so the nearest row is about that far from
them; of the top's 650 output-port buffers 88 sat more than 80 um from their
pins. The placement estimate gave ``scan_out[46]`` 17.3 fF of wire and
extraction 31.1 fF, since the router takes that wire round or over the
partition, so no repair before extraction saw the pin over its target. The
balance step now makes each output-port buffer more than 40 um from its pin
a ``BUFx6f`` of its flavour before its last slew repair (91 buffers, in the
test on run 10's scan database and in this run). Moving the buffers to their
pins was tried first on the same database and failed: the legalizer put the
scan outputs' buffers back about 100 um away, behind a repair made for the
pin's position, and setup on ``scan_out[12]`` fell to -195 ps.

Clock leaves. Run 10's worst register clock pin at TT, 61.5 ps at
``u_head.u_node.tx_packet[34]`` (59.8 ps in run 09), is on
``clknet_leaf_5_ring_clk_regs``, a ``BUFx8`` leaf with 30 registers in a
cluster 12 by 16 um. The leaf nets are routed on M2 and M3 (this one 33.6
and 31.5 um, with 107 vias), whose resistance per micron is three to four
times that of M7, on which the balance step estimates clock wires; the
placement estimate read 33.3 ps on that leaf. Given only the 25 um diameter,
the tree builder tries clusters of 10, 20 and 30 registers and took 30 for
every tree. The top's clock settings now fix clusters at 20
(``set_cts_config -sink_clustering_size 20``): the top's trees have 393
buffers (259 in run 10), and the balance step's leaf check, which upsized
two pacer leaves over 45 ps at TT in run 10, found none.

Swap session. The top's second ECO session crashed in the timer (signal 11)
after its first hold swap in runs 09 and 10. It kept the path ends of
``find_timing_paths`` in a loop that swapped cells, and a swap's timing
update frees them; the crash came on the second path end. The session now
collects the cells of every path before it swaps any. It also reads the SDC
again after the SPEF, so that the port budgets count from the register that
sign-off and the clock trim use. On run 10's trimmed top:

==========================================  =======================  =======================
Run 10's top after its clock trim           session of d146469       session of 331ae00
==========================================  =======================  =======================
setup / hold as the session reads them      -10.8 / -9.5 ps          +17.5 / +5.7 ps
(the trim read +17.5 / +5.7 ps)
output7665/Y and output7649/Y to LVT        swapped, then lost       swapped and kept
hold swaps                                  crash after the first    none needed at the 6 ps
                                            (6 ps target, on the     target; with a 10 ps
                                            low reading)             target two in one pass,
                                                                     no crash
==========================================  =======================  =======================

In this run
-----------

Before and after, each on the ECO stage's own extraction of the routed top
(``reports/7_eco.txt``, before any change of that stage; SS for slew, TT
for clock slew):

========================================  ==================  ==================
Top, routed                               run 10 (d146469)    run 11 (331ae00)
========================================  ==================  ==================
pins over the slew limit (320 ps, SS)     2                   0
worst slew                                339.8 ps            291.7 ps
``place11989/A`` (run 09: 378.6 ps)       51.6 ps             no pin over
worst register clock pin at TT (60 ps)    61.5 ps             47.4 ps
register clock pins over 52 ps at TT      14                  0
setup / hold before the trim              +10.6 / +5.8 ps     +2.7 / +3.4 ps
setup / hold after the trim and swaps     +17.5 / +5.7 ps     +8.3 / +7.2 ps
                                          (swaps lost)        (nothing to swap)
========================================  ==================  ==================

The top's route took 107 minutes (run 10: 133, run 09: 67): global route and
repair 24 minutes, detailed route 83 (43 for its first pass, which left
9,243 markers, 35 for the second, which left 912, and 5 for the rest), with
0 markers and no overflow at the end. The ECO stage found hold at 3.4 ps
under its 6 ps target; the clock trim swapped 20 buffers to RVT (u_merge0
and u_pacer, and the ring pins of u_port0 and u_port1) and left setup at 8.3
ps and hold at 7.2 ps on its reading, so the swap session had nothing to do.
After the trim, at SS against the mean of the top's registers, ``u_head``
is 32.8 ps late on core_clk and ``u_port3/core_clk`` 30.0 ps early (it has
no buffer of its own to trim, as in run 10); ``u_port3/ring_clk`` is 16.3
ps early for the same reason.

Verdicts
--------

Partition (``signoff run --record -j 4`` beside the top's flow, 54 minutes):

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001

Its figures are run 09's and run 10's to the digit: setup +23.6/+132.3/+195.9
ps and hold +20.6/+17.1/+10.6 ps (SS/TT/FF), shift setup +724.8 ps, port
skew 24.6 ps at SS, clock slew 50.0 ps at TT, static drop 0.34%, 16,112
cells, 2,397.9 um2, 80.1 mW. Its layout picture is run 09's
(``img/09_fgdmx_port_final.png``, byte for byte the same file).

Top. The recipe's ``signoff run --record`` of the top on 331ae00 passed
every check it finished (lock, size, structure, bench, design, equiv,
coverage, placement, crossings, gatesim, rtl, parasitics, slack, corners,
mutants, grid, power, lvs, macros, exceptions, clocks, constrained, sdc, ir
and the floorplan items) but one:

::

   FAIL  electrical   13 of 14 items passed, 649 s
           fail pending/slew/*: nothing fails under the pending row fgdmx_top:electrical:slew/*: remove the row

So no pin of the top is over a slew or capacitance limit any more (neither
the Liberty views nor the SDC set a fanout limit), and the only failing item
was the row in ``signoff/pending`` that had held run 09's slew pin. With that
check failed the top's verdict could not be a pass, so the run was stopped
after 36 minutes, the row was removed (commit 1cf6fc9, which changes only
``signoff/pending``), and ``signoff run --record signoff/fgdmx_top.toml``
was started again by hand on 1cf6fc9 at 21:38 UTC, on the same layouts,
with its own ``--out`` (``build/signoff/fgdmx_top_b``). It passed every
check and ended at 22:38 UTC, after 60 minutes:

::

   PASS  electrical   13 of 13 items passed, 1033 s
           note: neither Liberty nor the SDC limits fanout
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

A run that writes the record compares nothing with it, so the record check
was not applicable. ``runs/signoff.csv`` now holds this run's figures of the
top, and the partition's rows are unchanged. The top's figures beside run
09's, both from signoff's ``report.json``:

==============================  ==============================  ==============================
Top                             run 09 (7fa1a2c)                run 11 (331ae00, judged
                                                                on 1cf6fc9)
==============================  ==============================  ==============================
Verdict                         OPEN (29 passed; electrical     PASS (30 passed)
                                on one pin)
Setup WNS func SS/TT/FF         +18.9/+153.2/+213.1 ps          +8.5/+150.3/+221.1 ps
Hold func SS/TT/FF              +20.0/+13.2/+5.6 ps             +23.5/+14.0/+7.2 ps
Shift at SS, setup / hold       +224.0 / +20.0 ps               +213.3 / +23.5 ps
Port skew at SS (limit 57.2)    21.4 ps                         40.8 ps
Clock slew at TT (limit 60)     59.8 ps                         51.1 ps
Worst slew (limit 0.32 ns)      0.379 ns at SS, one pin over    0.292 ns at SS, none over
Static drop VDD / VSS (2.0%)    1.57% / 1.55%                   1.57% / 1.55%
Placed cells, cell area         31,581, 4,718.3 um2             31,538, 4,729.2 um2
Power (TT, workload)            337.3 mW                        337.3 mW
Coverage, lines / branches      99.6% / 99.5%                   99.6% / 99.5%
Mutants caught                  27 of 30, 17 of 20              27 of 30, 17 of 20
==============================  ==============================  ==============================

TNS is 0, DRC 0 and global-route overflow 0. The worst register clock pin at
TT is ``u_pacer.visit[10]``, at 51.1 ps against 47.4 ps in the ECO stage's
extraction. Setup at SS is 10.4 ps below run 09's and the port skew almost
twice run 09's, both inside their limits. The worst port register is
``u_head.u_node.response_data_core[8]``, 40.8 ps after the top's mean, in
the group that the clock trim left 32.8 ps late.

So the top passes every check of ``signoff run`` on run 11's layouts. These
layouts still miss two of the project's own checks, the cross-level skew
check and the bad case ``slow_grant_wire`` of the flat-timing check (below),
so the design is not signed off.

.. figure:: img/11_fgdmx_top_final.png
   :width: 30%

   The finished top of 331ae00 in run 11, with run 11's partition.

Own checks
----------

The recipe runs the own checks after the top's sign-off. So that their
results would be in before this record, the same make targets were also run
by hand as soon as their inputs were written (the final databases for the
floorplan, SLVT and scan checks, the top's sign-off SPEF for flat timing,
skew and idle power), with ``CHECKS_OUT`` set to a folder of their own
(``build/checks_early``); the inputs are the files the recipe reads.

::

   FLOORPLAN PASS (partition), FLOORPLAN PASS (top); floorplan_cases: all 9 cases failed as they should
   SLVT PASS: 0 SLVT instances (partition 16,122 instances, top 31,544); slvt_cases: all 4 cases failed as they should
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS fgdmx_top rtl / fgdmx_port rtl; XPROP CASES PASS: 2 of 2 bad cases failed the check
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown (recipe, beside the top's flow)
   XPROP PASS fgdmx_top netlist: 8817 samples, 0 unknown, 7 ring responses, 9 client words, ID 46470100, STATUS 0000000f (recipe)
   FLAT TIMING PASS: worst slack (ps) func/SS setup +7.9 hold +23.5, func/FF hold +4.8, shift/SS setup +104.1 hold +34.7, shift/FF hold +9.1
     case grant_pin_series: fails as it should (+50.6 ps clean, -7971.9 ps here)
     case slow_grant_wire: did not fail (+13.9 ps passes); flat_cases: 1 of 2 flat_timing cases missed
   POWER PASS: standard cells at TT, idle 4.91 mW against full load 50.21 mW (9.8%, limit 15%), partitions 9.1%;
     SRAM 168 mW by the specification's estimates, not included
   PORT SKEW, SS: 27 of 980 paths between registers of different levels over +-35 ps (-41.0 to +47.2 ps); FF: 0 of 980 over (-31.0 to +30.3 ps)
   PORT SKEW FAIL: SS 980 paths, -41.0 to +47.2 ps, 27 over; FF 980 paths, -31.0 to +30.3 ps, 0 over (limit +-35 ps)

The skew check's misses at SS, by direction: 21 of the 27 are ``u_pacer``
grant registers into ``u_port0`` (-35.1 to -41.0 ps). The clock trim moved
``u_pacer`` from 6.5 ps before the top's mean to 4.6 ps after it at SS, and
``u_port0``'s grant registers sit 34 to 38 ps before the mean. Four are
``u_port*/u_aligner.locked`` into the top's ``locked[k]`` (+38.1 to +47.2
ps): ``u_head``'s registers are 32.8 ps late at SS, and the trim cannot make
a late group earlier. Two are ``u_pacer`` into ``u_port1`` (-36.0 ps). The
ring paths between the partitions lie within -9.5 and +12.8 ps at SS. Run
08 had 386 paths over at SS, run 07 513. At FF no path is over: the ring
paths lie within -13.0 and +21.4 ps, where in run 09 the partitions' ring
registers entered 18 to 56 ps after the top's. Before the trim, ``u_pacer``
was 6.5 ps before the top's mean, so its grants into ``u_port0`` were about
11 ps nearer the limit; the trim, which aims each group at the top's mean,
does not look at the registers a group talks to. That the trim pushed these
paths over is read from the trim's report and this table, and was not run
without the trim.

``make check-flat`` exits with an error although flat timing
itself passes in every mode and corner: its bad case ``slow_grant_wire``
still does not fail, as in runs 08 to 10, and stays a listed miss. The flat
timing figures against run 08's (the last run where they were measured):
func/SS setup +11.0 to +7.9 ps, func/FF hold -2.9 to +4.8 ps, shift/FF hold
+2.1 to +9.1 ps. The FF hold miss of run 08 (u_port2's clock 20.9 ps after
the top's mean at FF) is gone.

The bad case does what its edit line says, but the path it slows has more
slack than fifty times this wire takes. We traced it on the second sign-off
run's top, whose SPEF differs from the first run's only in its date line.
``spef_scale.py`` finds exactly one net on ``u_port2:grant_valid``, the
top's ``grant_valid[2]``, and multiplies its five resistors and every
capacitance by 50. sta reads the edited SPEF, and the slower wire lands on
the path from ``u_pacer.grant_valid[2]$_SDFF_PN0_`` to
``u_port2/grant_valid_q$_DFF_P_``, which becomes u_port2's worst. On this
layout the pacer's output inverter ``_27947_`` is placed next to port 2's
pin, so the net on the pin is a stub. The long stretch (12.3 fF) is the net
before that inverter, which the case does not touch. Along the path at
func/SS:

===========================================  ==================  =======================
Flat, func/SS                                clean               slow_grant_wire
===========================================  ==================  =======================
``grant_valid[2]`` in the SPEF               219 ohm, 1.0 fF     10.9 kohm, 50.4 fF
``_27947_`` (INVx1)                          55.8 ps             167.5 ps
wire to ``u_port2/input3713/A``              1.1 ps, slew 67 ps  385.3 ps, slew 1,324 ps
``u_port2/input3713`` (BUFx2)                89.2 ps             264.0 ps
grant after the partition's reference clock  177.9 ps            673.8 ps
slack at ``grant_valid_q/D``                 +686.4 ps           +13.9 ps
===========================================  ==================  =======================

The reference clock is the register that the partition's 700 ps grant
budget counts from (``u_regs.cal_wdata[11]``, latest arrival 702.3 ps in the
flat run). Fifty times the stub takes 672.5 ps off the path, yet the grant
still reaches the partition 26.2 ps inside its budget. The flat check judges
the whole path and not the budget. Inside the partition the path loses 12.3
ps past its share, because the 1,324 ps slew slows ``input3713``, and the
26.2 ps left of the top's share cover that, so +13.9 ps remain. The case was
run again by ``flat_cases.sh`` on the second run's top with the same result
(``+13.9 ps passes``). It is not made stronger and stays a listed miss.

Stage times
-----------

``logs/times.txt``, seconds, 8 threads. Partition: synthesis 41, floorplan
11, grid 12, placement 216, scan 32, clock tree 126, route 2,764, ECO 2,293
(one round for hold, every net routed again), finish 69, views 155. Top:
synthesis 49 (beside the partition), floorplan 12, grid 18, placement 767,
scan 79, clock tree and balance 1,213, route 6,440, ECO 437, finish 163.
The partition's route and ECO stages ran beside the tests of the fixes and
CI; the top's ran beside the partition's sign-off and four-state netlist
run.

What failed or went unchecked
-----------------------------

- The recipe's own checks, which follow the top's sign-off, had not
  finished when this record was written; the figures above are from the
  runs by hand of the same targets, and from the recipe's four-state
  netlist runs.
- The clock trim still works at SS only, and a partition clock pin with no
  buffer of its own (``u_port3`` on both clocks) cannot be trimmed.
- ``slow_grant_wire`` (flat timing) does not fail; a listed miss.
- Mutants 7 and 107 rest on bounded side-by-side runs, not on proofs.
- ``make handoff`` and ``make reports`` were not run on this run's
  layouts, and no release run was made.

Left alone, with the reason:

- The partition's ECO session reads its SDC before the parasitics, as the
  top's swap session did; its margins held, and changing it reruns the
  partition from its ECO stage.
- The balance step's three pins over the slew limit on the placement
  estimate (``wire12459/A``, ``wire12299/A``, ``place12130/A``, 402 to 463
  ps), which the route stage repairs, as in runs 09 and 10.
- The clusters of 20 raised the hold buffers of the clock-tree stage's
  repair from 226 (run 10) to 456; not traced.
- ``6_balance.tcl`` duplicates ``block_insertion.tcl``.
