# Bad case of the hand-off SDC comparison

`shifted` is a slack table of the routed partition (func, SS) whose hand-off
copy has the hold slack of `word_valid` 0.02 ps off, twice the tolerance.
`make handoff-sdc` requires `handoff_sdc_compare.py` to fail on it.

Its latency table is the routed partition's of run 11 (func, SS), so that
the slack difference is the only fault. The target also requires the report
to name that difference.
