Run 08: one make signoff from an empty build, not signed off
============================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit e9686aa
with an empty ``build/``, started at 00:43 UTC: both levels from synthesis,
the partition at 8 threads, the top at 8 threads, with the partition's
sign-off and four-state netlist run beside the top's flow and the top's
four-state netlist run beside the top's sign-off. The RTL is that of the ring
node change (741bc4e). Three experiments of this session shared the machine
during the top's route (4 threads each), so the top's route took 72 minutes
against 56 in run 07.

Neither level is signed off. The partition fails signoff's port skew on two
registers, and the top fails its slew limit on the scan-enable tree; the
fixes for both and for the top's early ``u_port3`` clock pin came from this
run and are in commit 735c72c, which has not had a full run yet. The rest
of both sign-off runs passes.

===========================  =============================  =============================
Figure                       fgdmx_port                     fgdmx_top
===========================  =============================  =============================
Verdict                      FAIL (27 passed; clocks)       FAIL (28 passed; electrical,
                                                            and levels for the partition)
Setup WNS func SS/TT/FF      +37.2/+145.3/+208.3 ps         +8.8/+156.9/+223.2 ps
Hold func SS/TT/FF           +17.6/+16.1/+10.1 ps           +25.2/+16.5/+6.0 ps
Port skew (limit 57.2)       76.3 ps SS, 60.5 TT, 51.0 FF   28.7 ps SS, 16.7 FF
Clock slew (TT, limit 60)    51.3 ps                        47.3 ps
Worst slew (limit 0.32 ns)   0.3059 ns (FF)                 0.5087 ns (SS), 166 to 509
                                                            pins over
Static drop (limit)          0.34% (0.5%)                   VDD 1.57%, VSS 1.55% (2.0%)
Placed cells, cell area      16,138, 2,401 um2              31,712, 4,684 um2
Die                          142.56 x 116.64 um             236.74 x 503.28 um
Power (TT, workload)         80.2 mW                        337.4 mW
===========================  =============================  =============================

Stage times (``logs/times.txt``, seconds): partition synthesis 24,
placement 147, scan 18, clock tree 77, route 1,450, ECO 1,280 (one round,
every net rerouted, 20.5 minutes), finish 55, views 119; top synthesis 26
(beside the partition), placement 435, scan 48, clock tree and balance 941,
route 4,313, ECO 199, finish 160.

.. figure:: img/08_fgdmx_top_final.png
   :width: 30%

   The routed top of run 08, with the partition of run 08
   (``img/08_fgdmx_port_final.png``).

What changed since run 07
-------------------------

===============================================  ==============================================
Run 07 miss                                      Change (commit)
===============================================  ==============================================
Four-state netlist runs fail at both levels      the ring node's request toggle is cleared under
(``request_toggle`` mapped as QN | ~QN)          the hold ahead of the ring reset (741bc4e)
Cross-level skew 513 of 980 paths at SS, flat    the top's clock wires estimated on M7, which
setup -3.6 ps (balance on an estimate 12%        matched the extracted groups of run 07 within
slower than extraction)                          5 to 13 ps; a tap buffer beside each partition
                                                 clock pin (f18aacd)
Worst slew 0.3193 ns at the top (test_mode's     scan_en and test_mode get a buffer at their
port net)                                        port in the scan stage (f18aacd)
ECO route of the top from scratch                extraction in a session of its own (f18aacd)
===============================================  ==============================================

The top's clock against the partitions
--------------------------------------

Run 07 balanced the partition clock pins on a placement estimate of the top's
clock wires on M5, which read the top's registers at 733 ps mean at SS
where the extracted tree read 652 ps. We compared four estimates with
signoff's SPEF on run 07's routed top: M5, M6, M7 and the platform's own
figure, and global-route parasitics. M7 came nearest (every register group
5 to 13 ps early), global routing read 754 ps, and a fit of resistance and
capacitance per micron to the extracted clock nets read 735 ps, because the
Steiner estimate and the routed wires differ in more than their unit values.
The router gives the clock nets double spacing, so they carry 0.11 to 0.14
fF/um, where M5's figure is 0.17. The top now estimates its clock wires on
M7, and a tap buffer stands beside each partition clock pin.

Clock arrival at SS and FF on signoff's SPEF, by
``flow/scripts/clock_report.tcl`` (``make report-clock``); a partition's
registers are its pin plus the mean insertion delay of its view, and the
last column is the difference from the mean of the top's own registers:

=====================  ================  ================  ================  ================
Group                  run 07 SS         run 08 SS         run 07 FF         run 08 FF
=====================  ================  ================  ================  ================
top, all (core_clk)    652.1             730.7             420.5             465.0
top, u_head            +48.0             +16.0             +15.3             -5.5
top, u_merge0          -23.4             -18.1             -5.9              -7.1
top, u_merge1          -12.7             -10.1             -3.9              -6.9
top, u_merge2          +11.2             +14.9             +2.9              +10.0
top, u_merge3          +9.2              +13.1             +1.4              +8.7
top, u_pacer           +32.1             -10.8             +12.2             -15.6
u_port0 registers      +38.1             +28.0             +24.2             +20.2
u_port1 registers      +37.0             +0.6              +18.5             -5.4
u_port2 registers      +22.5             +31.5             +14.5             +20.9
u_port3 registers      -16.5             -72.8             +9.5              -27.9
top, all (ring_clk)    494.2             540.3             307.7             333.9
u_port0 registers      -81.8             -21.8             -24.0             +9.2
u_port1 registers      -26.4             -21.6             -6.7              +2.9
u_port2 registers      -39.1             +15.5             -2.3              +37.4
u_port3 registers      +51.9             +1.5              +61.1             +42.5
=====================  ================  ================  ================  ================

The top's own groups now spread 34.8 ps at SS (80.6 ps in run 07), the ring
pins 37 ps (134 ps), and the placement estimate of the balance step read the
top's registers at 736.1 ps against 730.7 ps extracted. Two partitions
still land 28 to 32 ps after the top at SS, which is what the estimate of
their tap nets missed, and ``u_port3/core_clk`` 72.8 ps before it: its pin
faces the core's edge, so the legalizer took the tap and the one delay
buffer 101 um away and the step undid both, leaving the pin 41 ps early on
the estimate. Commit 735c72c puts such a pin's delay buffers beside its
net's driver; on run 08's scan database the step then leaves the pin 16 ps
after its target on the estimate, where it had been 41 ps before.

Four-state netlist runs
-----------------------

The ring node's request toggle is now cleared under the hold ahead of the
ring reset (741bc4e), so synthesis keeps a plain 0 as its next value there.
``tests/xprop/xprop.py`` on run 08's final netlists:

==========================  ===========================================  ===========================================
Run                         run 07                                       run 08
==========================  ===========================================  ===========================================
partition netlist           FAIL, 32,353 of 35,732 samples unknown,      PASS, 6,518 samples, 0 unknown, 6 ring
                            ``ring_out_valid`` X from 2,800 ns           responses, 10 client words
top with four partitions    FAIL, 36,648 of 40,096 samples unknown,      PASS, 8,817 samples, 0 unknown, 7 ring
                            X from 3,480 ns, 70 minutes                  responses, 9 client words, about 4 minutes
==========================  ===========================================  ===========================================

The top's run went beside the top's sign-off, inside its time-out. The trace
of run 07's top run to its first unknown (the same toggle in all four
partitions) is in ``tests/xprop/README.md``. CI now runs both levels'
synthesized netlists, which showed the fault in under two minutes.

Slew at the top
---------------

Run 07's worst slew pin was ``load_slew12376/A`` on ``test_mode``'s port net
(0.3193 ns against 0.32 ns): ``buffer_ports`` leaves inputs under case
analysis alone, so the port drove 62 fF over 100 um from the SDC's driving
cell. The scan stage now puts a BUFx12f at the ``scan_en`` and ``test_mode``
ports before it repairs their trees. In run 08 that pin is gone, but the
scan-enable tree behind the new buffer came out of routing with 166 pins over
the limit at SS (0.5087 ns at ``wire12482/A``): the scan stage repairs the
tree on the placement estimate with the case analysis lifted, and the route
stage's repair, on global-route parasitics, left the constant net alone. The
route stage now lifts the case analysis for its repair too (735c72c). On run
08's clock-tree database, global routing showed 161 slew misses, the worst
0.431 ns at an output buffer and 0.425 ns on merge scan enables, and the
repair took all of them (30 cells resized, 109 buffers added). That has not
been through a detailed route yet.

The project's own checks
------------------------

Run on run 08's final layouts and signoff's SPEF. The make run had reached
the bad cases of flat timing when this record was written, so skew, scan and
idle power were also run beside it with the same commands and inputs, into
a folder of their own; the make run's flat timing and skew later gave the
same figures as ours, with their bad cases (below).

=======================  =====================================  =====================================
Check                    run 07                                 run 08
=======================  =====================================  =====================================
floorplan, both levels   PASS, bad cases fail                   PASS, 9 of 9 bad cases fail
SLVT count               0                                      0 (16,148 and 31,718), 4 of 4 bad
                                                                cases fail
scan shift               PASS, 16 and 88 chains                 partition PASS, 16 chains, longest
                                                                270; top PASS, 88 chains, longest 325
four-state, netlists     FAIL at both levels                    PASS at both levels
flat timing              setup -3.6 ps (func/SS)                setup +11.0 ps; hold -2.9 ps at FF
                                                                (u_port2/line_upper_q[107], 3
                                                                endpoints)
cross-level skew         513 of 980 over at SS, 82 at FF        386 over at SS, 64 at FF
                         (-87.1 to +100.3 ps)                   (-121.5 to +106.9 ps)
idle power               9.7%                                   PASS, 9.7% (4.84 of 49.85 mW)
=======================  =====================================  =====================================

The skew report splits the misses by direction. Of the 386 at SS, 138 are
``u_port0`` into the top and 137 ``u_port3`` into the top, 82 the ring from
``u_port1`` into ``u_port2`` and 24 the pacer into ``u_port3``. The worst,
-121.5 ps, is ``u_port0/u_justify.word_data[81]``, one of the two registers
with a lone-sink buffer of their own (342 ps inside the partition against
about 268 ps for its neighbours); ``u_port3`` enters 97 ps before the other
partitions. Both are fixed in 735c72c. What remains after those two is the
estimate's error on the tap nets and the merge slices (up to about 45 ps on
the ``u_port0`` paths at SS), so the skew check is not expected to pass on
the next run either.

The tool's verdict lines and the own scripts' lines of run 08 (``make
signoff`` log, and our runs beside it for skew, scan and idle power):

.. code-block:: text

    SIGNOFF FAIL fgdmx_port (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fgdmx_top (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, record
    FLOORPLAN PASS
    floorplan_cases: all 9 cases failed as they should
    SLVT PASS: 0 SLVT instances (0 in build/fgdmx_port/8_final.v; 0 in build/fgdmx_top/8_final.v)
    slvt_cases: all 4 cases failed as they should
    FLAT TIMING FAIL: worst slack (ps) func/SS setup +11.0 hold +25.2, func/FF hold -2.9, shift/SS setup +45.9 hold +33.3, shift/FF hold +2.1; propagated clocks, SPEF
    case grant_pin_series: fails on func SS setup u_port2 as it should (+43.9 ps clean, -7208.3 ps here)
    case slow_grant_wire: did not fail on func SS setup u_port2 (exit 1, +43.9 ps passes)
    PORT SKEW FAIL: SS 980 paths, -121.5 to +106.9 ps, 386 over; FF 980 paths, -71.6 to +40.0 ps, 64 over (limit +-35 ps)
    case late_port_clock: fails on SS top -> u_port0 (core_clk) as it should (0 over the limit clean, 24 over the limit here)
    SCAN PASS fgdmx_port: 16 of 16 chains shift as expected (report and trace), 3472 flops, longest 270, 334 cycles
    SCAN PASS fgdmx_top: 88 of 88 chains shift as expected (report and trace), 20264 flops, longest 325, 389 cycles
    XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001
    XPROP PASS fgdmx_top netlist: 8817 samples, 0 unknown, 7 ring responses, 9 client words, ID 46470100, STATUS 0000000f
    POWER PASS: standard cells at TT, idle 4.84 mW against full load 49.85 mW (9.7%, limit 15%), partitions 9.0%; SRAM 168 mW by the specification's estimates, not included

The flat-timing bad case ``slow_grant_wire`` again does not fail (u_port2's
grant wire is short on this layout too) and stays in as a listed miss, as in
run 07. The bad cases of scan, four-state on RTL and idle power had not run
on this layout when the session ended.

Not done in this run
--------------------

- The release run (``signoff run --release``), which needs a signed-off
  commit.
- ``make handoff`` and ``make reports`` on run 08's databases, apart from
  the clock-arrival report above.
- An incremental ECO route of the top: see below.

The top's ECO route
-------------------

Run 07's ECO round on the top (63 cells resized or added, 119 nets rerouted)
stood at 577,195 markers after 11 minutes of the router's first pass, as if
it routed from scratch. The cause was the extraction that the stage ran in
its own session before the round: ``extract_parasitics`` rewrites every
net's wiring in place, joining segments and dropping the router's patches. A
DEF of run 07's ``7_route.odb`` written before and after it:

=========================  =================  ================
NETS section               before extraction  after extraction
=========================  =================  ================
lines                      646,538            163,855
``RECT`` patches           50,361             0
``NEW`` segments           577,144            51,356
=========================  =================  ================

The router keeps the wires of every net it was not asked to route, so it
stood on that damaged wiring everywhere. The stage now extracts in a session
of its own (``flow/scripts/7_eco_extract.tcl``) and only reads the SPEF
back; its figures before a round are unchanged (setup 8.7 ps, hold 3.9 ps,
slew 320.9 ps on run 07's top). Trials of the same round on run 07's routed
top at 6 threads:

===========================================  ===========================  ================  =========
Trial                                        first-pass markers           time              memory
===========================================  ===========================  ================  =========
in-session extraction (run 07)               29,851 at 20%, 577,195       11 min to 60%     25 GB
                                             at 60%
extraction apart, touched nets only          338 at 20%                   about 22 min a    19 GB
                                                                          pass, stopped
far nets held as special nets                router stopped (DRT-0218,    1.5 min           5 GB
                                             guides without access)
held nets, tighter margin, fill after route  2,117 after the pass         20 min a pass     23 GB
===========================================  ===========================  ================  =========

With intact wiring the first pass is clean, but each of the router's first
three passes still visits every region of the die, about 20 minutes each at
this size, so a round takes about an hour. The top's ECO stage therefore
still swaps flavours only, and an incremental route of the top that
converges in minutes stays open.

The same test on the partition (run 06's routed partition, 456 cells added
or resized, 900 nets, 4 threads) with only the touched nets rerouted did no
better: the first pass left 1,470 markers (8.3 minutes) and the third
stopped with DRT-1231 on a pin of an unchanged flop
(``u_justify.client_c7[2]$_DFF_P_/SI``), and again on another flop once that
net had lost its wires too. A hold buffer placed beside the flop probably
takes its pin's access, which the kept wiring cannot give way to; this was
not checked. The partition keeps its round in which every net is rerouted in
its guides (23 minutes at 6 threads in run 06).
