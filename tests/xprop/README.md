# Four-state simulation

Icarus starts every flop, latch and memory at X. The testbench in
`xprop_tb.sv` asserts both resets from power-up for 10 ring cycles, releases
them away from the clock edges, runs the 2,048-cycle sweep, sends a line
stream on every port until the ports lock, and reads `ID` and `STATUS` over
the ring. It then provisions client 5 on slots 0 to 3 of port 0 (calendar
words, a page switch, and a pacer context at the top or one grant at the
partition's pins), so that client words are built from the slot store, which
no reset clears. From the release on, it samples the control outputs
mid-cycle in their own clock domain and fails on any X or Z.

| Level | Control outputs | Data outputs, checked while their valid is high |
|---|---|---|
| `fgdmx_top` | `client<p>_valid`, `ring_out_valid`, `ring_out_start` | `client<p>_data`, `client<p>_id`, `ring_out_data` |
| `fgdmx_port` | `word_valid`, `locked`, `ring_out_valid`, `ring_out_start` | `word_data`, `word_client`, `ring_out_data` |

These are the outputs that qualify a transfer or give a state (valid, start
and locked). The top has no ready-type output, since `client<p>_ready` is an
input, and the partition's `grant_*` pins are inputs too. `scan_out` is left
out because in functional mode it carries the last flop of a chain, which no
reset clears. `client<p>_ready` is held low through the sweep and then drops
one cycle in four, so that a link register loaded only on ready keeps
whatever its reset left. The run also fails when the ring requests are not
answered, the ports do not lock or no client word leaves, because it would
then have fallen short.

| Command | Run |
|---|---|
| `tests/xprop/xprop.py --level fgdmx_top --rtl rtl --out DIR` | top RTL |
| `tests/xprop/xprop.py --level fgdmx_port --rtl rtl --out DIR` | partition RTL |
| `tests/xprop/xprop.py --level fgdmx_top --netlist TOP.v PORT.v --out DIR` | top netlist with the partition's |
| `tests/xprop/xprop.py --level fgdmx_port --netlist PORT.v --out DIR` | partition netlist |
| `tests/xprop/run_cases.sh` | the bad cases in `tests/cases/xprop` |

The cell models are run-time copies of the platform's, with one change: every
flop output gets 10 ps. Clock-tree buffers take no time in these runs, so
without it a flop on a short branch could change before a flop on a longer
branch had sampled it. On the top after clock tree synthesis, that race gave
one unknown word and one lost word on link 0, and both were gone with the
10 ps. A netlist may be given as Verilog or as a database. Each bad case is a patch
that removes one reset from a control register (the aligner's `locked`, the
merge's output valid). The runner applies it to a copy of `rtl/` and expects
the check to fail on an X.

## The request toggle of the ring node

Up to run 07 both levels failed on their netlists. The partition's
`u_ring_node.request_toggle` was cleared under the hold but left alone by the
ring reset, and ABC mapped that clear as an AOI22 whose value under the hold
is QN | ~QN. That is 1 in two-state logic and X in four-state logic, so the
flop stayed X from power-up. On the top, the synthesized netlists of run 07
(stopped at 4,000 ns, with a VCD of every ring-node flop) show the same flop
in all four partitions as the first unknown:

| Time (ns) | Where | What goes X |
|---|---|---|
| 2,449.9 | all four partitions | `core_active`, `request_seen` (the first core edge after the sweep) |
| 2,452.2 | all four partitions | `ack_toggle`, then both stages of `u_ack_sync` |
| 3,285.0 | `u_port0` | `waiting`, `response_ready`, `ack_seen` (the first ring read taken) |
| 3,295.0 to 3,475.0 | `u_port0` to `u_port3` | `ring_out_valid`, one partition every 60 ns |

The top's own node (`u_head.u_node`) cleared its toggle at 135 ns, because
its copy was mapped as an OA21. The toggle now has a process of its own in
which the hold comes ahead of the ring reset, so every branch of its next
value includes the hold and synthesis keeps a plain 0 there. With that
change the synthesized netlists of both levels pass (top in 1 min 40 s, where
the failing run took 32 min), and `make ci` runs both.
