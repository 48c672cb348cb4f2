Run 13: both levels from an empty build on one commit
=====================================================

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``
on a clean clone of commit dd3aa64, started at 09:45 UTC. Both levels ran
at 8 threads (``NUM_CORES`` and ``TOP_CORES``), the partition's
``signoff run`` at ``-j 4`` beside the top's flow. No stage was taken from
an earlier build: the platform copies, both syntheses and every stage of
both levels were made in this run. It is the first such run since the
fixes of runs 11 and 12 and the flat-timing change of a979a22.

An earlier attempt at the same run, on c9cd07f and then 2bba272, lost its
build folder with the machine it ran on while the top's sign-off was going,
so none of its figures are used.

This record was written while the top's sign-off run was still going. The
top's verdict, the own checks that read the top's final layout and SPEF,
and the top's rows of ``runs/signoff.csv`` are therefore not in it, and
the run did not finish (below).

Partition
---------

::

   SIGNOFF PASS fgdmx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   XPROP PASS fgdmx_port netlist: 6518 samples, 0 unknown, 6 ring responses, 10 client words, ID 46470200, STATUS 00000001

Its figures are those of runs 09 to 12 to the digit, from its own
``report.json``: setup +23.6/+132.3/+195.9 ps and hold +20.6/+17.1/+10.6 ps
(SS/TT/FF, func; shift the same), port skew 24.6 ps at SS, clock slew 50.0
ps at TT, static drop 0.34%, 16,112 placed cells, 2,397.9 um2 of standard
cells, 80.1 mW, 0 DRC violations, 99.4% of lines and branches. The
partition's rows that ``--record`` wrote into ``runs/signoff.csv`` are the
same as the rows there before. The partition's ECO round found hold at 6.5
ps against its 10 ps margin, added or resized 398 cells and routed every net
again in its guides (38.2 minutes, 0 router markers), which left hold at
10.6 ps and setup at 34.3 ps on the stage's own extraction.

Top
---

Global routing had no overflow and detailed routing ended with 0 markers. The ECO
stage read, before any change:

::

   before: setup 17.7 ps, hold 7.5 ps, slew 292.3 ps (limit 320.0, 0 pins over), 0 pins over capacitance,
   clock slew at TT 43.9 ps at u_pacer.grant_client[1]$_DFFE_PP_/CLK (0 pins over 52 ps)

These are run 12's figures to the digit. The clock trim then found the same 980 pairs between the levels, worst 33.5
ps at SS and FF, and swapped ``u_merge2``'s and ``u_merge0``'s buffers as in
run 12:

::

   u_merge2               level 1, 14 buffers to RVT: worst pair 33.5 ps, 9.4 ps beyond the goal; setup 13.9, hold 6.3, clock slew 30.7
   u_merge0               level 1, 10 buffers to RVT: worst pair 33.5 ps, 6.0 ps beyond the goal; setup 19.3, hold 7.0, clock slew 33.1

It tried ``u_merge3`` and ``u_pacer`` as well and swapped 34 buffers in all,
as in run 12, which left setup at 17.3 ps and hold at 7.9 ps on its
reading. The swap session had nothing to do. The finish stage's timing
report on its own extraction reads setup +21.5 ps and hold +23.8 ps at SS,
and hold +7.5 ps at FF, the figures of run 12's sign-off. The final top has
31,549 standard cells with 4,728.3 um2 (fillers, taps and decaps left out),
as in run 12.

The finish stages' layout pictures are byte for byte those of run 12's top
(``img/12_fgdmx_top_final.png``) and run 09's partition
(``img/09_fgdmx_port_final.png``), so no new picture was added.

Stage times
-----------

Seconds, from ``logs/times.txt`` of each level, 8 threads:

===================  ==============  ===============
Stage                ``fgdmx_port``  ``fgdmx_top``
===================  ==============  ===============
synthesis            38              43
floorplan            11              15
power grid           10              28
placement            178             1,077
scan                 22              89
clock tree           89              1,465
route                2,608           7,220
ECO                  2,433           1,066
finish               100             222
timing views         197             n/a
``signoff run``      2,521           not finished
===================  ==============  ===============

The partition's route and ECO stages ran beside CI of dd3aa64 (26
minutes), and the top's placement and clock tree beside the partition's
sign-off run. The top's route ran beside a 4-thread test on a copy of the
partition's routed database. The top's clock tree stage includes the balance
step.

What failed or went unchecked
-----------------------------

- The top's ``signoff run`` and the views run of its parasitics check had
  not ended when this record was written, so the top has no verdict from
  this run. Run 12's top, whose ECO and finish reports and final
  picture this run repeated, passed.
- The own checks on the top's final layout and SPEF (floorplan, SLVT count,
  scan shift, flat timing with its bad cases, skew between the levels,
  idle power, four-state run on the top's netlist) were not run on this
  run's layouts. Their last results are run 12's, with the flat-timing
  figures of ``signoff/pending``.
- So the clean run that the sign-off plan asks for is not yet complete,
  and the design is not signed off.

After this record was committed, the run ended at 15:31 UTC with
``SIGNOFF PASS fgdmx_top: 30 passed`` (setup +21.5 ps, hold +7.5 ps) and
every own check passing, apart from the flat-timing bad case
``slow_grant_wire``, so it exited with status 2. Its build folder and logs
were lost with the machine before they could be copied into this record,
so run 14 (``14_clean_run.rst``) repeats the run and stands as the record.
