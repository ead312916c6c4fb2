Savory-COV hand-off
===================

Savory-COV is handed to chip integration as the hard block ``savory_cov``,
which contains eight placed copies of the hard block ``cov_slice``. Both
levels are delivered with the views below, each written from the level's
final routed database (``build/LEVEL/final.odb``) and read back by the
project's own checks. This note gives each view, how it is rebuilt, and the
figures that the chip must meet when it places the block. The ports are
described in *Savory-COV interface*, and the rest of the chip-level rules in
*Savory-COV integration notes*.

The figures below come from release 1.2: the top of run t16 (run record
*Register port change and release 1.2*) on the slice of run s13, a second
build of release 1.1's flow from an empty build folder (run record
*Reserved M7 tracks on the routed top*), whose figures equal those of
release run 1.1. Both levels read ``SIGNOFF PASS`` in their release runs.

Views
-----

``make`` rebuilds both levels and writes every view under
``build/handoff/LEVEL/``. Nothing in this folder is committed. Each view can
also be rebuilt alone with ``make build/handoff/LEVEL/FILE``.

================= ======================================= ===========================================
View              File                                    Written by
================= ======================================= ===========================================
GDS               ``LEVEL.gds``                           KLayout from the final DEF, with the kit's
                                                          cells (the top with the slice's GDS merged)
Netlist           ``LEVEL.v``                             the final stage, scan chains included, with
                                                          taps and fill left out
Parasitics        ``LEVEL_SS.spef``, ``_TT``, ``_FF``     ``flow/common/handoff.tcl``
Constraints       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` ``flow/common/handoff_sdc.tcl``
Abstract          ``LEVEL.lef``                           slice: ``flow/cov_slice/abstract_lef.tcl``,
                                                          top: ``flow/savory_cov/abstract_lef.tcl``
Timing models     ``LEVEL_SS.lib``, ``_TT``, ``_FF``      slice: ``flow/cov_slice/abstract.tcl``,
                                                          top: ``flow/savory_cov/abstract.tcl``
================= ======================================= ===========================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. You must time each corner with its own Liberty
views and the SPEF of that corner's name.

The SDC of each mode is the level's own constraint file evaluated on the
routed database. The port budgets are written against the register whose
clock arrival is nearest the mean at all three corners (``-reference_pin``),
so they read correctly only with the level's netlist and parasitics.

Each Liberty model is written in a session that loads only its own corner,
from the constraints without a driving cell on any input and without a load
on any output. The models carry no on-chip-variation derate and no clock
uncertainty, so you must apply both when you time the block, as the top does
with the slice's models. Output delays are tables against the load.

The top's abstract covers M1 to M6, M8 and M9 over the whole block. On M7 it
leaves a lane of 0.096 um open on each reserved track (a minimum M7 wire with
its spacing on both sides) from the south edge to the north edge, and covers
the rest. The rule report reads the routed top's own M7 shapes, vias and
patches included, and finds none in a lane (runs t14 and t16). Its supply pins are squares on the M9 straps, as wide as a strap,
one at each feed point of the drop analysis. The slice's abstract covers M1 to
M6 and brings out its M6 supply straps as pins.

Checks of the views
-------------------

``make signoff`` runs these checks after both sign-off runs, and ``make
check-views`` runs them alone. ``make views-bad`` runs each check on a damaged
copy of a view and fails unless every check fails there.

==================================== ============================================== ================================
Check                                What it compares                               Damaged copy that it fails on
==================================== ============================================== ================================
``scripts/check_view_pins.py``       each LEF pin against the GDS pin shape and     slice ``clk`` pin moved one
                                     label on the same layer, the LEF's pins        M5 track, and the top's first
                                     against the netlist's ports and directions,    VDD pin moved onto the VSS
                                     the outline against the GDS die area           strap beside it
``scripts/check_reserved_lef.tcl``   the top's M7 obstructions against the          first M7 obstruction widened
                                     reserved tracks that the top's track grid      over the first reserved track
                                     leaves out, and the M7 straps against the
                                     obstructions
``scripts/check_view_timing.tcl``    every arc of each Liberty model against the    setup time of
                                     level's own timing of the same port at that    ``probe_data[5]`` at SS made
                                     corner                                         20 ps later, and the top's
                                                                                    latest ``clk`` insertion at FF
                                                                                    made 20 ps earlier
==================================== ============================================== ================================

The timing check reads the level's final database and sign-off's extracted
parasitics of that corner, and times each port as a model is made: no derate,
no clock uncertainty, no load outside, and each input launched from an ideal
edge at 0. It compares the clock tree's earliest and latest latency to the
registers, the setup and hold time of each input, and the clock-to-output
delay of each output at the load that its driver sees with nothing outside. A model arc passes when it
lies within 3 ps or 2% of the layout's figure, whichever is larger. The 3 ps
covers the linear reading of an output table between its first two loads.

At the top, the clock latency to a register inside a slice includes the
slice's own latency from its Liberty model (its ``min_clock_tree_path`` and
``max_clock_tree_path``). OpenSTA's ``write_timing_model`` picks the earliest
and latest register by that whole latency but writes only the part up to the
slice's ``clk`` pin, so the top's model script writes the whole latency in
its place. Note that ``report_clock_latency`` must be given
``-include_internal_latency`` here: without it, OpenSTA compares each sink's
whole latency against the part outside the slice of the sink kept so far,
and the latest latency it reports at FF is a slice pin at 209.3 ps, not a
register. The top's models of run t16 give these latencies of
``clk``, each within 0.1 ps of the check's own figure.

============ =============== =============== =============== ===============
``clk``      Earliest rise   Earliest fall   Latest rise     Latest fall
============ =============== =============== =============== ===============
SS           386.3 ps        416.1 ps        489.7 ps        526.0 ps
TT           315.3 ps        336.5 ps        389.2 ps        415.8 ps
FF           278.6 ps        295.1 ps        340.7 ps        363.4 ps
============ =============== =============== =============== ===============

The GDS holds one label for each supply net, so a supply pin of the slice is
matched to a GDS pin shape by shape alone, except the two that carry the
labels. At the top, M8 and M9 carry only the supplies and are traced
together, so every supply pin of the top is matched to a pin shape of its own
net.

Integration requirements
------------------------

Each requirement is given with its figure from runs s13 and t16.

================================= =============================================================
Requirement                       Figure
================================= =============================================================
Clock arrival at the block's      the fabric's launch and capture flops and the host DMA's
registers, from the ``clk`` pin   flops must be clocked at the mean arrival of ``clk`` at the
                                  block's registers, from which every port budget counts:
                                  486.4 ps at SS (latest register 525.9 ps) and 341.3 ps at FF
                                  (latest 364.5 ps) over both levels' registers, from flat
                                  timing; the top's own timing reads 470.5, 372.7 and 320.3 ps at SS, TT and FF
Bumps of each rail                a 30 um grid over the whole block, VSS half a pitch from VDD in
                                  both directions, each bump on a pad of at least 10 um over M9;
                                  the drop analysis feeds each pad at points 2 um apart along the
                                  M9 straps of its rail under it (the top's supply pins)
Current of each slice             90.1 mW on the workload at TT, about 129 mA at 0.7 V
Power of the block                726.3 mW on the workload at TT, the eight slices included
Reserved M7 tracks                one in four, 0.256 um apart, 4,185 tracks, the first at
                                  x = 0.208 um; each is open over the whole block
Minimum input delay of the probe  0 ps at the top's probe pins from the mean clock arrival at
ports                             the registers; the slice's probe pins assume -20 ps in both
                                  modes, the top's shortest path from its probe pin at FF
                                  (10.7 ps in run t4) less the top trunk's variation (30.5 ps
                                  in run t7's flat timing)
Reset lengths                     ``rst_n`` low for at least 24 ns and ``reg_rst_n`` for at least
                                  32 ns, with both clocks running
Static drop                       slice 0.53% from its M6 pins (limit 0.75%); top 1.24% on VDD
                                  and 1.31% on VSS from the bumps (limit 1.75%); 1.84%
                                  through both levels against 2.5%
================================= =============================================================

Flat timing across both levels passes, with 1.8 ps of hold at FF (7.9 ps
on the probe inputs) and a clock skew of 74.8 ps at SS against 100 ps.
These figures come from run t16.

What was not checked
--------------------

On the databases of runs s10 and t10, the top's three models pass the timing
check once their ``clk`` insertion is written as above. Before that, the
check passed the top's SS and TT models with an earliest ``clk`` insertion
that left out the slices' own latency (up to 135 ps), and failed the FF
model on figures that came from no register. After that change, ``make
check-views`` passes on runs s10 and t10: the pin checks of both levels,
the reserved-track check, and all six timing models at SS, TT and FF. It
passes on runs s12 and t13, and on runs s13 and t16, as well.

The timing check compares the models in the flow's mode only, in which
``scan_en`` is free, because the views are written in that mode. It compares
each output's latest clock-to-output delay only, because a model made by
OpenSTA holds no earliest one. The top therefore reads hold on a slice's
outputs from the latest delay, which only flat timing across both levels
judges. The pin check matches a supply pin of the slice to its net by shape
only, as given above.
