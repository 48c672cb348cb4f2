Release 1.0
===========

Release 1.0 of Musi-FGDMX is commit 4e2f1c8, the commit of run 12
(``runs/12_clock_pairs.rst``). Both levels were judged with ``signoff run
--release`` on run 12's layouts, each with its own ``--out``, beside and after
run 12's own sign-off runs:

::

   signoff run --release -j 4 signoff/fgdmx_port.toml --out build/signoff/fgdmx_port_release
   signoff run --release signoff/fgdmx_top.toml --out build/signoff/fgdmx_top_release

::

   SIGNOFF PASS fgdmx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fgdmx_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       20 of 20 items passed (each level, against run 12's runs/signoff.csv)
   PASS  faults       5 of 5 items passed (top)

The partition's release run took 45 minutes, beside the top's ECO stage and
sign-off, and the top's 55 minutes, beside the own checks.

**The design is not signed off.** The release bars of our sign-off tool pass
at both levels, but one of the project's own checks misses on the released
layouts: flat timing of both netlists finds shift-mode hold at FF 0.7 ps
short, from ``line3_data[0]`` into ``u_port3/line_slot_q[0]``, and its bad
case ``slow_grant_wire`` does not fail. Under the shift SDC's case analysis
OpenSTA gives no clock to the registers behind the ICG cells, so that check
leaves 18,032 scan inputs untimed in shift mode and takes the port budgets'
reference over the ungated registers alone, while signoff clocks every
register and passes shift hold at both levels (top +7.5 ps at FF). The miss
and its figures are in ``signoff/pending`` and in run 12's record. Run 12
also rebuilt the top from its clock tree in a copy of run 11's build, so the
released layouts were not made by one ``make signoff`` from an empty build.

Figures of the released layouts (``report.json`` of the release runs):

===============================  ==========================  ==========================
Figure                           ``fgdmx_port``              ``fgdmx_top`` (with four
                                                             partitions)
===============================  ==========================  ==========================
Setup WNS func SS/TT/FF          +23.6/+132.3/+195.9 ps      +21.5/+151.9/+221.7 ps
Hold func SS/TT/FF               +20.6/+17.1/+10.6 ps        +23.8/+14.3/+7.5 ps
Shift SS setup/hold              +724.8/+20.6 ps             +150.7/+23.8 ps
Port skew SS (limit 57.2 ps)     24.6 ps                     27.2 ps
Clock slew TT (limit 60 ps)      50.0 ps                     43.9 ps
Static drop (share of 2.5%)      0.34% (0.5%)                1.57% VDD, 1.55% VSS (2.0%)
Placed cells                     16,112                      31,549
Standard-cell area               2,397.9 um2                 4,728.3 um2
Power (signoff, TT)              80.1 mW                     337.3 mW
Lines / branches covered         99.4% / 99.4%               99.6% / 99.5%
Mutants caught                   90% and 80% (control)       90% and 85% (control)
===============================  ==========================  ==========================

Own checks on the released layouts (run 12): cross-level skew, floorplan,
SLVT count (0), scan shift, four-state runs on RTL and netlists and idle
power (9.8%) pass, each with its bad cases failing; flat timing fails as
above.

Hand-off
--------

``make handoff`` on run 12's build wrote both levels' views into
``build/handoff`` (34 files and ``MANIFEST`` with the size and SHA-256 of
each; an excerpt is in ``reports/handoff_manifest.txt``): the routed database,
GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, the scan chains, and
stand-alone SDC for ``func`` and ``shift`` at each corner, with the reference
latency of the port budgets written in as numbers. ``make handoff-tables``
and ``make reports`` wrote the tables of ``doc/integration.rst`` and the
reports in ``reports/`` (SLVT count, idle power, SRAM power).
