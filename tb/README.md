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
caught by a bench run, and the bench was not changed for them. Four are shown
by proof or by reasoning to change no output, or only data that the interface
leaves undefined. Three are argued only.

| Mutant | Change | Verdict | Check |
|---|---|---|---|
| 7 | `u_port0.u_ring_node.u_ring_clear_request_sync.stage1` not cleared by the core reset | timing of the reset exchange only, hidden behind the sweep at the specified clocks | argued, unchecked |
| 11 | `~buffer_empty` dropped from the enable of `u_merge3`'s clock gate | equivalent | proof `merge_gate` |
| 28 | ones flag of a byte of `DROP1` not set when the byte wraps to `0xff` | equivalent | proofs `drop_carry_byte1`, `drop_carry_byte2` |
| 94 | `u_pacer.grant_client` loaded while no grant is valid | no output changes, as far as we can tell | argued, unchecked |
| 100 | `u_port3.u_calendar.response_rdata` loaded outside `MERGE` for word accesses | changes only the data of error responses, which the interface leaves undefined | proof `calendar_rdata` |
| 107 | pacer configuration memory written back in every write cycle | no output changes, as far as we can tell | argued, unchecked |

The proofs are run with

    python3 tests/mutants/prove.py --out build/mutant_proofs

which runs SymbiYosys with yices on a copy of the RTL under `--out`. The
script fails when a proof fails, errs, times out or gives no verdict, and when
a bad case does not give a counterexample. Each bad case in
`tests/cases/mutants/bad_*.patch` breaks the property its proof guards. The
mutants of 11 and 28 are applied from `tests/cases/mutants/m*.patch`, and
mutant 100 is written into the calendar proof as a second register.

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
`ring_clear_request` keeps sampling while the core reset is asserted. When a
ring reset overlaps the core reset, the core side then sees the clear request
one core cycle earlier after its reset. The whole exchange can finish up to one
ring cycle sooner. The node is busy until the sweep of 2,048 core cycles after
the core reset has ended, while the exchange ends within a few ring cycles. The
earlier end is therefore not seen at the pins at the specified clocks. We did
not prove this. At the node alone the mutant is visible, because `core_ready`
can rise early there. At the top, a ring clock much slower than specified, or
a second ring reset that cuts the exchange short, might make the timing of
the busy answers differ. The interface lets those requests be answered busy,
so a bench check could only fix a cycle count that the specification leaves
free.

### Mutant 94, grant client while no grant is valid

The mutant changes `grant_client[p]` only in cycles in which
`grant_valid[p]` is low. In a cycle with a valid grant, both versions loaded
the same client on the edge before. The partition registers the grant pins
together and uses the client only as the write address and mask of the
granted-total macro, under `wen_in = sweep | grant_valid`, and in
`grant_hit_c4`, which is qualified by `grant_valid`. This is not proved. A
bounded two-copy check of `fgdmx_justify` had reached only five clock cycles
after about two minutes and was stopped.

### Mutant 107, extra pacer configuration writes

In every write cycle the mutant writes the context of the add stage back to
the configuration memory, with the word read from it two cycles earlier.
In steady running, no other write reaches that context in between, so the
write changes nothing. In the first write cycle after a sweep, the add stage
still holds stale data for context 0. Context 0 was read in the cycle before,
so the pipeline carries the correct word, and its write-back two cycles later
restores it before anything reads it again. This is not proved. A bounded
two-copy check of `fgdmx_pacer` with `reset` and `sweep` as free inputs found
`enabled_count` different after seven cycles. That trace needs a reset that
is not followed by the full sweep, which the ring head always starts after a
core reset, so it does not apply at the top. A check with the real
reset-and-sweep sequence needs more than 2,048 cycles of depth and was not
tried.
