Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold is
the worst hold slack, overflow is from global routing, and area is the
standard-cell area. Each row's record is the file of that number.

===  =======  ==========  ============  =========  =======  =======  ========  =====  ==========
Run  Commit   Level       Stage         WNS (ps)   TNS      Hold     Overflow  DRC    Area (um2)
===  =======  ==========  ============  =========  =======  =======  ========  =====  ==========
01   e5f222b  fgdmx_port  synthesis     n/a        n/a      n/a      n/a       n/a    2,135
01   e5f222b  fgdmx_top   synthesis     n/a        n/a      n/a      n/a       n/a    3,841
02   d47c2a2  fgdmx_port  placement     +46.3      0        +19.0    3,116     n/a    2,644
02   d47c2a2  fgdmx_top   placement     +2.5       0        +47.8    0         n/a    4,651
03   0579f5d  both        bench         n/a        n/a      n/a      n/a       n/a    n/a
04   fd8b381  fgdmx_port  signoff       +26.0      0        +3.3     0         0      2,374
04   fd8b381  fgdmx_top   signoff       -0.003     -0.003   -10.0    0         0      4,697
05   d8a8a8a  both        synthesis     n/a        n/a      n/a      n/a       n/a    n/a
06   2579fb7  fgdmx_port  signoff       +86.3      0        +10.8    0         0      2,434
06   2579fb7  fgdmx_top   route         -3.7       -3.7     -18.2    0         0      4,624
07   cd47cf1  fgdmx_port  signoff       +86.3      0        +10.8    0         0      2,434
07   cd47cf1  fgdmx_top   signoff       +11.9      0        +8.5     0         0      4,679
08   e9686aa  fgdmx_port  signoff       +37.2      0        +10.1    0         0      2,401
08   e9686aa  fgdmx_top   signoff       +8.8       0        +6.0     0         0      4,684
09   7fa1a2c  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
09   7fa1a2c  fgdmx_top   signoff       +18.9      0        +5.6     0         0      4,718
10   5e5f299  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
11   331ae00  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
11   331ae00  fgdmx_top   signoff       +8.5       0        +7.2     0         0      4,729
12   4e2f1c8  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
12   4e2f1c8  fgdmx_top   signoff       +21.5      0        +7.5     0         0      4,728
13   dd3aa64  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
13   dd3aa64  fgdmx_top   finish        +21.5      0        +7.5     0         n/a    4,728
14   6de4298  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
14   6de4298  fgdmx_top   signoff       +21.5      0        +7.5     0         0      4,728
15   6e6c09c  fgdmx_port  signoff       +23.1      0        +10.6    0         0      2,398
15   6e6c09c  fgdmx_top   signoff       +7.2       0        +8.4     0         0      4,752
16   d0ad2e6  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
16   d0ad2e6  fgdmx_top   signoff       +17.8      0        +12.0    0         0      4,736
17   4e8293a  fgdmx_port  signoff       +23.6      0        +10.6    0         0      2,398
17   4e8293a  fgdmx_top   signoff       +21.2      0        +11.8    0         0      4,736
18   181f8b7  fgdmx_port  signoff       +44.0      0        +4.6     0         0      2,418
18   181f8b7  fgdmx_top   signoff       +2.8       0        +9.3     0         0      4,739
19   20b1a2a  fgdmx_port  signoff       +37.0      0        +11.1    0         0      2,419
19   20b1a2a  fgdmx_top   signoff       +3.2       0        +12.0    0         0      4,735
20   031b02b  fgdmx_port  signoff       +37.0      0        +11.1    0         0      2,419
20   031b02b  fgdmx_top   signoff       +8.5       0        +8.6     0         0      4,704
===  =======  ==========  ============  =========  =======  =======  ========  =====  ==========

Hold at placement is before the clock tree. Run 06's top row is its routed
database finished without the ECO stage and judged by a full signoff run.
Run 07 rebuilt only the top; its partition is run 06's, signed off again.
Run 15 started on a1d329e and moved to 6e6c09c before the top's ECO stage.
Run 16 ran in run 14's build folder and made again only the stages whose
inputs d0ad2e6 changed. Run 17 is one make signoff from an empty build of
4e8293a: both levels signed off by signoff run, every own check passing
except the flat-timing check's bad case slow_grant_wire.
Run 08 is one make signoff from an empty build; neither level is signed off
(partition port skew, top slew). Run 09 is one make signoff from an empty
build of 32fc80f that stopped in the top's ECO stage, and the same command
again in that build on 7fa1a2c, which redid the top from its ECO stage; the
partition is signed off and released, the top is open on one slew pin. Run 10 rebuilt
the partition from an empty build with run 09's figures; its top, rebuilt
on d146469, was routed and finished but not judged. Run 11 is one make
signoff from an empty build, its top on 331ae00. Its top was judged by hand
on 1cf6fc9 and is signed off by signoff run (the misses of the project's own
checks are in its record). Run 12 rebuilt the top from its clock tree in a
copy of run 11's build on 4e2f1c8, with run 11's partition, and both levels
pass signoff run and its release bars. Run 13 is one make
signoff from an empty build of dd3aa64. Its partition is signed off by
signoff run; its top row is the finish stage's own timing report on its
extraction, since the top's sign-off had not ended when the record was
written, and its DRC is not known. Run 14 is one make signoff from an
empty build of 6de4298, with both levels signed off by signoff run and
every own check passing except the flat-timing check's bad case
slow_grant_wire; its figures are run 12's. Run 18 is the first layout of
the register block's cancel (RTL of 5e756c4), one make signoff started
five times in one build as the flow was mended, recorded on 181f8b7: both
levels pass signoff run, and the own checks of skew between the levels and
flat timing fail. Run 19 is one make signoff of 20b1a2a, whose stages count
the port budgets as sign-off and the flat check do: the partition is signed
off by signoff run and flat timing passes, while the top fails electrical
on one test_mode pin and the skew check fails on the ring pairs into
u_port3 at FF. Run 20 made the top again from its floorplan, with a band
of rows under u_port3, in a copy of run 19's build, whose partition it
reuses; make signoff of fa08539 and again of 031b02b judged the same
layouts. The skew check fails on u_port0's pairs, and the top's ECO round
left 78 router markers that the kit's deck, run on 245 of 1,224 windows,
did not meet. From run 04 on, WNS and hold are
signoff's worst over the corners (setup at SS, hold at FF) on extracted
parasitics, and DRC is the kit's deck on the GDS.

``signoff.csv`` holds the main figures of the last recorded signoff run of each
level. ``signoff run --record`` writes it, and signoff's record check compares
later runs with it.
