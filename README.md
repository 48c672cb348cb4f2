# Musi-FGDMX

Musi-FGDMX is a four-port fine-grain OTN slot demultiplexer. Each port takes a
post-FEC OTU4 line stream as 128-bit words, locks to the fine-grain multiframe
in the OPU4 payload, checks every slot's byte count and CRC, and delivers the
bytes of up to 512 clients per port as 128-bit client words on four
valid/ready links. A time-shared sigma-delta pacer grants each of the 2,048
clients its credit, and a byte-serial configuration ring threads every level.
The design is built in ASAP7 with RVT and LVT cells only at 873.5 MHz. The
partition `fgdmx_port` is hardened once and placed four times in the top
`fgdmx_top`, with 42 SRAM macros in all.

![Routed top level, run 20](runs/img/20_fgdmx_top_final.png)

The design is **not signed off**. Run 20 is the third layout of the
present RTL, in which the partition's register block cancels a context
access that a ring reset withdraws (`runs/20_south_band.rst`). Its top has
a band of rows under `u_port3`, so that every partition's clock, reset and
scan pins get buffers beside them, and 8.64 um channels. `make signoff` of
031b02b gives "SIGNOFF PASS" at both levels, on the partition of run 19.
The top's setup is +8.5 ps at SS and its hold
+8.6 ps at FF. Flat timing of both netlists passes (func/SS setup +6.5 ps)
but for its bad case `slow_grant_wire`, and the own checks of the
floorplan, the SLVT count, scan shift, the four-state runs and idle power
pass, each with its bad cases failing. The clock skew between the levels
fails: `u_port0`'s word registers into `u_merge0` reach -66.9 ps at SS,
and the ring pairs from the top into `u_port0` +47.3 ps at FF, against the
project's 35 ps. The finished top also carries 78 router markers (42 of
them shorts) from its ECO round, which sign-off's sampled deck did not
meet. Release 1.0 is commit 4e2f1c8 (`runs/release_1.0.rst`), on the RTL
before the cancel, and its hand-off views come from run 12's routed
databases (`make handoff`, `doc/integration.rst`). No hand-off of the
present RTL has been made.

The RTL is frozen at commit 3d27555. Later RTL changes need a reason from a
report, a review or a failing test. Two have been made since. The ring node's
request toggle is cleared under the hold ahead of the ring reset, because the
four-state netlist runs of both levels failed on it (the old clear was mapped
as QN | ~QN, which never leaves X; see `signoff/pending` of run 07 and
`tests/xprop/README.md`). The partition's register block cancels a context
access that the ring node withdraws under a ring reset before the
justification stage has taken it (commit 5e756c4), because the bench run
`ring_drop` showed the next request answered with the dropped one's result,
not carried out, or never answered. Runs 18 and 19 are layouts of that RTL.
The measured figures at freeze (run 06) and on the signed-off layouts (run 07):

| Level | Cell area | Placed cells | Core | Die | Utilization |
|---|---|---|---|---|---|
| `fgdmx_port` | 2,434 um2 | 16,344 | 138.24 x 112.32 um | 142.56 x 116.64 um (1.22:1) | 53.8% after scan stitching |
| `fgdmx_top`, run 06 | 4,624 um2 | 30,560 (95,936 with the partitions) | 232.42 x 498.96 um | 236.74 x 503.28 um | no target; channels 10.8 um |
| `fgdmx_top`, run 07 | 4,679 um2 | 31,172 (96,548 with the partitions) | 232.42 x 498.96 um | 236.74 x 503.28 um | no target; channels 10.8 um |

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), each
on the RTL and flow of the commits that its record names. Runs 18 to 20
are the present RTL (record commits 181f8b7, 20b1a2a and 031b02b, run 20's
partition being run 19's); every older run
is of the RTL before the register block's cancel, which is why rows that name only older runs
describe the layout as it was then. Run 06 is 2579fb7,
run 07 is cd47cf1
(RTL 3d27555; its partition is run 06's), run 09 is 7fa1a2c (present RTL,
layouts of the second `make signoff` of that run), run 11 is 331ae00
(present RTL) and run 12 is 4e2f1c8, whose top was rebuilt from its clock
tree on run 11's partition and placement. Run 14 is 6de4298, one `make
signoff` from an empty build, and gave run 12's figures in every row that
names both. Run 15 is a1d329e moved to 6e6c09c before the top's ECO
stage; its top failed the skew check and gives no row here. Run 16 is
d0ad2e6 in run 14's build folder, with the top's ECO round. In rows naming
14 and 16 the top's figures are run 16's, after the round; rows naming
only 12 and 14 were not changed by the round's records and keep run 14's
figures (run 16's own are in `runs/16_eco_round.rst`). Run 17 (4e8293a, one `make signoff` from an empty build)
rebuilt both levels: its partition figures are run 14's, and its top's
are in `runs/17_clean_run.rst` (setup +21.2 ps, hold +11.8 ps at FF, port skew
26.8 ps, flat skew SS -27.7 to +19.2 ps, FF -29.8 to +34.0 ps). The partitions of
runs 09 to 14 and 16 are the same layout with the same figures; run 15's
differs.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 873.5 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | partition WNS +37.0 ps, hold +11.1 ps (FF); top WNS +8.5 ps, hold +8.6 ps (FF) after the ECO round and the last flavour swap. Flat timing of both netlists: func/SS setup +6.5 ps, hold +18.2 ps (SS) and +5.7 ps (FF), shift/SS setup +328.9 ps (run 18: func/SS -4.7 ps) | 20 (18) |
| Ring clock 100 MHz, asynchronous; scan shift 100 MHz | shift mode: partition +675.3 / +23.9 ps, top +328.9 / +16.1 ps (setup / hold at SS); crossings pass at both levels | 20 |
| Line input 460 ps, client output 570 ps, ring I/O 4.5 ns | in the SDC from the mean clock arrival; scan ports in func keep 200 ps outside; sdc passes at both levels | 09 |
| Sustained line rate, one word per cycle per port (`bench_line_words_per_kcycle` at least 1,000) | 1,000 on the slowest port, `+test=workload` | 20 |
| Partition 54% utilization, 1.2:1 | 53.8% of the free area after scan stitching at freeze (run 06), core 138.2 x 112.3 um, die 1.22:1 | 06, 09 |
| Top: channels at most 12 um, partitions stacked west in port order | channels of 8.64 um and a 6.48 um band of rows under port 3, ports 0 to 3 north to south (floorplan check on the final top) | 20 |
| Layers: partition M1 to M5, top to M7, M8 and M9 power only | routed so, 0 DRC in sign-off's windows and LVS pass at both levels; the top's router ended its ECO round with 78 markers, 42 of them shorts (`runs/20_south_band.rst`) | 20 |
| Static IR drop 2.5% per rail (0.5% partition, 2.0% top) | partition 0.34%; top 1.46% (SRAM power is the specification's estimate) | 20 |
| Slew 0.32 ns, clock slew 60 ps at TT | no pin over either limit at either level (run 19: the top's `test_mode` pin under `u_port3` at 385.2 ps). Clock slew partition 46.6 ps, top 39.3 ps | 20 (19) |
| Port skew 57.2 ps | partition 20.5 ps, top 24.7 ps (SS); between registers of the two levels, flat, -66.9 to +25.4 ps at SS (56 pairs from `u_port0` into `u_merge0` over) and -40.7 to +47.3 ps at FF (85 over, the 82 ring pairs from the top into `u_port0` among them) against the project's +-35 ps: **fails** (run 19: 82 over at FF; run 17 passed) | 20 (19, 17) |
| SLVT instances: zero | 0 in both final netlists | 20 |
| Idle power at most 15% of full load | 9.6% on the routed design (standard cells at TT, 4.80 of 50.19 mW; SRAM power left out) | 20 |
| Full scan, chains of at most 400 flops | every flop on a chain: 16 chains in the partition (longest 270), 88 at the top (longest 325, 20,264 flops), all shifted by the project's scan run | 20 |
| Coverage 90% of lines and branches | top 99.6% of lines and 99.5% of branches; partition 99.4% and 99.4% | 20 |
| Mutation check (26 of 30, 14 of 20) | top 27 of 30 and 17 of 20 caught; partition 27 of 30 and 16 of 20 | 20 |

## Using it

The project needs the installed tools OpenROAD, OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout's
Python module and OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench with coverage, mutants and planted faults, proofs of the surviving mutants, the partition's flow through placement, four-state runs on both synthesized netlists, `signoff run --early` at both levels, and the floorplan check with its bad cases |
| `make final` | both levels from synthesis to the routed database, netlist and GDS |
| `make signoff` | both levels from synthesis, a full `signoff run` of each and every own check, with independent parts side by side (198.5 minutes on 15 cores from an empty build in run 17); the checks that read the top's sign-off netlist and SPEF take them from a run of signoff's parasitics check alone, beside the full run, and the target fails unless the two agree; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make mutant-diff` | the top and copies with the surviving mutants 7, 94 and 107 run side by side from the same stimulus, every output compared in every cycle, with bad cases that must differ (about 8 minutes; `tb/README.md`) |
| `make eco-late-top` | the last flavour swap on the top's ECO stage database, in `build/fgdmx_top_late`, which the top's finish stage takes |
| `make eco-round-top` | a further ECO round on a copy of the top after its ECO stage, in `build/fgdmx_top_eco`: repair to `ECO_HOLD_MARGIN_PS` (9 unless given), then a route of the changed nets that keeps every other net's wires; the top's ECO stage ends with the same round |
| `make own-checks` | the project's own checks of the final layouts: floorplan, SLVT count, flat timing and skew across the levels, scan shift, four-state and idle-power simulations, each with its bad cases |
| `make handoff` | each level's routed database, GDS, LEF, Liberty and SPEF per corner, netlist, scan chains and stand-alone SDC per mode and corner in `build/handoff`, with a manifest of sizes and checksums (`doc/integration.rst`) |
| `make reports` | after `make signoff`: SLVT count, idle power beside signoff's power figure, SRAM power estimates and clock arrival per register group, in `build/reports` |
| `make synth-port`, `place-port`, `scan-port`, `cts-port`, `route-port`, `finish-port`, `abstract-port` | one stage of the partition; the same with `-top` |

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what chip integration needs is in `doc/integration.rst`. The bench and its
surviving mutants are described in `tb/README.md`.

## Open items

- Run 20's layouts fail the project's skew check (`runs/20_south_band.rst`,
  `signoff/pending`). `u_port0`'s clock enters 20 to 27 ps later than the
  other partitions' at SS, behind two delay buffers of the balance step,
  while `u_merge0`'s tree came out the earliest of the merge slices; the
  clock trim can only delay a group and ran out of levels on `u_merge0`.
  The ECO round's route then fell back to routing every net in its guides,
  clock nets included, and the ring pairs into `u_port0` moved from the
  +26.1 ps that the trim predicted at FF to +47.3 ps. The band of rows
  under `u_port3` mended run 19's failures there (its ring pairs, and the
  `test_mode` slew).
- The top's ECO round in run 20 stopped on a pin without an access point
  (DRT-1231), and both its pass on the named nets and its route of every
  net ended on the same 78 markers: 42 shorts, 21 end-of-line keep-outs
  and 15 spacing markers, some in the band under `u_port3` on M5 to M6.
  The stage went on, so the finished top carries them. Sign-off's deck ran
  on 245 of 1,224 windows and found none, and its routing check passes.
  The stage should fail with markers left.
- The stages from the clock tree on read the SDC again whenever their
  parasitics change, since it picks the register from which the port
  budgets count as it is read: read before the extraction, run 18's ECO
  session read setup 12 ps better than the finished top. At the top, the
  maximum input delays are raised to the mean over both levels' registers
  at SS (`flat_offset` in `flow/scripts/setup.tcl`), from the partition's
  mean clock latency at five transitions on its clock port, which its views
  carry. On run 20 the flow's last session read +0.3 ps where flat timing
  read +6.5 ps (run 19: -1.4 and +7.8 ps); that difference was not traced.
- The flat-timing check's bad case `slow_grant_wire` does not fail, a
  listed miss since run 08: the net it scales at port 2's grant pin is a
  1 fF stub, so fifty times it leaves slack (`signoff/pending`). Shift mode
  read -0.7 ps at FF until the check opened the clock gates. OpenSTA passes
  no rising edge through a kit ICG cell whose SE is held at 1, so 18,143
  register clock pins of the flat design had no clock in shift mode. The
  check now disconnects the gates' SE in that mode only, and stops when a
  register clock pin lacks either clock edge (bad case `gates_held_open`).
- The partition's ECO stage repairs slew and capacitance to 30% under the
  limits, may run a second round, and puts a buffer among the loads of each
  wide net whose extracted slew is over 85% of the limit, which
  repair_design leaves alone because it judges on its own wire estimate. In
  run 19 (whose partition run 20 reuses) it split one scan-enable net and ended with 290.2 ps against 320
  ps in one round for hold (20.4 minutes), routing every net again. The
  top's ECO stage does not split nets so.
- The top's ECO stage ends with a round of sizing and buffer insertion
  to a hold margin of 9 ps, routed with every untouched net's wires kept
  (`flow/scripts/7_eco_route.tcl`), and falls back to a route of every net
  in its guides when that stops. The nets that keep their wires lose
  the clock tree's non-default rule for that route only, and after its
  first pass only marker passes run. In run 19 the round added or resized
  129 cells and routed 250 nets to 0 markers in 31.1 minutes (first pass
  12.6 minutes with 991 markers, then a marker pass of 16.1 minutes; run
  18: 29.6). Filler is placed before that route, and
  with more than 100 markers the first marker pass visits the whole die
  again. On a saved round without filler the route ended 33 s after its
  first pass (`runs/17_clean_run.rst`), so filler after the kept-wire route
  is the next step, not yet tried on the stage.
- The top's last flavour swap (`eco-late-top`) works to 3 ps over
  sign-off's setup uncertainty on the round's database; in run 20 it swapped
  one buffer to LVT.
- Mutant 107 of the top's draw is proved to change no output of the pacer
  in functional mode under a bound: a request to the pacer that a ring
  reset drops has lasted at least 7 core cycles (the proof needs 6). The
  bound is proved on the ring head for the specification's two clocks, with
  both resets asserted at power-up and no metastability modelled. The proof
  also rests on a hand-read step between its two counting proofs
  (`tb/README.md`). Its checks add about 7 minutes to the proofs in
  `make ci`, where 3 were set. The integration notes now state that both
  resets are asserted at power-up, as the bound's proof assumes.
  Mutants 7, 11, 28, 94 and 100 are proved to change no output that the
  interface defines. The proof of mutant 7 assumes the specification's two
  clock periods and models no metastability.
- Release 1.0 (commit 4e2f1c8) is declared with the flat-timing miss of
  that time (shift/FF -0.7 ps, before the check opened the clock gates), and
  its hand-off comes from run 12's routed databases (`make handoff`,
  `make handoff-tables`, `make reports`; `runs/release_1.0.rst`). Copies of
  the SLVT, idle-power and SRAM-power reports and of the hand-off manifest
  are in `runs/reports`.
- The hand-off SDC of shift mode, read in OpenSTA, leaves the 3,060 gated
  flops of the partition and 5,869 of the top without a clock, for the same
  reason (`make handoff-sdc`, run 12); in func every flop has a clock.
- The top's own logic is 2.4 times its estimate of 13,000 instances, mostly
  the merge buffers (runs 01 and 07; see the specification's planned and
  measured size).
