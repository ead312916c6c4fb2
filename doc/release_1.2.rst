Savory-COV release 1.2
======================

Release 1.2 delivers Savory-COV as the hard block ``savory_cov``, 1,071.6 x
143.4 um, with eight placed copies of the hard block ``cov_slice``, on ASAP7
at 1.0 GHz. Each slice counts toggle and functional coverage on 1,024 probe
lines in eight two-port SRAM banks, and the top level runs the counting
windows, drains the counters to the host DMA and carries the register port
on ``reg_clk``. The ports and registers are described in *Savory-COV
interface*, and the behaviour in *Savory-COV specification*.

Release 1.2 changes the register port. An access now starts only while
``reg_req`` is still high, and a bridge access keeps its direction in a flop
loaded at its start. An acknowledge given in the first ``reg_clk`` cycles
of ``reg_rst_n`` therefore carries the data of the access that the host
made, as *Savory-COV specification* (section Resets) requires, whatever the
host drives on ``reg_write``, ``reg_addr`` and ``reg_wdata`` once it has
lowered ``reg_req``. In release 1.1 such an acknowledge could carry the
data of the bus as the host drove it after letting go, and a local access
could start from it.

The top was laid out again from synthesis with the flow of commit
``a283360`` (run t16, run record *Register port change and release 1.2*).
Its ECO stage now also moves the driver of a clock net whose sinks are over
55 ps of slew at SS to the middle of its sinks; in run t16 it moved one
leaf buffer of the readout. The slice is that of release 1.1 (run s13),
which the change does not touch.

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
``SIGNOFF PASS`` in ``signoff run --release`` at commit ``1f0295b``,
and the top in its whole run, which recorded the figures:

::

   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ======================== ==========================
Figure                            ``cov_slice``            ``savory_cov``
================================= ======================== ==========================
Setup slack at SS                 +5.0 ps                  +16.7 ps
Hold slack at FF                  +1.8 ps                  +15.7 ps
Clock slew at TT (limit 60 ps)    41.5 ps                  48.1 ps
Static drop                       0.53% (limit 0.75%)      1.24% VDD, 1.31% VSS
                                                           (limit 1.75%)
Power on the workload at TT       90.1 mW                  726.3 mW
Cells in the final netlist        44,107                   18,603 own
Router markers, lvs               0, clean                 0, clean
DRC markers judged                0                        0
================================= ======================== ==========================

The project's own checks pass on run t16: flat timing through both levels
(setup +17.4 ps at SS, hold +1.8 ps at FF, the probe inputs +7.9 ps), clock
skew 74.8 ps and insertion delay 525.9 ps at SS through both levels, an IR
sum of 1.84%, scan shift through all 34 chains, 6.91% SLVT cells, the
four-state reset, the outline and utilization, the slice's rule report,
the top's padding and reserved-track rules, and the checks of the hand-off
views.

Known limits
------------

- The clock trunk rule is not met at the top. The rule report finds 415
  trunk segments (230.3 um) below M6 there, mostly short jogs that the
  detailed router makes near the trunk's buffers and gates. Three attempts
  in the flow missed it, and a trial stage that no build reads takes the
  top to none but leaves a corner spacing fault and 103.1 ps of flat skew
  (record *Clock trunk stage in the build*). The trunk's timing, slew and
  skew are signed off with the jogs in place. The slice meets the rule.
- The margins are thin: the slice's setup slack at SS is 5.0 ps and its
  hold at FF 1.8 ps, and the probe inputs keep 7.9 ps of flat hold at FF.
  The probe inputs carry hold chains for the top trunk's variation at FF,
  and these use most of the slice's 250 ps of the probe window at SS.
- The port budgets count from the register nearest the mean clock arrival,
  and registers near the mean differ by up to 14 ps in early arrival, so
  the input paths' slack can move by that much with a small change of the
  layout (record *Top timing ECO*).
- The counter macro has a typical timing view only. Its slow and fast
  timing are scaled from the kit's cells, so every figure on a path
  through a macro is an estimate.
- The top's timing models take the ``clk`` insertion from a rewrite of the
  file that OpenSTA writes, because its model leaves the slices' own
  clock latency out. The script stops with an error if a value is not
  found.
- In the release runs the bench caught 28 of 30 mutants at each level,
  above the specification's 85%, and 20 of 20 (slice) and 18 of 20 (top)
  in control. *Savory-COV verification* lists the survivors with their
  reasons. A bridge access that the register port would start after
  ``reg_req`` falls can only start after ``reg_rst_n`` has fallen, while
  the bridge's ``clk`` half is in reset, so the bench cannot see the
  ``reg_req`` term of that start; its need was judged by reasoning.
- LVS traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and no device is extracted.
- The DRC deck runs on a sample of windows (36 of the slice's 169, 324 of
  the top's 1,620), and the rules that the kit's stock blocks break are
  not judged (23,440 markers in the slice, 812,620 at the top).

Rebuilding
----------

::

   make signoff

rebuilds both levels, their views, both whole sign-off runs and every own
check; ``SIGNOFF_FLAGS=--record`` writes the whole runs' figures to
``runs/signoff.csv``. The release bars are then read with ``signoff run
signoff/LEVEL.toml --release --out build/signoff/release-LEVEL``. Release
1.2 itself was not built by one such run: its top was built from
synthesis in a copy of the build folder of runs s13 and t14, in which the
slice's stages stood on their content stamps.
