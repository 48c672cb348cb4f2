# Bench

`fgdmx_tb.sv` drives the top or a single partition, and `fgdmx_model.sv` is
the reference it checks them against. The runs are listed under `bench` in
`designs/fgdmx_top.json` and `designs/fgdmx_port.json`, and `signoff run
signoff/fgdmx_top.toml --only bench` builds and runs them with Verilator.

## Surviving mutants

The mutation draw of the top in run 07 left six survivors. The numbers below
are that draw's. The later change to the ring node's request toggle adds one
mutant to the draw ahead of the drop counter's, so mutant 28 is drawn as 29
since then, and the six are the same. None of them is
caught by a bench run, and the bench was not changed for them. Five are shown
by proof to change no output, or only data that the interface leaves
undefined. The sixth, mutant 107, is shown by proof to change no output of the
pacer in functional mode, under a bound on how soon a request to the pacer can
be dropped. A separate proof shows that bound on the ring head with the
specification's two clocks. Mutant 107 also gave no difference at any pin when
run side by side with the real design.

| Mutant | Change | Verdict | Check |
|---|---|---|---|
| 7 | `u_port0.u_ring_node.u_ring_clear_request_sync.stage1` not cleared by the core reset | equivalent at the node's pins with the specification's two clocks | proofs `ring_clear_settle`, `ring_clear_pins`, and side-by-side runs |
| 11 | `~buffer_empty` dropped from the enable of `u_merge3`'s clock gate | equivalent | proof `merge_gate` |
| 28 | ones flag of a byte of `DROP1` not set when the byte wraps to `0xff` | equivalent | proofs `drop_carry_byte1`, `drop_carry_byte2` |
| 94 | `u_pacer.grant_client` loaded while no grant is valid | equivalent | proofs `grant_client`, `grant_pins`, and side-by-side runs |
| 100 | `u_port3.u_calendar.response_rdata` loaded outside `MERGE` for word accesses | changes only the data of error responses, which the interface leaves undefined | proof `calendar_rdata` |
| 107 | pacer configuration memory written back in every write cycle | equivalent at the pacer's pins in functional mode, with the specification's two clocks | proofs `pacer_count`, `pacer_count_zero`, `pacer_write_back`, `pacer_request_bound`, and side-by-side runs |

The proofs are run with

    python3 tests/mutants/prove.py --out build/mutant_proofs

which runs SymbiYosys with yices on a copy of the RTL under `--out`, or the
equivalence passes of Yosys for `grant_pins`. The two proofs of mutant 7 run
on a two-copy model in two clock domains, each as a bounded check from
power-up by ABC's `bmc3` and an induction step of smtbmc to the same depth.
`pacer_request_bound` runs the same way on the ring head alone.
The three pacer proofs of mutant 107 hold an array, which ABC cannot read, so
smtbmc does the base case and the induction step there in one run. Their bad
cases and cover are bounded runs that start from the state a sweep leaves,
because no bounded run from power-up gets past the sweep's 2,048 cycles. The
script fails when a proof fails, errs, times out or gives no verdict, when the
cover `ring_clear_reached` or `pacer_write_back_reached` is not reached, and
when a bad case is not refuted (a counterexample, or a point left unproven for
`grant_pins`). Each of the bad cases `bad_drop_ones_reset_high`,
`bad_merge_output_drops_buffer`, `bad_calendar_halves_swapped`,
`bad_grant_valid_without_active`, `bad_grant_hit_without_valid`,
`bad_ring_hold_without_clear_request`, `bad_abort_keeps_waiting`,
`bad_count_in_write_cycle`, `bad_config_enable_flipped`,
`bad_ring_clear_one_stage` and `bad_request_bound_eight` in
`tests/cases/mutants/` breaks the property of one proof.
`bad_tree_leaf_drops_child` patches the props instead: its tree leaves one
context out of a leaf's sum, and the lemma `pacer_count_zero` must then fail.
A lemma holds in every state that meets its assumptions, reachable or not,
so a failed induction step counts as its counterexample. The mutants of 7, 11,
28 and 107 are applied from `m007_ring_clear_request_sync.patch`,
`m011_merge_gate.patch`, the two `m028_*.patch` files and
`m107_config_write_back.patch` there. Mutant 100 is written into the calendar
proof as a second register, and mutant 94 into `grant_client` as a second
register and into `grant_pins` as a masked input. One run of the command on
commit d8995ca, one check at a time, took 488 seconds for everything. The
checks of mutant 107 took 430 of them (`pacer_count` 119 s, `pacer_count_zero`
44 s, `pacer_write_back` 121 s, the cover 55 s and the two bad cases 33 s and
58 s), more than twice the 3 minutes set for them in `make ci`. The option
`--jobs` runs several checks at once. `make ci` runs three at a time, and so
everything, with the bad case `bad_tree_leaf_drops_child` added, took 190
seconds beside a layout run at 8 threads, on the commit that added that case.
On commit b712ca4, with the three checks of `pacer_request_bound` added,
`--jobs 2` took 217 seconds for everything beside another layout run. An
earlier run on commit f59891c took 67 seconds for everything before mutant
107, of which the proofs, cover and bad cases of mutant 7 took 31 seconds in a
run of their own.

### Side-by-side runs

`tests/mutants/diff.py` builds one Verilator model that holds the real top
and six patched copies of it. Every module of a copy is renamed, so the
copies share nothing. The copies are the mutants 7, 94 and 107, applied from
`tests/cases/mutants/m007_*.patch`, `m094_*.patch` and `m107_*.patch`, and
three bad cases. A generated wrapper named `fgdmx_top` drives every copy from
the same pins, hands the real copy's outputs to the testbench, and compares
every output of every copy with the real one at each falling edge of its
clock (`core_clk` for the client links and `scan_out`, `ring_clk` for
`ring_out_*`). The testbench therefore reacts to the real design only, and a
copy can never steer its own stimulus.

    python3 tests/mutants/diff.py --out build/mutant_diff

The stimulus comes from two sources. The bench itself is run with each of its
twelve runs from `designs/fgdmx_top.json`, and `tests/mutants/diff_tb.sv` adds
directed runs for the reset exchange and for the pacer's configuration memory.
The script also counts, for each mutant, the samples in which some internal
signals (probes) differ from the real copy's. The first probe must differ
somewhere, so that a mutant which never took effect cannot pass. It is
`u_port0.u_ring_node.ring_clear_request_core` for mutant 7,
`u_pacer.grant_client` for mutant 94 and `u_pacer.config_ce` for mutant 107.
The script fails when a build or run fails or does not finish, when the bench
does not pass on the real copy, when a mutant differs at a pin or was never
activated, and when a bad case shows no difference in its own group of runs.
The whole run takes about 8 minutes with two jobs (about 40 s to build each
of the two models, 3.3 minutes of bench runs and 3 minutes of directed runs).

The figures below are from one run of that command, which leaves its logs in
`build/mutant_diff/`.

| Bad case | Change | Runs that must show it | Pin differences |
|---|---|---|---|
| `bad_ring_clear_request_sticky` | `u_port0`'s synchronizer of the ring clear request never falls again | directed | 1,504 |
| `bad_grant_client_next` | the grant names the next client | bench | 1,116,018 |
| `bad_config_enable_flipped` | the extra write-back inverts the enable | directed | 20,685 |

No copy of a mutant differed at any pin in any of the 17 runs.

| Stimulus | Runs | Mutant 7 | Mutant 94 | Mutant 107 |
|---|---|---|---|---|
| bench | 12 | 0 | 0 | 0 |
| directed, reset exchange | 3 | 0 | 0 | 0 |
| directed, pacer | 2 | 0 | 0 | 0 |

### Mutant 11, the merge clock gate

The buffer can only hold words while the output register is valid. The output
register reloads whenever it is empty, and it takes the buffer's head when
the buffer has one, so `buffer_count != 0` implies `out_valid`. With that
invariant, the term `~buffer_empty` never changes `gate_enable`, and the
mutant runs exactly like the real design after the first reset edge. The proof
`merge_gate` shows the invariant, and the equality of the two enables, on
`fgdmx_merge` by k-induction. It uses the ICG simulation model from `sim/`, so
the gated clock is part of the proof. The bad case
`bad_merge_output_drops_buffer` lets the output register go empty with a word
buffered, and the proof fails on it.

### Mutant 28, the drop counter carry

The mutant leaves the ones flag of byte 1 (or byte 2) clear when that byte
has just become `0xff` through a carry. The flag is only read as part of a
carry into a higher byte, which needs every lower byte at `0xff`. The lower
bytes are all zero at that moment, and the next drop recomputes the flag
correctly from the byte itself. The counter therefore never takes a different
value. The mutation draw names `u_head.g_drop[1].ones` but not the byte, so
there is one proof each for byte 1 and byte 2. Each proves on the mutated
`fgdmx_ring_head` that `DROP1` equals a plain 32-bit count of drops since
reset. A mutation of byte 0 would stop byte 1 from ever counting and is
outside these proofs. The node of the head is cut out of the proof,
because the counters never read it. The bad case
`bad_drop_ones_reset_high` resets the flags of counter 1 to ones, and the
proof fails on it.

### Mutant 100, calendar read data

`response_rdata` is read by `fgdmx_port_regs` only in the cycle of
`cal_response`, and only for a read. After a read without error, both the
real register and the mutant's were loaded at the `MERGE` edge from the same
word. They differ in an error response, such as a read while a page switch is
pending, and after writes. The interface leaves the data of an error response
undefined, and a write response carries the request's data instead. A bench
check on that data would test something the specification does not define,
so none was added. The proof `calendar_rdata` keeps the mutant's register
beside the real one in `fgdmx_calendar` (the SRAMs cut out) and proves that
they are equal in every response without error to a read. The bad case
`bad_calendar_halves_swapped` returns the wrong half of a calendar word, and
the proof fails on it.

### Mutant 7, the reset exchange

With the mutant, the first flop of the core side's synchronizer of
`ring_clear_request` keeps sampling while the core reset is asserted. When the
ring side's clear request is high as the core reset ends, the core side sees
it one core cycle earlier, and the rest of the exchange can end up to one
ring cycle sooner. Short core resets in a row can let the mutant's exchange
run further ahead, because its `core_clear_done` then rises after two clean
core edges where the real one needs three. The requests and responses of the
node cannot see this. Until the sweep of 2,048 core cycles has ended,
`core_ok` stays low, so the ring side answers busy whether its hold is up or
not, and the core side takes no request. The exchange itself is over within a
few ring cycles of the last core reset. Once it is over, every register of
the handshake is back to the same value in both designs, because
`core_clear_request` and `ring_clear_done` do not depend on the mutated flop.
A ring reset, even of one ring cycle, also brings them together. It sets the
ring side's levels alike in both, and the core side's follow within three
core cycles, before the ring side samples them again.

`tests/mutants/props/ring_clear_sync.sv` proves this on a partition's
`fgdmx_ring_node` beside a copy patched with
`m007_ring_clear_request_sync.patch`, both driven from the same free inputs.
Time advances in half core cycles. A ring edge falls between two core edges
and comes 8 or 9 core edges after the one before, which covers any phase of
the specification's 10 ns ring clock against its 1.1448 ns core clock. Resets
and ring bytes may change at any step. `core_ready` is a free input assumed
low for the first 128 core edges after the node's core reset ends, where
`fgdmx_port` holds it low for 2,049 from a synchronizer of the same pin. Both
copies power up alike.

| Proof | Depth | What it shows |
|---|---|---|
| `ring_clear_settle` | 100 half cycles | the six registers of the exchange that the mutant reaches differ between the copies only within 96 core edges of the end of a core reset, and the other ten registers of the exchange and the reset synchronizers never; when `ring_hold` or `core_hold` differ, both held at the last edge of that domain or already differed, and `core_ok` and its ring-side synchronizer are low in both |
| `ring_clear_pins` | 8 half cycles | with the facts of `ring_clear_settle` assumed, the other 31 registers of the node are equal in both copies, and so are its seven outputs |

The cover `ring_clear_reached` shows that the exchange registers do part in
this model. The bad case `bad_ring_hold_without_clear_request` (mutant 7, and
the ring side's hold leaves out the core's synchronized clear request) fails
`ring_clear_settle`, and `bad_abort_keeps_waiting` (mutant 7, and a waiting
request is not dropped under the hold) fails `ring_clear_pins`.

The proof models no metastability, so a synchronizer flop always takes the
value its input had before the edge. The bound on `core_ready` is read from
`fgdmx_port`, not proved. Equal outputs of partition 0's node stand for the
top because nothing else in it differs.

The directed reset case of `diff_tb.sv` was written before the proof and
still runs in `make mutant-diff`. It makes three runs of 60 episodes each,
with `ring_clk` started 0, 3.7 and 7.1 ns after `core_clk` (873.5 MHz and
100 MHz). Each episode is one of four kinds, with every delay drawn at random
to the picosecond:

1. Ring reset asserted, core reset asserted 0 to 30 ns later, and both
   released in either order. The first is released 25 to 60 ns after the
   core reset was asserted, and the other up to 60 ns after it.
2. A ring reset alone of 20 to 40 ns, then a core reset of 2.3 to 40 ns that
   starts 0 to 120 ns after the ring reset's release.
3. The first kind, followed by a second ring reset of 20 to 60 ns that starts
   0 to 100 ns after both resets are released.
4. The first kind with the ring reset released first, followed by ring resets
   that span exactly one `ring_clk` edge, until 300 ns before to 300 ns after
   the end of the sweep. One is sent at any ring edge with a chance of 1 in 6,
   or 1 in 2 while the two nodes' states differ.

Throughout, reads of `ID` of partition 0 and of `STATUS` of partition 0 and
of the top are sent one after the other, the latter retried while busy,
until 100 to 400 ns after the sweep and at least 400 ns after the last
reset. At the end of each episode the testbench compares 20 handshake
registers of partition 0's node in both copies.

| Figure, three runs | Value |
|---|---|
| episodes | 180 |
| episodes whose core reset ended with the clear request high | 146 |
| of those, with the mutant's synchronizer output apart from the real one | 145 |
| longest time the node states stayed apart after the core reset's release | 54.9 ns |
| short ring resets sent while the node states were apart | 5 of 1,454 |
| episodes with node states apart after the sweep | 0 |
| requests, busy answers and requests lost to a ring reset | 1,964, 497 and 1,227 |

The states never stayed apart for longer than 55 ns in these runs, inside
the proof's bound of 96 core edges (110 ns) and far from the end of the sweep
at 2,344 ns.

### Mutant 94, grant client while no grant is valid

The mutant changes `grant_client[p]` only in cycles in which `grant_valid[p]`
is low. In a cycle with a valid grant, both versions loaded the same client
on the edge before. The partition registers the grant pins together, and
`fgdmx_justify` reads the client only as the write address and mask of the
granted-total macro, under `wen_in = sweep | grant_valid`, and in
`grant_hit_c4`, which is qualified by `grant_valid`. Two proofs settle both
halves.

The proof `grant_client` keeps the mutant's register beside the real one in
`fgdmx_pacer` (both memories cut out, the clock gate kept) and proves by
induction that the two are equal whenever `grant_valid[p]` is high. The
registers start equal, since in the mutant they are one flop. The bad case
`bad_grant_valid_without_active` raises `grant_valid` without an active
context, and the proof fails on it after one edge.

The proof `grant_pins` shows that `fgdmx_justify` behaves the same when its
`grant_client` input is replaced by 0 in every cycle in which `grant_valid` is
low or `sweep` is high. Two client sequences that agree whenever a grant is
valid therefore give the same behaviour. The four context macros and the four
slot macros become ports, so both copies read the same data, and each context
macro passes its address, data and mask pins only while their enable is high,
as the macro ignores them otherwise. `equiv_simple`, `equiv_struct` and
`equiv_induct` then prove all 4,709 points matched by name, among them the
outputs and the macro pins behind their enables. The bad case
`bad_grant_hit_without_valid` drops `grant_valid` from `grant_hit_c4`, and
one point stays unproven. In `fgdmx_port`, `grant_client_q` has no other
reader than `u_justify`, which we read in the RTL rather than proved. The
side-by-side runs agree, with the copy's `grant_client` apart from the real
one in about 1.7 million samples of the bench runs and no pin different.

### Mutant 107, extra pacer configuration writes

In every write cycle the mutant writes the context of the add stage back to
the configuration memory, with the word read from it two cycles earlier. In
steady running, no other write reaches that context in between, so the write
changes nothing. In the first write cycle after a sweep, the add stage still
holds the word that the sweep left in the capture registers, which is a word
of context 2,046 from before the sweep, and the mutant writes it into context
0. Context 0 was read in the cycle before, so the pipeline carries the
correct word, and its write-back two cycles later restores it before anything
reads it again. If the root clock gate closes in between, the pipeline waits
with it, and the next edges still restore the word first.

The extra writes have one more effect, on the read data of the memory, which
is the old word on a write. After every write cycle the copy's read data is
the word of the context two visits back, where the real memory keeps the word
it read, or takes the same old word when it writes too. The capture registers
load that data in the next cycle, which the add stage never samples, but
`in_flight` reads `capture_valid & capture_enable` in every cycle, so it can
differ from the real design's in the cycle after. That matters only when
nothing else holds the gate open: no request, `enabled_count` at zero and
nothing else in flight. There are three ways to get there.

1. The first run after a sweep. The stale word written into context 0 comes
   back as read data in the cycle after the fifth pacer edge. After a sweep
   the gate opens only for a request, and `served` covers the cycle after a
   response to context 0, so the request would have to end within five core
   cycles without a response.
2. A `PACER_FILL` dropped right after its first context, when that context
   was the only enabled one and the fill disables it. `enabled_count` is then
   zero while the memory still holds the enable for one more cycle. The fill
   would have to last at most two core cycles, or the context before would
   have been written too and the read data would agree.
3. Any other cycle. The two read words are then those of two neighbouring
   contexts, and with `enabled_count` at zero neither is enabled.

A request stays valid until the cycle after its response, until a core reset,
or for at least seven core cycles when a ring reset drops it, because the clear
request leaves the ring side at least one ring cycle after the request's
toggle. The proof `pacer_request_bound` below shows this. That rules out the
first two. The third rests on `enabled_count` being exactly the number of
enabled contexts.
In the side-by-side runs `in_flight` differed in 1,519 samples while
`gate_enable` never did.

Three proofs on `fgdmx_pacer` show the argument at the pacer's pins, with the
bound on dropped requests assumed. They and a cover are in
`tests/mutants/props/pacer_write_back.sv`, chosen by a define. The
configuration macro of the real pacer is cut out and modelled. Its 2,048
enable bits are registers, so that they can be counted, its increments are an
SMT array, and its read data is the old word of the context accessed, as the
macro returns it. The state macros are cut out and read freely. One step is
half a core cycle, and the ICG model from `sim/` keeps the root clock gate in
the proofs. The sweep comes from a copy of the ring head's sweep counter, and
the core reset is high at power-up.

| Proof | Depth | What it shows |
|---|---|---|
| `pacer_count` | 2 steps | after a full sweep, `enabled_count` equals the root of a tree of partial counts plus the change of the pending write-back, the capture and add stages hold the memory word of their context unless a software write was merged, the read data in a write cycle is the word of the visited context, no context is enabled during the first visit after the sweep, and every node of the tree equals the sum of its two children |
| `pacer_count_zero` | 1 step | with those node equations and the count relation, a zero `enabled_count` leaves no context enabled except one whose disable is pending |
| `pacer_write_back` | 12 steps | with the facts of the two proofs above assumed, the real pacer and a copy with the mutant, driven from the same inputs, have the same `gate_enable` and the same outputs in every cycle |

Level L of the tree holds 2^L sums, each of the enable bits below it, modulo
4,096. Each sum takes the change of every write below it, and the end of the
sweep clears the sums with the memory. `pacer_count` keeps only the sums on
the path to one context, picked freely at power-up and then held, and the
sums beside that path. Each node then needs nothing but itself for the
induction, and because the pick is free, the equations hold for every node.
`pacer_count_zero` takes any tree of sums that meets all the equations at
once, so it does not depend on how the sums were made. That the path sums of
`pacer_count` are the nodes of one such tree follows from their common update
rule and clear, which we read rather than checked. A trial with all 2,047
sums as registers in a single induction gave no answer in several minutes.

In `pacer_write_back` the mutant's macro is modelled as the real macro's
words, except that context 0 may hold another word, of which only the enable
bit is kept. The read data of the two copies is equal after both read the
same context at the same edge, and only its enable bit is known otherwise.
The steps of that model are assertions of the proof: every write of the
mutant away from context 0 is the real pacer's own write or writes back the
word of the real add stage (the memory's word, by `pacer_count`), the mutant
accesses its macro whenever the real pacer does, and both state macros see
the same accesses. The proof assumes the following of the pacer's inputs.

- `scan_en` and `test_mode` are low, as the interface requires in functional
  mode. With either high the gates are open anyway, but a difference in
  `gate_enable` could take effect once they fall.
- A request is never raised under reset or the sweep, and its fields hold
  while it stays.
- A request ends in the cycle after its response, with a core reset, or
  otherwise after at least 7 core cycles. This is the bound of the argument
  above.
- Both copies power up alike.

With 6 cycles in place of 7 the proof passes too (one trial run). With 5, a
bounded run from the end of a sweep reaches, at step 9, the stale enable of
the first case in the mutant's capture stage with nothing in the real pacer
to hold its gate open. Only the reset, high in that cycle, keeps the two
gates alike in that trace.

The cover `pacer_write_back_reached` shows, from the end of a sweep, a cycle
in which the two capture stages hold different enables (step 9, the stale
word of the first write-back). The bad case `bad_count_in_write_cycle`
updates `enabled_count` in the write cycle instead of the read cycle, and
`pacer_count` fails at step 5 of a run from the end of a sweep.
`bad_config_enable_flipped`, the mutant with the written-back enable
inverted, fails `pacer_write_back` at step 7, where the copy's context 0 still
differs after the write-back that should restore it. `pacer_count_zero`
reads nothing of the pacer but the count relation that `pacer_count` checks,
so no patch of the RTL can break it. Its bad case `bad_tree_leaf_drops_child`
breaks the tree instead, and the induction step finds a state with context 1
enabled and a count of zero (44 s with the proof itself, `--jobs 2`).

Equal outputs of `u_pacer` stand for the top. The mutation and both macros
are inside the pacer, and the pacer's inputs come from the pins, the ring
head and the partitions, which see the pacer only through its outputs.

The side-by-side runs are kept. Besides the bench runs, the directed pacer
case of `diff_tb.sv` makes two runs of 12 rounds and 24 short rounds.

A round fills every context (enabled in two rounds of three, so the memory
holds enabled words before the sweep) and gives a core reset of 2.3 to 30 ns.
In every second round, the first request after the sweep, a read of a context
from 1,000 to 1,999, is dropped by a ring reset that is asserted 6 to 10 ring
cycles after its first byte was driven. The round then writes context 0 (up
to 200 ns before the end of the sweep in the other rounds), reads back its
configuration, its state and `PACER_ENABLED`, writes contexts 1 to 5 one after
the other, reads contexts 0 to 5, disables them, and sends single reads of
random contexts at random times with the pacer idle.

A short round enables context 2,046, whose word the sweep leaves in the
capture registers, gives a core reset, and drops the first request after the
sweep in the same way. The next short round's write to context 2,046 waits for
its visit, so its answer shows where the pacer stopped.

| Figure, two runs | Value |
|---|---|
| rounds and short rounds | 24 and 48 |
| pacer requests dropped by a ring reset | 42 |
| shortest dropped pacer request | 7 core cycles |
| samples with `in_flight` apart, all 17 runs | 1,519 |
| samples with `gate_enable` apart, all 17 runs | 0 |

The shortest dropped request in these runs, 7 core cycles, is exactly the
bound that `pacer_request_bound` proves below.

### Mutant 107, the request bound

The proof `pacer_request_bound` in `tests/mutants/props/pacer_request_bound.sv`
shows the three assumptions that `pacer_write_back` makes of its requests on
`fgdmx_ring_head` with its node, as `pacer_req_*` leave the head. It uses the
clock model of the mutant 7 proofs. One step is half a core cycle, and a ring
edge falls between two core edges and comes 8 or 9 core edges after the one
before. The specification's ring period of 10 ns holds 8.7 core periods of
1.1448 ns, so any phase of the two clocks gives one of these two counts in
every ring period. Resets, ring bytes and `pacer_resp_valid` are free inputs
at every step. Like the mutant 7 proofs, it is a bounded check from power-up
by ABC's `bmc3` and an induction step of smtbmc, here to 100 steps.

A request rises at the third core edge after the ring side flips its request
toggle, with `core_ready` high and the handshake idle. A ring reset can drop
it only through the ring side's clear request, which rises at the next ring
edge at the earliest and takes two more core edges through its synchronizer.
With 8 core edges between those two ring edges, the request is high for 7
core cycles at least. A core reset drops it in a cycle in which the head's
`reset` is high, and a response in the cycle after. The induction step also
needs four invariants of the handshake, which the proof asserts with the rest:
the head's and the node's core resets agree, a sweep leaves the handshake idle
once the exchange is over, and while the core side is idle or holds a request,
no toggle or acknowledge is still on its way through a synchronizer.

The model differs from the design in these points.

- The head's sweep counter is cut, so the sweep may end at any time after its
  first 128 cycles, where the real one takes 2,048. A bounded run then
  reaches a request in about 300 steps. A sweep that ends before the reset
  exchange is over lets a second core reset meet the end of the first
  exchange. The ring side can then take a request while the core is not
  ready, and a later ring reset drops it at once. Without the 128 cycles, a
  bounded run finds such a trace at step 180.
- Both resets are asserted at power-up. With the ring side's flops free at
  power-up, an invariant fails at step 9, and we did not check whether the
  bound itself holds then.
- No metastability is modelled. A first stage that resolves late at the
  request toggle acts as if the toggle came after that core edge. That needs
  the toggle close before a core edge, and then 9 core edges follow before
  the next ring edge, so 8 remain and the bound holds.
- A ring clock slower than 9 core periods is outside the model.

The figures below are from the run of all checks on commit b712ca4 with
`--jobs 2`, beside a layout run.

| Check | Result | Time |
|---|---|---|
| `pacer_request_bound` | no failure to 100 steps, induction passed | 13 s (5 s bounded, 8 s induction) |
| `bad_request_bound_eight`, the bound raised to 8 | fails at step 313, a request dropped by a ring reset after exactly 7 cycles | 54 s |
| `bad_ring_clear_one_stage`, the ring clear request taken into the core through one flop | fails at step 311, a request dropped after 6 cycles | 46 s |

The bad cases are bounded runs to 360 steps. The first shows that 7 is
exactly the bound that the RTL gives, and that the proof reaches a request
dropped by a ring reset.
