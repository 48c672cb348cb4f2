Run 01: first synthesis and the slot-store bank count
=====================================================

Both levels were synthesized at full size through OpenROAD-flow-scripts on the
platform copy without SLVT (``make synth-port synth-top``), with the RTL of
commit e5f222b. The partition was then synthesized again with ``SLOT_BANKS``
set to 6 and to 8 (``VERILOG_TOP_PARAMS``), with the same settings, to choose
the bank count.

==========================  =========  ==========  ============  ========
Netlist                     Instances  Registers   Cell area     Macros
==========================  =========  ==========  ============  ========
fgdmx_port, 4 banks         15,611     3,817       2,135 um2     10
fgdmx_port, 6 banks         16,576     3,947       2,228 um2     12
fgdmx_port, 8 banks         16,989     4,061       2,301 um2     14
fgdmx_top, own logic        28,968     6,368       3,841 um2     2
==========================  =========  ==========  ============  ========

Instances count every cell of the netlist with the macros. The estimates are
24,000 instances per partition and 13,000 at the top, as placed.

Choice of ``SLOT_BANKS``
------------------------

Every bank count leaves the partition short of its estimate, and eight banks
would come nearest. We keep four banks. Each further pair adds two macros of
16.72 x 84 um (2,809 um2) but only about 700 cells, so the count moves little
while the outline grows. Four pairs side by side need a row of about 182 um,
and the partition at 54% utilization and 1.2:1 is about 140 um wide, so eight
banks cannot keep the bank row along the south edge that the floorplan uses.
Six banks also have a fault at the wrap of the 27-bit slot number, because
2^27 is not a multiple of 768 (see the specification, Memories). With four
banks the design has the 42 macros of the plan.

The partition's count stays 8,400 below the estimate at synthesis and about
4,000 below it as placed (run 02). The top is 2.2 times its estimate. Its merge
holds eight words of 137 bits per link plus input and output registers, 5,544
flops together, and each stored bit costs a flop and a hold multiplexer, so the
merge alone maps to about 21,000 cells. The top stays within the sign-off
limit of 1.5 times 26,000 cells for the synthesized netlist.
