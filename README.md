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

Both levels are **signed off**: `signoff run` says SIGNOFF PASS on every
check of the partition `fgdmx_port` (28 checks) and of the top `fgdmx_top`
(30 checks), on the layouts that `make final` builds (run 07, flow of commit
cd47cf1). The project's own checks and their misses are listed below and in
`signoff/pending`.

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
on the RTL and flow of the commits that its record names.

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
read_slang, Verilator, KLayout's Python module and OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench with coverage, mutants and planted faults, the partition's flow through placement, `signoff run --early` at both levels, and the floorplan check with its bad cases |
| `make final` | both levels from synthesis to the routed database, netlist and GDS |
| `make signoff` | `make final`, a full `signoff run` of both levels, then `make own-checks` |
| `make own-checks` | the project's own checks of the final layouts: floorplan, SLVT count, flat timing and skew across the levels, scan shift, four-state and idle-power simulations, each with its bad cases |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels in `build/handoff` |
| `make synth-port`, `place-port`, `scan-port`, `cts-port`, `route-port`, `finish-port`, `abstract-port` | one stage of the partition; the same with `-top` |

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Open items

- The project's flat timing across both levels misses setup by 3.6 ps
  (client0_ready into u_merge0.buffer, which the top alone passes), and its
  cross-level skew check finds 513 of 980 port paths beyond its 35 ps at SS
  (run 07): the partitions' clock pins are balanced on the placement
  estimate of the top's clock wires, which is about 12% slower than the
  extracted tree. One bad case of the flat check (slow_grant_wire) no longer
  fails on run 07's layout and stays in as a listed miss.
- The gate-level four-state runs fail at both levels from four-state
  pessimism of one mapped flop in the partition
  (`u_ring_node.request_toggle`); the RTL passes, and the reason is in
  `signoff/pending`. The top's run was not traced to that flop.
- At the top the ECO stage only swaps cell flavours (no reroute): a reroute
  of the changed nets did not converge there, and a full reroute takes over
  an hour.
- The top's own logic is 2.2 times its estimate of 13,000 instances, mostly
  the merge buffers (run 01).
