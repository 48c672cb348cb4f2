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

![Placed top level](runs/img/fgdmx_top_place.png)

The design is **not signed off**. The flow reaches placement at both levels.
Scan stitching, clock trees, routing, GDS and the full sign-off run are the
next work, and every known miss is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), all
on the RTL and flow of the commit that the run record names.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 873.5 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | partition placed WNS +46.3 ps, top placed WNS +2.5 ps (ideal clocks, before the tree) | 02 |
| Ring clock 100 MHz, asynchronous; scan shift 100 MHz | constrained in both modes, `signoff run --early` PARTIAL with sdc, constrained and exceptions passing at both levels | 02 |
| Line input 460 ps, client output 570 ps, ring I/O 4.5 ns | in the top's SDC from the mean clock arrival; partition budgets derived in the specification | 02 |
| Sustained line rate, one word per cycle per port (`bench_line_words_per_kcycle` at least 1,000) | 1,000 on the slowest port, `+test=workload` | 03 |
| Partition 54% utilization, 1.2:1 | 40.0% of the free core area, die 148.6 x 125.3 um (1.19:1); utilization listed as pending | 02 |
| Top: channels at most 12 um, partitions stacked west in port order | 10.8 um channels, ports 0 to 3 north to south | 02 |
| Layers: partition M1 to M5, top to M7, M8 and M9 power only | set in the flow and held by the floorplan check; not yet routed | 02 |
| Static IR drop 2.5% per rail (0.5% partition, 2.0% top) | estimate at placement: partition 0.23%, top 2.03% at the partitions' feed points, over its share (SRAM power is the specification's estimate) | 02 |
| SLVT instances: zero | 0 in every netlist (the platform copy has no SLVT views) | 02 |
| Idle power at most 15% of full load | not measured yet | – |
| Mutation check (26 of 30, 14 of 20) | 29 of 30 and 17 of 20 caught | 03 |

## Using it

The project needs the installed tools OpenROAD, OpenSTA, Yosys with
read_slang, Verilator, KLayout's Python module and OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants, the partition's flow through placement, `signoff run --early` at both levels, and the floorplan check with its bad cases |
| `make place` | both levels from synthesis through placement |
| `make synth-port`, `floorplan-port`, `pdn-port`, `place-port`, `abstract-port` | one stage of the partition; the same with `-top` |
| `signoff run signoff/fgdmx_top.toml --only lock,design,bench --out build/so` | the bench through the sign-off tool |

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Open items

- Utilization of the placed partition is below the specification's 54%
  (`signoff/pending`), because the denser outline overflowed global routing.
- The top's drop on the SRAM feed is over its 2.0% share at placement.
- The top's own logic is 2.2 times its estimate of 13,000 instances, mostly
  the merge buffers (run 01).
- Scan chains are not stitched, no clock tree or routing is built, and no full
  `signoff run` has been made. Idle power, the four-state simulation and the
  scan shift simulation are not yet run.
