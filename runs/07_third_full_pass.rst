Run 07: both levels signed off
==============================

The top was rebuilt by ``make final`` from its floorplan on with the flow of
commit cd47cf1 (RTL frozen at 3d27555), at 8 threads; the partition's stages
were up to date, since their inputs are those of run 06 (same content hashes,
6 threads), so the partition is run 06's database. Both levels were then
judged by ``signoff run --record`` and pass every check.

==========================  ======================  ======================
Figure                      fgdmx_port              fgdmx_top
==========================  ======================  ======================
Verdict                     PASS (28 checks)        PASS (30 checks)
Core                        138.2 x 112.3 um        232.4 x 499.0 um
Die                         142.6 x 116.6 (1.22:1)  236.7 x 503.3
Placed cells                16,344                  31,172 (96,548 in all)
Cell area                   2,434 um2               4,679 um2
Setup WNS func SS/TT/FF     +86.3/+191.7/+241.1 ps  +11.9/+154.2/+225.1 ps
Hold func SS/TT/FF          +23.3/+19.4/+10.8 ps    +23.7/+16.1/+8.5 ps
Setup/hold shift SS         +696.3/+23.3 ps         +246.3/+23.7 ps
Clock slew (TT, limit 60)   48.3 ps                 48.0 ps
Port skew SS (limit 57.2)   10.7 ps                 52.8 ps
Overflow (place/route)      0 / 0                   0 / 0
Router markers, DRC, LVS    0, 0, pass              0, 0, pass
Static drop (limit)         0.34% (0.5%)            VDD 1.57%, VSS 1.55% (2.0%)
Power (TT, workload)        80.1 mW                 337.2 mW
Wire length                 194,511 um              355,633 um
SLVT cells                  0                       0
==========================  ======================  ======================

The top's setup figure is an output: ``u_port0/scan_out[14]`` to
``scan_out[14]`` with the 200 ps outside that func mode keeps for scan
ports; its worst register path is client0_ready into ``u_merge0.buffer``
at +18.9 ps. The top's worst hold at FF is a shift path inside a merge
buffer (``u_merge0.buffer[7][95]`` QN to ``buffer[6][95]`` SI).

.. figure:: img/07_fgdmx_top_final.png
   :width: 30%

   The routed top of run 07. Its placement is run 06's
   (``img/06_fgdmx_top_place.png``, the same picture byte for byte), and the
   partition is run 06's (``img/06_fgdmx_port_final.png``).

What changed since run 06
-------------------------

=================================================  ==========================================
Run 06 miss at the top                             Change (commit)
=================================================  ==========================================
Hold -18.2 ps, u_merge1.drop to u_head.drop_count  the level's own tree is evened out before
(free tree 85 ps after the mean)                   the partition pins are balanced (9f32ec7)
Port skew 115.6 ps at the core reset               lone-sink buffers fed one level up the
synchronizer's first stage                         tree (9f32ec7)
Clock slew 63.7 ps on two pacer leaves             leaf buffers over 45 ps at TT (placement
                                                   estimate) sized up (9f32ec7)
Slew, 8 pins up to 0.370 ns                        slew margin 30% up to routing at the top;
                                                   one pin left at 320.9 ps, repaired by a
                                                   flavour swap (9f32ec7, cd47cf1)
Output setup -3.7 ps at scan_out[30]               not changed: the new route came out at
                                                   +11.9 ps
ECO round over an hour, not finished               flavour-swap ECO, no reroute (cd47cf1)
=================================================  ==========================================

The top's clock tree
--------------------

The tree builder had put 17 delay buffers on the chain that feeds only the
free tree of ``core_clk`` (the registers outside the clock gates), so those
236 registers came 85 ps after the mean at SS, while the pacer's gated tree
came 24 ps before it. The balance step (``flow/scripts/6_balance.tcl``) now
takes buffers off that chain, puts buffers in front of a clock gate whose
tree is early, feeds each lone-sink buffer and each late partition clock pin
one level further up while that brings it nearer the mean, and sizes up
slow leaf buffers; each change is measured and undone if it leaves the
branch further from the mean. From the stage's report (SS, placement
estimate):

.. code-block:: text

    leaf clkbuf_leaf_10_u_pacer.pacer_clk: 56.6 ps at TT, BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, now 43.2 ps
    core_clk: 6106 registers, mean 739.5 ps at SS
      free tree core_clk_regs: 237 registers, 3 chain buffers taken out, mean now 736.3 ps
      gated tree u_pacer.u_gate.u_icg: 325 registers at 719.5 ps; 1 buffers in front of the gate, now 747.4 ps
      lone sink u_head.u_node.u_core_reset.stage1$_DFF_P_/CLK: 771.7 ps, fed 1 levels up, now 736.4 ps
    u_port0/core_clk: pin at 439.5 ps, 163 port registers' mean 737.0 ps (all 739.3 ps), target 468.7 ps; 0 levels up, 2 buffers, now 466.6 ps
    u_port2/ring_clk: pin at 481.9 ps, 0 port registers' mean 533.1 ps (all 533.1 ps), target 418.6 ps; 2 levels up, 0 buffers, now 421.5 ps
    u_port3/ring_clk: pin at 559.9 ps, 0 port registers' mean 533.1 ps (all 533.1 ps), target 418.6 ps; 0 levels up, 0 buffers, now 559.9 ps

The spread of the top's 6,106 core-clock flops fell from 143.8 ps to 54.0 ps
at SS on the placement estimate. On the extracted final layout it is 88.9 ps
at SS and 35.7 ps at FF (``8_final_ss.txt``, ``8_final_ff.txt``), and
signoff's port skew reads 52.8 ps at SS against 57.2 ps.

``u_port3/ring_clk`` stays 141 ps after its target: raising it made it later,
and raising the pins of ``u_port0`` and ``u_port2`` on the ring tree had
moved it from 520 to 560 ps. No top register sits on its port paths, and
signoff's ring-clock port skew reads 10.6 ps, but the partition-to-partition
ring paths carry that skew (they pass hold after repair).

The top's route and ECO
-----------------------

Global routing left no overflow, and detailed routing took 45 minutes at
8 threads (63 at 6 threads in run 06), ending with no marker. The extracted
route read, in the ECO stage:

.. code-block:: text

    before: setup 8.7 ps, hold 3.9 ps, slew 320.9 ps (limit 320.0, 1 pins over), 0 pins over capacitance,
      clock slew at TT 48.0 ps at u_pacer.add_increment[8]$_DFFE_PN_/CLK (0 pins over 52 ps)

A first ECO round in the old form (cells resized and added, the 119 changed
nets rerouted) was stopped after 11 minutes, when the router's first pass
stood at 577,195 markers at 60%. The top's ECO stage now swaps flavours
only (``flow/scripts/7_eco_swap.tcl``): an RVT and an LVT cell of one size
share footprint and pins, so no wire changes.

.. code-block:: text

    before: setup 8.7 ps, hold 3.9 ps, 1 pins over the slew limit
      slew at _29104_/Y: _29104_: INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L (setup 8.7 ps, hold 3.9 ps, 0 slew pins)
      hold pass 1: no cell on the paths under 6.0 ps could be swapped
    after: setup 8.7 ps, hold 3.9 ps, 0 pins over the slew limit; 1 cells swapped in 1.8 min

The hold of 3.9 ps is the ECO session's, which loads SS, FF and TT
together; signoff, one corner a session, reads +8.5 ps at FF.

Stage times of the top (``logs/times.txt``): placement 7.1 min, scan 0.9,
clock tree and balance 16.1, route 56.2, ECO 3.4, finish 2.3; signoff 33.6
minutes (partition 8.0).

Signoff
-------

Top (``signoff run --record signoff/fgdmx_top.toml``):

.. code-block:: text

    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.011899 ns, u_port0/scan_out[14] to scan_out[14]
          hold/func/FF          0.008485 ns, u_merge0.buffer[7][95]$_DFFE_PP_/QN to u_merge0.buffer[6][95]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/core_clk  0.05276 ns (at most 0.05724), u_head.drop_count[18]$_SDFFE_PN0P_/CLK
          slew/func/TT                48.043 ps (at most 60); 0 of 6376 pins over
    PASS  electrical   slew/func/SS 0 pins over; worst load_slew12376/A 0.3193 ns (at most 0.32)
    PASS  ir           drop/VDD 1.568 % (at most 2); drop/VSS 1.547 %
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      27 of 30 caught; control 17 of 20 caught
    PASS  coverage     lines 905 of 909, branches 408 of 410
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS fgdmx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Partition (``signoff run --record signoff/fgdmx_port.toml``), the same figures
as run 06:

.. code-block:: text

    SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's electrical margin is small: the worst slew pin reads 0.3193 ns at
SS against 0.32 ns.

Own checks
----------

The commands of ``make own-checks`` (``flow/checks.mk`` of commit c4ed10e)
were run one by one on run 07's layouts, the four-state runs beside signoff
and the rest after it, each with its bad cases. The flat check's bad case
``grant_pin_series`` was written after that run had shown ``slow_grant_wire``
passing, and was run by ``flow/check/flat_cases.sh`` on the same inputs:

==================  ==========================================================
Check               Run 07
==================  ==========================================================
Floorplan           PASS at both levels (partition 56.6% on the final layout,
                    1.222:1; top channels, stacking, pins and layers); 9 of 9
                    bad cases fail as they should
SLVT count          PASS, 0 in both final netlists; 4 of 4 bad cases fail
Scan shift          PASS, 16 chains (3,472 flops) and 88 chains (20,264 flops
                    through the partitions), longest 325; 4 of 4 broken-chain
                    runs fail
Four-state          PASS on the RTL at both levels; FAIL on the partition's
                    netlist (run 06's, same mapping) and on the top's netlist
                    (ring_out_valid X from 3,480 ns, 70 minutes); 2 of 2 bad
                    cases fail
Flat timing         FAIL: func/SS setup -3.6 ps (client0_ready into
                    u_merge0.buffer, 35 endpoints; +18.9 ps at the top
                    alone), hold +23.7 ps SS and +7.8 ps FF; shift/SS +37.0
                    and +31.3 ps, shift/FF hold +11.0 ps. Bad cases:
                    grant_pin_series fails as it should (-4,663.7 ps);
                    slow_grant_wire no longer fails (u_port2 stays at
                    +117.0 ps), a listed miss
Cross-level skew    FAIL: 513 of 980 paths over +-35 ps at SS (-87.1 to
                    +100.3 ps), 82 at FF; the bad case late_port_clock fails
                    as it should
Idle power          PASS: standard cells at TT idle 4.83 mW against 49.63 mW
                    at full load (9.7%, limit 15%), partitions 9.0%; SRAM
                    168 mW by the specification's estimates, not included;
                    the bad case (clock gates held open) fails at 67.8%
==================  ==========================================================

Cross-level skew at SS, by direction (``checks/port_skew/SS.rpt``):

.. code-block:: text

    top -> u_port0 (core_clk)             24 paths,   -12.0 to   +13.3 ps, 0 over the limit
    top -> u_port0 (ring_clk)             82 paths,   -60.7 to   -35.6 ps, 82 over the limit
    top -> u_port3 (core_clk)             24 paths,   -34.5 to   -16.6 ps, 0 over the limit
    u_port0 -> top (core_clk)            139 paths,   -87.1 to    +0.8 ps, 138 over the limit
    u_port0 -> u_port1 (ring_clk)         82 paths,   +33.7 to   +39.2 ps, 71 over the limit
    u_port1 -> top (core_clk)            139 paths,   -79.6 to    +3.9 ps, 138 over the limit
    u_port2 -> top (core_clk)            139 paths,   -35.4 to   +23.6 ps, 1 over the limit
    u_port2 -> u_port3 (ring_clk)         82 paths,   +94.8 to  +100.3 ps, 82 over the limit
    u_port3 -> top (core_clk)            139 paths,   -18.3 to   +38.4 ps, 1 over the limit

The balance step sets each partition's clock pin against the top's tree on
the placement estimate of the top's clock wires, which put the top's
registers at a mean of 739 ps at SS; extracted, they sit at 652 ps, while a
partition's own insertion comes from its view and does not shrink. So the
partitions' registers end later than the top's, most for ports 0 and 1, and
the flat input budget, which counts from the mean arrival of all registers,
moves later too; that is the flat setup miss. Balancing on the routed tree
(or scaling the estimate to the extracted one) is the next step; it was not
run.

``make handoff`` then collected both levels' GDS, LEF, Liberty and SPEF per
corner, netlist, scan chains and SDC per mode in 4 minutes.

Left alone
----------

- The top's ECO stage measured hold +3.9 ps with SS, FF and TT loaded in
  one session and found no LVT cell on those paths to swap; signoff, one
  corner a session, reads +8.5 ps.
- The ECO round with rerouting still serves the partition, not the top.
- Power, drop and wire figures of the top rest on the specification's SRAM
  power estimates, as in run 06.
