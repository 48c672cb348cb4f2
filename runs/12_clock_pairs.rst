Run 12: the top's clock rebuilt for the register pairs between the levels
=========================================================================

Run 12 rebuilt the top from its clock-tree stage on commit 4e2f1c8, with two
changes aimed at the one own check that run 11's layouts missed on the design
itself: the cross-level skew check found 27 of 980 register pairs beyond
+-35 ps at SS.

It ran in a copy of run 11's build (the flow folders of both levels, not the
sign-off or check outputs), from the same clone path, so that the stage
commands were the same. ``make route-top`` on 10908c1 found every partition
stage and the top up to its scan stage up to date by the hash of their
inputs, and rebuilt the top's clock tree and route. ``make signoff
SIGNOFF_FLAGS=--record`` then ran on 4e2f1c8, which changes no input of
those stages, and redid the top's ECO and finish stages, both sign-off runs
and the project's own checks. Run 12 is therefore not one command from an
empty build: the partition's layout and the top's stages up to scan are run
11's, made from an empty build on inputs that are the same in 4e2f1c8.

Cause
-----

Run 11's 27 pairs fell into two classes, read from the skew check's report
and the top's clock tree.

``u_port*/u_aligner.locked`` into the top's ``locked[k]`` (+38.1 to +47.2
ps). ``locked[k]`` and ``u_head`` hang on the free tree ``core_clk_regs``,
which sits behind a chain of delay buffers that the tree builder put in. The
balance step took buffers out of that chain only while the tree was more than
half a buffer (about 12 ps) after the mean of the top's registers. It stopped
with two out and the tree 10.2 ps late on the placement estimate. Once
routed, the gated trees came about 20 ps earlier and the chain, whose buffers
abut, did not, so ``u_head`` read 32.8 ps after the mean at SS. The ECO
stage's trim can delay a group by swapping its clock buffers to RVT, but it
cannot advance one.

Grants from ``u_pacer`` into ``u_port0`` and ``u_port1`` (-35.1 to -41.0 ps).
The trim moved each group towards the top's mean. ``u_pacer`` was 6.5 ps
early on the mean, so its leaf buffers went to RVT. Its grant registers sit
on a leaf 16 ps after the pacer's mean, and they ended 11 ps later, beyond
the limit against the partitions' grant registers.

Fix
---

Balance step (10908c1). The free tree loses chain buffers while it is later
than the mean at all, so it ends early rather than late and the trim can
still reach it:

::

   run 11:   free tree core_clk_regs: 237 registers, 2 chain buffers taken out, mean now 709.0 ps
   run 12:   free tree core_clk_regs: 237 registers, 3 chain buffers taken out, mean now 688.4 ps
             (core_clk: 6106 registers, mean 698.8 ps at SS, on the placement estimate)

Clock trim (60f0aaf). The trim now aims at the register pairs between the
levels. It takes the pairs and their skews at SS and FF from the skew
check's own flat run of both netlists, on the ECO stage's extraction and
the partition's. It moves each pair by the change of clock arrival at its two
ends that the top's session sees, and swaps a level of a group's own buffers
to RVT where that lowers the skew beyond +-30 ps without raising the worst
pair, while setup, hold and slew keep their floors. A second flat run checks
the result. The trim was first run alone on run 11's routed top (its ECO
stage again, in a scratch folder, from run 11's ``7_route.odb``):

=====================================  ============  ================  ===========  ==========
Run 11's routed top, flat on the ECO   pairs beyond  SS range (ps)     FF range     worst pair
stage's extraction                     +-35 at SS                      (ps)
=====================================  ============  ================  ===========  ==========
untrimmed                              4             -32.8 to +47.2    -30.9 to     47.2 ps
                                                                       +34.5
old trim (run 11 as built, signoff     27            -41.0 to +47.2    -31.0 to     47.2 ps
SPEF)                                                                  +30.3
new trim (35 buffers to RVT)           3             -26.7 to +47.2    -28.4 to     47.2 ps
                                                                       +34.5
=====================================  ============  ================  ===========  ==========

The three left were ``locked[0]``, ``locked[2]`` and ``locked[3]``, which
the trim could not mend on that layout: one level of ``u_port0``'s or
``u_port2``'s single clock buffer moved other pairs too far, and ``u_port3``
has no clock buffer of its own. So the balance change went in with it.

Top
---

The clock tree stage took 1,101 s and the route 7,267 s (121 minutes, no
overflow, 0 markers at the end of detailed routing). The ECO
stage read before any change:

::

   before: setup 17.7 ps, hold 7.5 ps, slew 292.3 ps (limit 320.0, 0 pins over), 0 pins over capacitance,
   clock slew at TT 43.9 ps at u_pacer.grant_client[1]$_DFFE_PP_/CLK (0 pins over 52 ps)

Run 11 read setup 2.7 ps and hold 3.4 ps there. The trim then swapped 34
buffers in three groups (``u_merge2``, ``u_merge0``, ``u_merge3``) and
tried ``u_pacer``, which it left, since its grants into ``u_port0`` would
have gone to -42 ps:

::

   before: 980 pairs, worst 33.5 ps (SS and FF), 18.2 ps beyond the goal in all
     u_merge2  level 1, 14 buffers to RVT: worst pair 33.5 ps, 9.4 ps beyond the goal; setup 13.9, hold 6.3, clock slew 30.7
     u_merge0  level 1, 10 buffers to RVT: worst pair 33.5 ps, 6.0 ps beyond the goal; setup 19.3, hold 7.0, clock slew 33.1
     u_merge3  level 1, 10 buffers to RVT: worst pair 33.5 ps, 3.5 ps beyond the goal; setup 17.3, hold 7.9, clock slew 27.4
   after, flat run: worst 33.5 ps
   clock trim: 34 buffers swapped; setup 17.3 ps, hold 7.9 ps

The pair it could not bring inside +-30 ps is ``u_pacer`` into ``u_port3``
at FF (+33.5 ps), because ``u_port3``'s clock pin is fed over about 100 um of
wire with no buffer of its own, so it is late at FF and early at SS. The swap
session found nothing to do. The ECO stage took 1,003 s (run 11: 437), most
of it in the trim's tries, and the finish 237 s.

Sign-off
--------

Both levels pass every check of ``signoff run``. The partition's run (its
layout is run 11's) gave run 11's figures again, and the top's run took 60
minutes:

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
     clocks port_skew/func/SS/core_clk pass 0.027181 ns (at most 0.05724), u_head.u_node.u_core_reset.stage1$_DFF_P_/CLK at 0.6753, mean 0.6481
     clocks slew/func/TT pass 43.896 ps (at most 60), u_pacer.grant_client[1]$_DFFE_PP_/CLK; 0 of 6376 pins over
     electrical slew/func/SS pass 0 pins over; worst input7045/Y 0.2923 ns (at most 0.32)

The top against run 11's (both from their ``report.json``):

===============================  ======================  ======================
Figure (top)                     run 11                  run 12
===============================  ======================  ======================
Setup WNS func SS/TT/FF          +8.5/+150.3/+221.1 ps   +21.5/+151.9/+221.7 ps
Hold func SS/TT/FF               +23.5/+14.0/+7.2 ps     +23.8/+14.3/+7.5 ps
Shift SS setup/hold              +213.3/+23.5 ps         +150.7/+23.8 ps
Port skew SS (limit 57.2 ps)     40.8 ps                 27.2 ps
Clock slew TT (limit 60 ps)      51.1 ps                 43.9 ps
Worst slew SS (limit 320 ps)     292 ps                  292.3 ps
Static drop VDD/VSS (limit 2%)   1.57%/1.55%             1.57%/1.55%
Cells, standard-cell area        31,538, 4,729.2 um2     31,549, 4,728.3 um2
Power (signoff, TT)              337.3 mW                337.3 mW
===============================  ======================  ======================

``runs/signoff.csv`` is this run's ``--record`` output. The release runs of
both levels on 4e2f1c8 are in ``runs/release_1.0.rst``.


.. figure:: img/12_fgdmx_top_final.png
   :width: 30%

   The finished top of run 12.

Own checks
----------

The recipe runs the own checks after the top's sign-off. So that their
results would be in before this record, the same make targets were also run
by hand on the same inputs as soon as these existed, with ``CHECKS_OUT`` set
to a folder of their own (``build/checks_early``). The lines below are from
those runs, and from the recipe where it had finished (marked):

::

   PORT SKEW PASS: SS 980 paths, -27.6 to +19.2 ps, 0 over; FF 980 paths, -29.2 to +33.5 ps, 0 over (limit +-35 ps)
     case late_port_clock: fails on SS top -> u_port0 (core_clk) as it should (0 over the limit clean, 24 over the limit here)
   FLOORPLAN PASS (partition), FLOORPLAN PASS (top); floorplan_cases: all 9 cases failed as they should (recipe)
   SLVT PASS: 0 SLVT instances (partition 16,122 instances, top 31,555); slvt_cases: all 4 cases failed as they should
   SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
   SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
   SCAN CASES PASS: 4 of 4 runs on broken chains failed the check
   XPROP PASS fgdmx_top rtl / fgdmx_port rtl; XPROP CASES PASS: 2 of 2 bad cases failed the check
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words (recipe)
   XPROP PASS fgdmx_top netlist: 8817 samples, 0 unknown, 7 ring responses, 9 client words (recipe)
   FLAT TIMING FAIL: worst slack (ps) func/SS setup +11.4 hold +23.8, func/FF hold +4.8, shift/SS setup +41.1 hold +35.7, shift/FF hold -0.7 (also the recipe)
     case grant_pin_series: fails on func SS setup u_port2 as it should (+50.6 ps clean, -8121.8 ps here)
     case slow_grant_wire: did not fail on func SS setup u_port2 (+50.6 ps passes)
   POWER PASS: standard cells at TT, idle 4.90 mW against full load 50.20 mW (9.8%, limit 15%), partitions 9.1%;
     SRAM 168 mW by the specification's estimates, not included

The skew check passes at both corners, with 1.5 ps left at FF on ``u_pacer``
into ``u_port3``. Clock arrival by group at SS on signoff's SPEF (``make
report-clock``), against the top's register mean, before and after:

=====================  =============  =============
Group (core_clk, SS)   run 11 (ps)    run 12 (ps)
=====================  =============  =============
``u_head``             +30.3          -3.8
``u_merge0``           -5.2           -7.0
``u_merge1``           -1.9           -4.3
``u_merge2``           +1.1           +7.9
``u_merge3``           -0.3           +6.0
``u_pacer``            +4.6           -8.4
``u_port0`` registers  +0.3           -1.8
``u_port1`` registers  +2.1           +0.0
``u_port2`` registers  +11.3          +9.6
``u_port3`` registers  -30.0          -32.2
top mean               683.9          690.9
=====================  =============  =============

A partition's figure is its pin's arrival plus its view's insertion delay,
so it is the mean of all its registers, not of those at its ports, which the
skew check reads.

Flat timing misses shift-mode hold at FF by 0.7 ps, on a path that had +9.1
ps in run 11:

::

   Startpoint: line3_data[0] (input port clocked by core_clk)
   Endpoint: u_port3/line_slot_q[0]$_DFF_P_
                  381.1  381.1   clock network delay (propagated)     (run 11: 383.4)
                         466.8   data arrival time                     (run 11: 473.1)
                  453.6  453.6   clock network delay (propagated)     (run 11: 450.1)
                          -0.7   slack (VIOLATED)                      (run 11: +9.1)

The input's budget counts from the reference register's clock arrival
(381.1 ps at FF, 2.3 ps earlier than in run 11), the input's buffers are 4.0
ps faster, and ``u_port3``'s clock, which has no buffer of its own at the top,
enters 3.5 ps later. In func mode the same path keeps +5.2 ps, because the
reference register there arrives at 387.0 ps. The reference differs between
the modes because, under the shift SDC's case analysis, OpenSTA gives no clock
to the registers behind the ICG cells: the check's shift runs list 31,972
unconstrained endpoints, 18,032 of them scan inputs of gated registers in
``u_merge*``, ``u_justify`` and ``u_calendar``, so it neither times their
shift paths nor counts them in the mean. Signoff clocks every register in
shift mode (``clock/shift: 0 register clock pins have no clock``) and passes
shift hold at both levels. We left ``test_mode`` free in a trial of the check
in shift mode; the count of unconstrained endpoints did not change, because
the gates' ``SE`` is ``scan_en | test_mode`` at the top and ``scan_en`` holds
it too, and the trial was dropped. The miss stays in ``signoff/pending``.


What was not done
-----------------

- Run 12 is a restart from the top's clock tree in a copy of run 11's build,
  not one ``make signoff`` from an empty build.
- Flat timing misses shift-mode hold at FF by 0.7 ps and its bad case
  ``slow_grant_wire`` does not fail (above, ``signoff/pending``). The
  check's shift mode does not time the scan paths of the gated registers.
- ``u_port3``'s clock pins still have no buffer of their own at the top, so
  the trim cannot move them; its pairs with ``u_pacer`` keep 1.5 ps at FF.
- The trim tried ``u_pacer`` in each round and left it, because one level
  of its own buffers would have taken its grants into ``u_port0`` to -42 ps
  at SS; its tries took most of the ECO stage's 17 minutes.
- Shift-mode setup of the top fell from +213.3 to +150.7 ps at SS, inside a
  10 ns period; the path was not read.
- The flavour-swap session had nothing to do; the ECO route of the issue list
  is still open (README).
