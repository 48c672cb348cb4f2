Run 02: both levels placed at 873.5 MHz
=======================================

``make place`` at commit d47c2a2 (RTL of e5f222b, ``SLOT_BANKS`` = 4) took
both levels from synthesis through the floorplan, the power grid and
placement with the scan flops swapped in, then wrote the partition's abstract
(LEF and one Liberty view per corner) and placed the top with it. Timing is
at SS (0.63 V, 100 C) with the functional SDC, 5% derates, 10% on the SRAM
views and 35 ps of setup uncertainty, on placement parasitics and ideal
clocks. The tool threads were pinned at 6.

==================  ===============  ===============
Figure              fgdmx_port       fgdmx_top
==================  ===============  ===============
Core                144.3 x 121.0    238.5 x 533.5
Die ratio           1.19 : 1         n/a
Placed cells        20,046           35,771
Cell area           2,644 um2        4,651 um2
Utilization         40.0%            n/a
Worst setup slack   +46.3 ps         +2.5 ps
Setup TNS           0                0
Worst hold slack    +19.0 ps         +47.8 ps
Global route        3,116 overflow   0 overflow
SLVT cells          0                0
==================  ===============  ===============

Utilization is standard-cell area with taps over the free rows, which the
floorplan cuts back around the macros, their halos and the pin channels. The
top's cell count is its own logic, with the four partitions as blocks.

What decided the floorplan
--------------------------

The first partition outline, 138.7 x 116.6 um, placed at 51.8% with +54.6 ps,
but a trial global route overflowed by 8,745, about three times as much as the outline
now kept. The congestion report names the read data of the banks
(``u_bank.rd_out``) on M2 near the bank pins:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:u_justify.u_slot_store.g_bank\[1\].u_bank.rd_out\[27\]
     comment: capacity:0 usage:1 overflow:1

Every macro pin of the partition is on M4 at one edge, and with signals on M2
to M5 only the 1,068 pins of the banks and the 990 of the small macros reach
the logic through the pin channels and the strips beside them. The outline was
widened to give those strips about 16 um, which leaves placed utilization at
40%, below the specification's 54% (listed in ``signoff/pending``). The trial
global route of the kept outline still overflows by 3,116 on M2 to M5, so
routing the partition needs more of that work (wider pin channels or the bank
pins spread along the channel).

The top has no congestion. Its worst path is the merge's ``client1_ready``
into the buffer write enables (570 ps outside, +2.5 ps). The forwarded update,
the first path we timed, closes with margin: from the used total of one slot
to the next slot's used total it has +337 ps.

.. code-block:: text

   Startpoint: u_justify.used_c9[6]$_DFF_P_
   Endpoint: u_justify.used_c9[0]$_DFF_P_
           337.3   slack (MET)

Static drop at placement
------------------------

The flow's own estimate at placement (cells at SS with default activity, SRAM
power from the specification's estimates, so every figure here is an
estimate) is 0.21% (VDD) and 0.23% (VSS) inside the partition against its
0.5% share. At the top the cells drop 0.42% and 0.54%, and the partitions'
feed points 2.01% and 2.03%, just over the 2.0% share. That analysis puts each
partition's whole current on one node of the top grid, which overstates the
drop there, so the figure shows that the top grid needs a closer look (finer
bumps or straps over the partitions), not that it is out of budget.
``signoff run`` ir at both levels will give the figure that counts.

What was not run
----------------

No clock tree, routing or sign-off run was made on this placement. Hold is
before the tree and means little. The floorplan check passes with the
utilization miss listed as pending.

.. image:: img/fgdmx_port_place.png
   :width: 45%

.. image:: img/fgdmx_top_place.png
   :width: 25%
