Savory-COV release 1.0
======================

Release 1.0 delivers Savory-COV as the hard block ``savory_cov``, 1,071.6 x
143.4 um, with eight placed copies of the hard block ``cov_slice``, on ASAP7
at 1.0 GHz. Each slice counts toggle and functional coverage on 1,024 probe
lines in eight two-port SRAM banks, and the top level runs the counting
windows, drains the counters to the host DMA and carries the register port
on ``reg_clk``. The ports and registers are described in *Savory-COV
interface*, and the behaviour in *Savory-COV specification*.

The release is built from commit ``3c5d44a`` by ``make signoff`` on a clean
checkout with an empty build folder (runs s10 and t10, run record *Release
run*). Commits after it change records and documents only, or stages that
no build reads, as the README's history of the release says.

Contents
--------

You rebuild every view with ``make`` and find it under
``build/handoff/LEVEL/``. *Savory-COV hand-off* (section Views) gives each
file, the script that writes it and the checks that read it back.

============== ================================================================
Level          Views
============== ================================================================
``cov_slice``  GDS, netlist with scan, SPEF at SS, TT and FF, SDC for
               ``func`` and ``shift``, LEF abstract with M6 supply pins,
               Liberty at SS, TT and FF
``savory_cov`` the same, with the slices' GDS merged, M9 supply pins at the
               feed points of the drop analysis, and every reserved M7 track
               open over the whole block
============== ================================================================

The repository also holds the RTL, the testbench and unit benches, the
constraints of both modes, the technology rules and their report, the Tcl
flow of both levels, and the run records.

Sign-off
--------

The machine's ``signoff`` command signs the block off. Both levels read
``SIGNOFF PASS`` in their whole run and in ``signoff run --release``:

::

   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ======================== ==========================
Figure                            ``cov_slice``            ``savory_cov``
================================= ======================== ==========================
Setup slack at SS                 +1.9 ps                  +9.8 ps
Hold slack at FF                  +5.0 ps                  +14.7 ps
Clock slew at TT (limit 60 ps)    41.5 ps                  43.4 ps
Static drop                       0.53% (limit 0.75%)      1.23% VDD, 1.31% VSS
                                                           (limit 1.75%)
Power on the workload at TT       90.1 mW                  726.0 mW
Cells in the final netlist        44,087                   18,203 own
Router markers, lvs               0, clean                 0, clean
DRC markers judged                0                        0
================================= ======================== ==========================

The project's own checks pass on the same build: flat timing through both
levels (setup +18.5 ps at SS, hold +5.0 ps at FF), clock skew 64.3 ps and
insertion delay 533.3 ps at SS through both levels, an IR sum of 1.84%,
scan shift through all 34 chains, 6.67% SLVT cells, the four-state reset,
the outline and utilization, and the checks of the hand-off views.

Known limits
------------

- The clock trunk rule is not met. The rule report finds 92 trunk segments
  (180.3 um) below M5 in the slice and 501 (315.2 um) below M6 at the top,
  mostly short jogs that the detailed router makes near the trunk's buffers
  and gates. Three attempts in the flow missed it, and a trial stage that
  no build reads takes the slice to a single segment (record *Clock trunk,
  fourth attempt*). The trunk's timing, slew and skew are signed off with
  the jogs in place.
- The slice's setup slack at SS is 1.9 ps. The probe inputs carry hold
  chains for the top trunk's variation at FF, and these use most of the
  slice's 250 ps of the probe window at SS.
- The counter macro has a typical timing view only. Its slow and fast
  timing are scaled from the kit's cells, so every figure on a path
  through a macro is an estimate.
- The top's timing models take the ``clk`` insertion from a rewrite of the
  file that OpenSTA writes, because its model leaves the slices' own
  clock latency out. The script stops with an error if a value is not
  found.
- In the release run the bench caught 28 of 30 mutants at the top and 27
  of 30 in the slice, above the specification's 85%. One of the slice's
  survivors (the packer's and queue's busy terms held off in the slice's
  empty report) is caught since the release by a stronger check and lone
  beats in the latency run; the design is unchanged. *Savory-COV
  verification* lists every survivor with its reason.
- LVS traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and no device is extracted.
- The DRC deck runs on a sample of windows (36 of the slice's 169, 324 of
  the top's 1,620), and the rules that the kit's stock blocks break are
  not judged.

Rebuilding
----------

::

   make signoff

rebuilds both levels, their views, both whole sign-off runs and every own
check, in about 3 h 40 min on the project's build machine. The release
bars are then read with ``signoff run signoff/LEVEL.toml --release --out
build/signoff/release-LEVEL``.
