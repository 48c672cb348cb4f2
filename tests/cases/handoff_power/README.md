# Bad case of the idle-power report

`estimate_missing` holds the figures of run 11's signoff power runs that the
report reads (`report.json` and the SRAM and partition rows of
`instances.tsv`, with one standard cell), except that the top's macro figure
and total lack the pacer pair's 8 mW estimate. The report's breakdown of
signoff's figure then no longer adds up, and `make report-power` requires
`handoff_power.py idle` to fail on it. With the 8 mW put back the same files
pass.
