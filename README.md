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

![Routed top level, run 07](runs/img/07_fgdmx_top_final.png)

The design is **not signed off** at its present RTL. Run 07 (RTL 3d27555,
flow cd47cf1) passed every check of `signoff run` at both levels, but the
ring node has changed since (below), and run 08, one `make signoff` from an
empty build of commit e9686aa, failed signoff's port skew at the partition
(76.3 ps at SS against 57.2 ps) and its slew limit at the top (0.509 ns on
the scan-enable tree against 0.32 ns). Commit 735c72c has the fixes for both,
each shown on a partial rebuild but not yet in a full run. The project's own
checks and every miss are listed below and in `signoff/pending`.

The RTL is frozen at commit 3d27555. Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: the ring node's
request toggle is cleared under the hold ahead of the ring reset, because the
four-state netlist runs of both levels failed on it (the old clear was mapped
as QN | ~QN, which never leaves X; see `signoff/pending` of run 07 and
`tests/xprop/README.md`). The measured figures at freeze (run 06)
and on the signed-off layouts (run 07):

| Level | Cell area | Placed cells | Core | Die | Utilization |
|---|---|---|---|---|---|
| `fgdmx_port` | 2,434 um2 | 16,344 | 138.24 x 112.32 um | 142.56 x 116.64 um (1.22:1) | 53.8% after scan stitching |
| `fgdmx_top`, run 06 | 4,624 um2 | 30,560 (95,936 with the partitions) | 232.42 x 498.96 um | 236.74 x 503.28 um | no target; channels 10.8 um |
| `fgdmx_top`, run 07 | 4,679 um2 | 31,172 (96,548 with the partitions) | 232.42 x 498.96 um | 236.74 x 503.28 um | no target; channels 10.8 um |

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), each
on the RTL and flow of the commits that its record names: run 06 is commit
2579fb7, run 07 is cd47cf1 (RTL 3d27555; its partition is run 06's), and run
08 is e9686aa (present RTL). The table keeps the signed-off layouts of run 07.
Run 08 is not signed off: partition setup +37.2 ps and hold +10.1 ps, top
setup +8.8 ps and hold +6.0 ps, but partition port skew 76.3 ps (limit 57.2)
and top slew 0.509 ns (limit 0.32) fail (`runs/08_clean_run.rst`). Every row
that run 08 does not meet, and every own check that fails, is under Open
items below.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 873.5 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | signed off at both levels: partition WNS +86.3 ps, hold +10.8 ps (FF); top WNS +11.9 ps (a scan output; +18.9 ps on register paths), hold +8.5 ps (FF) | 06, 07 |
| Ring clock 100 MHz, asynchronous; scan shift 100 MHz | shift mode: partition +696.3 / +23.3 ps, top +246.3 / +23.7 ps (setup / hold at SS); crossings pass at both levels | 07 |
| Line input 460 ps, client output 570 ps, ring I/O 4.5 ns | in the SDC from the mean clock arrival; scan ports in func keep 200 ps outside; sdc passes at both levels | 07 |
| Sustained line rate, one word per cycle per port (`bench_line_words_per_kcycle` at least 1,000) | 1,000 on the slowest port, `+test=workload` | 07 |
| Partition 54% utilization, 1.2:1 | 53.8% of the free area after scan stitching (56.6% on the final layout), core 138.2 x 112.3 um, die 1.22:1 | 06, 07 |
| Top: channels at most 12 um, partitions stacked west in port order | channels of 10.8 um, ports 0 to 3 north to south (floorplan check on the final top) | 07 |
| Layers: partition M1 to M5, top to M7, M8 and M9 power only | routed so, 0 DRC and LVS pass at both levels | 07 |
| Static IR drop 2.5% per rail (0.5% partition, 2.0% top) | partition 0.34%; top 1.57% VDD and 1.55% VSS (SRAM power is the specification's estimate) | 06, 07 |
| SLVT instances: zero | 0 in both final netlists | 07 |
| Idle power at most 15% of full load | 9.7% on the routed design (standard cells at TT; SRAM power left out) | 07 |
| Full scan, chains of at most 400 flops | every flop on a chain: 16 chains in the partition (longest 270), 88 at the top (longest 325), all shifted by the project's scan run | 07 |
| Coverage 90% of lines and branches | 905 of 909 lines, 408 of 410 branches | 07 |
| Mutation check (26 of 30, 14 of 20) | 27 of 30 and 17 of 20 caught (top) | 07 |

## Using it

The project needs the installed tools OpenROAD, OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout's
Python module and OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench with coverage, mutants and planted faults, proofs of the surviving mutants, the partition's flow through placement, four-state runs on both synthesized netlists, `signoff run --early` at both levels, and the floorplan check with its bad cases |
| `make final` | both levels from synthesis to the routed database, netlist and GDS |
| `make signoff` | both levels from synthesis, a full `signoff run` of each and every own check, with independent parts side by side (about four hours on 15 cores); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make mutant-diff` | the top and copies with the surviving mutants 7, 94 and 107 run side by side from the same stimulus, every output compared in every cycle, with bad cases that must differ (about 8 minutes; `tb/README.md`) |
| `make own-checks` | the project's own checks of the final layouts: floorplan, SLVT count, flat timing and skew across the levels, scan shift, four-state and idle-power simulations, each with its bad cases |
| `make handoff` | each level's routed database, GDS, LEF, Liberty and SPEF per corner, netlist, scan chains and stand-alone SDC per mode and corner in `build/handoff`, with a manifest of sizes and checksums (`doc/integration.rst`) |
| `make reports` | after `make signoff`: SLVT count, idle power beside signoff's power figure, SRAM power estimates and clock arrival per register group, in `build/reports` |
| `make synth-port`, `place-port`, `scan-port`, `cts-port`, `route-port`, `finish-port`, `abstract-port` | one stage of the partition; the same with `-top` |

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what chip integration needs is in `doc/integration.rst`. The bench and its
surviving mutants are described in `tb/README.md`.

## Open items

- Run 08 (one `make signoff` of commit e9686aa from an empty build) is not
  signed off: the partition's port skew read 76.3 ps at SS against 57.2 ps
  (two registers with a lone-sink buffer of their own), and the top's slew
  0.509 ns on the scan-enable tree against 0.32 ns (the route stage's repair
  left the constant net alone). Both fixes are in 735c72c and have been
  shown on partial rebuilds only. A clean run of that commit is next.
- The project's cross-level skew check finds 386 of 980 port paths beyond
  its 35 ps at SS in run 08 (513 in run 07), and flat timing misses hold by
  2.9 ps at FF (setup now passes at +11.0 ps). The top's clock wires are now
  estimated on M7, which tracks the extracted tree's mean within 6 ps, but
  the partition pins and the merge slices still land up to about 30 ps off
  their targets once extracted. The records are `runs/08_clean_run.rst` and
  `signoff/pending`.
- The top's ECO stage swaps cell flavours only. The cause of its failed
  incremental route (an extraction in the same session rewrote every wire)
  is fixed, but a round of the router still visits the whole die three
  times, about an hour, and on the partition a route of the touched nets
  alone stopped on pin access. A metal ECO of the top that converges in
  minutes is still open.
- Mutants 7 and 107 of the top's draw rest on an argument and on bounded
  side-by-side runs against the real design that showed no difference at
  any pin (`make mutant-diff`); they are not proved. Mutants 11, 28, 94 and
  100 are proved to change no output that the interface defines
  (`tb/README.md`).
- Release 1.0 waits for a signed-off run; the hand-off scripts, the
  integration notes and the report generators are in place and were tried on
  run 07's databases.
- The top's own logic is 2.4 times its estimate of 13,000 instances, mostly
  the merge buffers (runs 01 and 07; see the specification's planned and
  measured size).
