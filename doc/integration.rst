Musi-FGDMX integration notes
============================

Musi-FGDMX is delivered as one hardened top level, ``fgdmx_top``, with four
placements of the hardened partition ``fgdmx_port`` inside it. The chip places
``fgdmx_top`` as a block, connects its line ports to the deframer on the west
edge, its client links to the mappers on the east edge and its ring on the
north edge, and feeds its grid at bumps over M9. The partition's views are
handed over as well, because the top's timing views read the partition as a
Liberty cell and because flat timing of both levels needs them. The function
and the pins are described in the Musi-FGDMX specification and the Musi-FGDMX
interface document.

Figures in this document come from run 12 unless a row says otherwise. Run
12's top is that of commit 4e2f1c8, and its partition is the same layout as in
runs 09 to 11. Both levels pass every check of our sign-off tool on these
layouts, but the design is not signed off yet, because the project's own flat
timing of both levels still finds shift-mode hold at FF 0.7 ps short on one
line input of ``u_port3``. Run 12 is of the RTL before the partition's
register block cancels a context access that a ring reset withdraws. The
present RTL has been laid out (runs 18 to 20) but has not passed the
project's own skew check, and run 20's top carries 78 router markers from
its ECO round. No hand-off has been made from it, so these figures describe the earlier layout. The tables that ``make handoff-tables`` writes into
``build/reports`` are marked as generated. A later run replaces them whole.

Views
-----

``make handoff`` writes every view into ``build/handoff``, one folder a level,
with ``MANIFEST`` giving the size and SHA-256 of every file and saying how each
kind of file was made. The script fails when a view is missing or empty.

================================================  ==================================================
File (``LEVEL`` is fgdmx_port or fgdmx_top)       Content
================================================  ==================================================
``LEVEL.odb``                                     routed OpenROAD database of the final layout
``LEVEL.gds``                                     layout, with the partitions merged in at the top
``LEVEL.lef``                                     abstract, pins and obstructions
``LEVEL.v``                                       final netlist
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``        timing model, one corner a file
``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``     parasitics of the routed level
``LEVEL.MODE.CORNER.sdc``                         constraints of mode func or shift at ss, tt or ff
``LEVEL_scan_chains.json``                        scan chains, flop by flop
================================================  ==================================================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Setup is judged at SS and hold at SS and FF, and TT serves power. Each Liberty
view is written from the routed database in a session of its own corner, and
carries the level's propagated clock tree in its arcs with no source latency.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics, which are also those that signoff extracts. The SRAM
macros have a typical view only, which the SDC derates by 10% early and late
at every corner. They have no layout in the kit either, so they are empty
cells of their own name in both GDS files.

The hand-off SDC
~~~~~~~~~~~~~~~~

Our own constraints count every port budget from the mean clock arrival at the
level's registers. They take it from a procedure of our sign-off tool, which
an integrator does not have, and which OpenSTA resolves as a
``-reference_pin`` on the clock pin of the register nearest the mean. The
hand-off SDC has the same constraints with that reference written in as
numbers: an input delay is the budget plus the reference register's late
clock arrival for ``-max`` and its early arrival for ``-min``, and an output
delay is the budget less the same arrival. The arrivals differ between
corners, so there is one file for every mode and corner, and each file names
its reference registers and their arrivals in its header. For example, the
partition's ``grant_*`` budget of 700 ps in func at SS becomes an input delay
of 1,005.0 ps, which is 700 ps after the late arrival of 305.0 ps at
``u_justify.u_slot_store.pair_rdata[0][97]$_DFF_P_/CLK``.

We chose numbers over ``-reference_pin`` because the reference register is
internal to the level. A ``-reference_pin`` works only in a session with the
level's netlist and parasitics, and it names a different register at each
corner (``pair_rdata[0][97]`` at SS, ``word_data[23]`` at TT and
``payload_c5[47]`` at FF in the partition). Numbers read the same in any tool.

``make handoff-sdc`` checks each file. It reads the file in plain ``sta`` with
the hand-off netlist, SPEF and Liberty of its corner, and compares the worst
setup and hold slack through every data port with a session that reads our own
SDC on the routed database. The slacks must agree within 0.01 ps, and a
warning of either session other than Liberty's own stops the hand-off, since
OpenSTA only warns about a constraint that matches nothing.

The comparison of run 12 (``build/reports/handoff_sdc.txt``):

==========  =====  ======  ===========  ==========  =======================  ===============
Level       Mode   Corner  Setup ports  Hold ports  Largest difference (ps)  Unclocked flops
==========  =====  ======  ===========  ==========  =======================  ===============
fgdmx_port  func   SS      349          347         0.0001                   0
fgdmx_port  func   TT      349          347         0.0002                   0
fgdmx_port  func   FF      349          347         0.0001                   0
fgdmx_port  shift  SS      64           62          0.0005                   3,060
fgdmx_port  shift  TT      64           62          0.0005                   3,060
fgdmx_port  shift  FF      64           62          0.0001                   3,060
fgdmx_top   func   SS      1276         1274        0.0010                   0
fgdmx_top   func   TT      1276         1274        0.0002                   0
fgdmx_top   func   FF      1276         1274        0.0009                   0
fgdmx_top   shift  SS      678          676         0.0010                   5,869
fgdmx_top   shift  TT      678          676         0.0001                   5,869
fgdmx_top   shift  FF      678          676         0.0010                   5,869
==========  =====  ======  ===========  ==========  =======================  ===============

Note that the shift files do not time most of the scan flops in OpenSTA. The
shift SDC sets ``test_mode`` to 1 by case analysis, and OpenSTA then disables
the clock arcs of the kit's ``ICGx*`` cells, so the flops behind a clock gate
(3,060 of the partition's 3,472 and 5,869 of the top's own 6,376) get no clock
and their shift paths are not checked. The project's own shift SDC behaves the
same way, so this is open for both levels. In func every flop has a clock, and
the hand-off stops if one has none.

Floorplan and pins
------------------

============  ====================  ==============  ===========================  ==================
Level         Die (um)              Signal routing  Supply grid                  LEF obstructions
============  ====================  ==============  ===========================  ==================
fgdmx_port    142.56 x 116.64       M2 to M5        M1, M2, M5; pins M5          M1 to M5
fgdmx_top     236.736 x 503.28      M2 to M7        M1, M2, M5 to M9; pins M9    M1 to M9
============  ====================  ==============  ===========================  ==================

The partition leaves M6 to M9 free, and over every partition the top uses M6
and M7 for straps and signal wires and M8 and M9 for its grid. The top itself
leaves no layer free, so the chip routes nothing over it. The top keeps its
rows 1.08 um from a partition and from a pacer SRAM, and its grid keeps 0.27
um clear of a partition and 1.08 um clear of a pacer SRAM.

Partition pins (generated by ``flow/scripts/handoff_pins.tcl``, run 12). The
span is the range of pin centres along the edge.

.. Generated by flow/scripts/handoff_pins.tcl from the routed fgdmx_port

=====  =====  ====  ==============  =================================================================================================================================
Side   Layer  Pins  Span (um)       Ports
=====  =====  ====  ==============  =================================================================================================================================
West   M4     130   82.0 to 94.4    ``line_data`` (128), ``line_sof``, ``line_valid``
East   M4     163   89.2 to 104.8   ``grant_client`` (9), ``grant_total`` (14), ``grant_valid``, ``locked``, ``word_client`` (9), ``word_data`` (128), ``word_valid``
North  M5     20    67.4 to 69.2    ``ring_in_data`` (8), ``ring_in_start``, ``ring_in_valid``, ``ring_out_data`` (8), ``ring_out_start``, ``ring_out_valid``
South  M5     38    43.9 to 47.5    ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in`` (16), ``scan_out`` (16), ``test_mode``
=====  =====  ====  ==============  =================================================================================================================================

======  =====  ======
Net     Layer  Shapes
======  =====  ======
VDD     M5     26
VSS     M5     26
======  =====  ======

Top pins (generated by ``flow/scripts/handoff_pins.tcl``, run 12).

.. Generated by flow/scripts/handoff_pins.tcl from the routed fgdmx_top

=====  =====  ====  ==============  ======================================================================================================================================================================================================================================================================================================================================
Side   Layer  Pins  Span (um)       Ports
=====  =====  ====  ==============  ======================================================================================================================================================================================================================================================================================================================================
West   M4     520   84.2 to 478.9   ``line0_data`` (128), ``line0_sof``, ``line0_valid``, ``line1_data`` (128), ``line1_sof``, ``line1_valid``, ``line2_data`` (128), ``line2_sof``, ``line2_valid``, ``line3_data`` (128), ``line3_sof``, ``line3_valid``
East   M4     556   78.9 to 474.4   ``client0_data`` (128), ``client0_id`` (9), ``client0_ready``, ``client0_valid``, ``client1_data`` (128), ``client1_id`` (9), ``client1_ready``, ``client1_valid``, ``client2_data`` (128), ``client2_id`` (9), ``client2_ready``, ``client2_valid``, ``client3_data`` (128), ``client3_id`` (9), ``client3_ready``, ``client3_valid``
North  M5     20    163.0 to 164.8  ``ring_in_data`` (8), ``ring_in_start``, ``ring_in_valid``, ``ring_out_data`` (8), ``ring_out_start``, ``ring_out_valid``
South  M5     182   58.7 to 163.0   ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in`` (88), ``scan_out`` (88), ``test_mode``
=====  =====  ====  ==============  ======================================================================================================================================================================================================================================================================================================================================

======  =====  ======
Net     Layer  Shapes
======  =====  ======
VDD     M9     37
VSS     M9     37
======  =====  ======

Clocks
------

Both clocks enter each level at one pin. ``core_clk`` runs at 873.5 MHz
(1.1448 ns) and ``ring_clk`` at 100 MHz, asynchronous to it. In shift mode
both run at 100 MHz and stay unrelated.

The table gives the insertion delay from each clock pin to the level's own
flops in func mode, with the pin driven by a ``BUFx4_ASAP7_75t_R`` and no
source latency. A flop's arrival is taken as the mean of its early and late
arrival, and the table gives the earliest, the mean and the latest. The port
budgets count from the mean, through the early and late arrival at the
reference register nearest it (last column). The SRAMs' clock pins are left
out, and so at the top are the partitions', since a partition is timed
through its Liberty view, which carries the partition's own insertion delay
given in its rows. Generated by ``flow/scripts/handoff_tables.py``, run 12.

.. Generated by flow/scripts/handoff_tables.py from the hand-off SDC runs

==============  ============  ======  =========  ========  =========  ========  ===========================
Level           Clock         Corner  Registers  Min (ps)  Mean (ps)  Max (ps)  Reference early / late (ps)
==============  ============  ======  =========  ========  =========  ========  ===========================
``fgdmx_port``  ``core_clk``  SS      3202       259.1     284.1      298.0     263.2 / 305.0
``fgdmx_port``  ``ring_clk``  SS      270        162.4     164.6      168.3     153.6 / 175.6
``fgdmx_port``  ``core_clk``  TT      3202       191.1     208.0      219.3     193.1 / 223.0
``fgdmx_port``  ``ring_clk``  TT      270        121.1     123.2      126.2     115.1 / 131.2
``fgdmx_port``  ``core_clk``  FF      3202       154.4     166.3      176.1     154.5 / 178.0
``fgdmx_port``  ``ring_clk``  FF      270        99.3      101.2      103.9     94.7 / 107.7
``fgdmx_top``   ``core_clk``  SS      6106       624.7     648.1      675.3     609.5 / 686.6
``fgdmx_top``   ``ring_clk``  SS      270        520.8     533.6      540.7     500.7 / 566.7
``fgdmx_top``   ``core_clk``  TT      6106       471.1     496.1      515.6     463.8 / 528.5
``fgdmx_top``   ``ring_clk``  TT      270        393.0     404.3      411.6     379.3 / 429.4
``fgdmx_top``   ``core_clk``  FF      6106       385.2     409.7      424.9     383.1 / 436.2
``fgdmx_top``   ``ring_clk``  FF      270        321.0     331.6      339.1     311.1 / 352.1
==============  ============  ======  =========  ========  =========  ========  ===========================

Port budgets
------------

A budget is the time spent outside the level, counted from the reference
latency above. Every port sees a ``BUFx4_ASAP7_75t_R`` as its driver and
10 fF as its load. The setup uncertainty is 35 ps and the hold uncertainty
8 ps, with 5% derates early and late on cells and nets. The minimum delay
of every port is 0.

================================================  =====  ==========  ==========
Top port                                          Dir    func        shift
================================================  =====  ==========  ==========
``line<p>_data``, ``_valid``, ``_sof``            in     460 ps      4.5 ns
``client<p>_data``, ``_id``, ``_valid``           out    570 ps      4.5 ns
``client<p>_ready``                               in     570 ps      4.5 ns
``ring_in_*``                                     in     4.5 ns      4.5 ns
``ring_out_*``                                    out    4.5 ns      4.5 ns
``scan_in``, ``scan_out`` of core chains          both   200 ps      4.5 ns
``scan_in[79]``, ``scan_out[79]``                 both   4.5 ns      4.5 ns
``scan_in``, ``scan_out`` 15, 31, 47, 63          both   200 ps      4.5 ns
================================================  =====  ==========  ==========

================================================  =====  ==========  ==========
Partition port                                    Dir    func        shift
================================================  =====  ==========  ==========
``line_*``                                        in     600 ps      4.5 ns
``grant_*``                                       in     700 ps      4.5 ns
``word_*``, ``locked``                            out    700 ps      4.5 ns
``ring_in_*``, ``ring_out_*``                     both   4.5 ns      4.5 ns
``scan_in``, ``scan_out`` 0 to 14                 both   515 ps      4.5 ns
``scan_in[15]``, ``scan_out[15]``                 both   4.5 ns      4.5 ns
================================================  =====  ==========  ==========

``core_rst_n`` and ``ring_rst_n`` are asynchronous. Their wire to the first
synchronizer stage is bounded at 1,144.8 ps without clock latency, and they
have no hold check. The two clocks cross only through synchronizers, and each
crossing is bounded at 1,144.8 ps in both modes.

Resets
------

Each reset is asserted low. A two-stage synchronizer in its own domain samples
it on assertion as well as on release, so a pulse shorter than two cycles of
that clock may be missed. The exact cycles are in the Musi-FGDMX interface
document, section Resets.

=====================  ============================  ==========================================
Reset                  Width to be sure of effect    Effect of this reset alone
=====================  ============================  ==========================================
``core_rst_n``         2 ``core_clk`` cycles         clears the core domain and sweeps the
                       (2.3 ns)                      memories for 2,048 cycles. The first line
                                                     word is taken at edge 2,051 after release.
                                                     No word leaves and no grant is sent until
                                                     then. Every client is removed. An
                                                     outstanding ring request is answered
                                                     aborted or done and leaves no effect,
                                                     and the ring keeps working.
``ring_rst_n``         2 ``ring_clk`` cycles         clears the ring nodes only. Packets inside
                       (20 ns)                       a node are lost, and an outstanding request
                                                     is dropped without a response. The first
                                                     ring byte is taken at edge 3, and the first
                                                     whole request after the reset is served
                                                     normally. Traffic is not touched.
=====================  ============================  ==========================================

At power-up both resets must be asserted, with both clocks
running, for at least the widths above. The ring nodes are not cleared
otherwise, and the proof of the pacer's request bound (``tb/README.md``)
assumes it.

A reset that either side of a ring node sees clears both sides, so no request
is carried out twice. Scan flops have no reset of their own, so the logic uses
synchronous resets and the clocks must run during a reset.

Scan
----

Scan is full and every chain holds flops of one clock domain. The partition
has 16 bits of ``scan_in`` and ``scan_out`` and the top 88, beside one
``scan_en`` and one ``test_mode`` pin at each level. In shift mode
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
``test_mode`` holds every clock gate open, and it must stay high between
shifts as well. In func both must be low. Each chain inverts what it passes
on at some flops, and ``LEVEL_scan_chains.json`` gives for every chain its
flops in order, the flops that capture the scan input inverted, and whether
``scan_out`` gives the input back inverted.

At the top, bits ``16p`` to ``16p+15`` of ``scan_in`` and ``scan_out`` pass
through partition p, and bits 64 to 87 are the top's own chains. Generated by
``flow/scripts/handoff_tables.py``, run 12.

.. Generated by flow/scripts/handoff_tables.py from the scan chain reports

==============  ============  ========================================================================================================================================================  =====  ======
Level           Clock         Chains                                                                                                                                                    Count  Length
==============  ============  ========================================================================================================================================================  =====  ======
``fgdmx_port``  ``core_clk``  0                                                                                                                                                         1      142
``fgdmx_port``  ``core_clk``  1 to 2, 4 to 5, 7 to 8, 10 to 11                                                                                                                          8      216
``fgdmx_port``  ``core_clk``  3, 6, 9, 12                                                                                                                                               4      217
``fgdmx_port``  ``core_clk``  13 to 14                                                                                                                                                  2      232
``fgdmx_port``  ``ring_clk``  15                                                                                                                                                        1      270
``fgdmx_top``   ``core_clk``  0, 16, 32, 48                                                                                                                                             4      142
``fgdmx_top``   ``core_clk``  1 to 2, 4 to 5, 7 to 8, 10 to 11, 17 to 18, 20 to 21, 23 to 24, 26 to 27, 33 to 34, 36 to 37, 39 to 40, 42 to 43, 49 to 50, 52 to 53, 55 to 56, 58 to 59  32     216
``fgdmx_top``   ``core_clk``  3, 6, 9, 12, 19, 22, 25, 28, 35, 38, 41, 44, 51, 54, 57, 60                                                                                               16     217
``fgdmx_top``   ``core_clk``  13 to 14, 29 to 30, 45 to 46, 61 to 62                                                                                                                    8      232
``fgdmx_top``   ``ring_clk``  15, 31, 47, 63, 79                                                                                                                                        5      270
``fgdmx_top``   ``core_clk``  64                                                                                                                                                        1      118
``fgdmx_top``   ``core_clk``  65                                                                                                                                                        1      119
``fgdmx_top``   ``core_clk``  66 to 69, 71 to 74, 76 to 78, 80, 82 to 85                                                                                                                16     277
``fgdmx_top``   ``core_clk``  70, 75, 81, 86                                                                                                                                            4      278
``fgdmx_top``   ``core_clk``  87                                                                                                                                                        1      325
==============  ============  ========================================================================================================================================================  =====  ======

.. fgdmx_port: 3472 flops on the chains, longest 270
.. fgdmx_top: 20264 flops on the chains, longest 325

The partition's 16 chains hold 3,472 flops and the top's 88 hold 20,264, so a
load takes 270 shift cycles in the partition and 325 at the top. In run 12 the
project's scan run shifted every chain of both levels as the chain reports
give them. Shift timing of the flops behind the clock gates is open, as noted
for the hand-off SDC.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.7 V typical. The top's grid has
pairs of 1.6 um M8 straps every 5.31 um east to west and pairs of 2.0 um M9
straps every 6.25 um north to south, and its supply pins are on M9. It must
be fed at bumps of 16 um on a 25 um grid with VDD and VSS in a checkerboard,
so that each rail has a bump every 50 um in rows and columns, with the
columns centred on the M9 pairs. The partition's pins are on M5, and the top
joins them.

The specification's static drop of 2.5% a rail is shared between the levels,
because a cell in a partition sees both drops.

=========  =====  ===============================  ======
Level      Share  Static drop                      Run
=========  =====  ===============================  ======
Partition  0.5%   0.34% on both rails              run 12
Top        2.0%   VDD 1.57%, VSS 1.55%             run 12
=========  =====  ===============================  ======

Both drop figures are estimates. They rest on signoff's power of the same
layouts (80.1 mW a partition, 337.3 mW the top with its partitions), in which
each SRAM counts with its Liberty model's power and, on top of that, the
specification's estimate per macro (6 mW per ``fakeram_256x128``, 3 mW per
``fakeregfile_128x64``, 2 mW per ``fakeram7_256x32`` and 4 mW per
``fakeram7_2048x39``). Both SRAM figures are estimates, because the macros
have abstract, typical-only models.

The design's power at TT in run 12, from ``make reports``:

=========================================  ==========  ==============================
Part                                       Power (mW)  Source
=========================================  ==========  ==============================
Standard cells, full load                  50.2        sustained workload window
Standard cells, idle                       4.9         ports locked, no client
SRAM, Liberty models at full load          141.8       sustained workload window
SRAM, specification's estimates            168.0       42 macros
Signoff's figure                           337.3       whole workload run, both SRAM
                                                       figures added
=========================================  ==========  ==============================

Signoff's 337.3 mW hold 35.8 mW of standard cells, 133.5 mW of Liberty's SRAM
models and the 168.0 mW of estimates. Its standard-cell figure is lower than
the full-load window's because it averages the whole run, including power-on
and provisioning. ``build/reports/idle_power.txt`` splits every figure by
level and into sequential, combinational and clock power, and
``build/reports/sram_power.txt`` gives both SRAM figures per macro type.
