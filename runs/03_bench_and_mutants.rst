Run 03: bench and mutants through the sign-off tool
===================================================

``signoff run signoff/fgdmx_top.toml --only lock,design,bench,mutants -j 4``
as ``make ci`` runs it, on a clean clone of commit 0579f5d. The bench has 11
runs, all at RTL, with Verilator.

=============================  ==========  ===============================
Check                          Result      Figure
=============================  ==========  ===============================
lock                           PASS        2 of 2
design                         PASS        14 of 14
bench                          PASS        all 11 runs
mutants, all modules           PASS        29 of 30 caught (26 needed)
mutants, control logic         PASS        17 of 20 caught (14 needed)
=============================  ==========  ===============================

The workload run gives ``bench_line_words_per_kcycle`` = 1000 on the slowest
port, with every port fully provisioned and a line word in every cycle of the
8,192-cycle window, against the goal of 1,000. The eleven runs take about
18 s of simulation together.

History
-------

The first mutation run (commit b10127b, ten runs) caught 24 of 30 and 14 of 20,
a fail. The survivors showed what the bench did not reach: a core reset with a
request pending at a partition node, the credit clamp with G above 4,096,
software writes of lanes 0 to 2 with slots in flight, more than 256 drops on
one link, and a write to the read-only ``PACER_STATE``. The ``contexts`` run
and the added checks in ``workload``, ``idle``, ``calendars``, ``core_reset``
and ``backpressure`` catch each of them, and each new check was seen failing
on its mutant applied by hand. Four survivors remain in that draw, and we found
no input sequence that shows them at the pins:

- the top's drop counter carry of byte 2, which the next drop always corrects
  before anything reads it;
- the pacer's grant client and total loading while the grant is not valid,
  which the partitions ignore;
- an extra pacer configuration memory access after the sweep, which the
  context's own write-back undoes two cycles later;
- the data of a calendar read refused while a switch is pending, which the
  interface leaves undefined.

The same bench found one RTL fault before the first mutation run. A
``PACER_FILL`` after a single pacer read was never answered, because the
pacer's gate closed with its served flag still set. The gate now stays open
until that flag and the fill count have cleared (commit b10127b).

The same ``make ci`` passed as a whole in 20 minutes on that clone: the
partition's flow through placement, ``signoff run --early`` on the placed
partition and on the top's netlist (sdc, constrained and exceptions passing),
and the floorplan check, which failed on each of its nine bad cases and passed
on the placed partition with the utilization miss pending.
