First full pass to GDS and sign-off
===================================

Both levels went from synthesis to GDS on the frozen RTL, and each had a
whole ``signoff run`` with ``--record``. The slice is run s4
(``008_slice_global_route.rst`` to global route, ``006_slice_route.rst``
for its bounded detailed route), fill and GDS with ``make slice-final``.
Its views for the top (LEF, and Liberty for SS, TT and FF, one corner a
session) were written from the routed database. The top is run t4: the flow
of ``007_top_grid_and_trunk.rst`` from synthesis to GDS on those views, with
the slice's GDS merged, ``make top-final top-gds`` (4 threads, route 8).

Slice sign-off
--------------

The slice's first whole run found two faults of the bench, not of the
design. The bench judged ``dma_valid`` from cycle 1, before the synchronized
reset had reached it, and the readout stage's spacing assertion judged
registers from an all-ones start. Both broke every gate-level run. The bench
now checks the stream from two cycles after ``rst_n`` rises and holds the
design's assertions off through the power-on reset. The slice's design
description also listed only the workload run, so its coverage (89.8% of
branches) and mutants (20 of 30) came from one run; it now lists all eleven.
The record is the third whole run:

============ ======= =========================================================
Check        Result  Figure
============ ======= =========================================================
slack        fail    setup -33.3 ps at SS, 27 of 17,678 endpoints, packer group
                     selection (``u_packer.covered[130]`` to
                     ``u_packer.group_inc_b[4]``); hold -5.2 ps at FF, 7 probe
                     inputs
clocks       fail    clock slew 87.9 ps at TT against 60 ps, 307 of 8,220 pins
routing      fail    the router's 4,705 markers
drc          fail    223 spacing markers on M4 to V5 in the crowded area
lvs          fail    112 shorts at the router's markers
ir           pass    0.53% on VDD, 0.52% on VSS, worst at bank 7's macro
coverage     pass    100% of lines and branches
mutants      pass    27 of 30, 20 of 20 in control
gatesim      pass    22 of 22
power        pass    90.6 mW on the workload
others       pass    lock, design, bench, size, equiv, rtl, structure,
                     crossings, placement, macros, grid, parasitics, corners,
                     electrical, sdc, constrained, exceptions
============ ======= =========================================================

The verdict was ``SIGNOFF FAIL``: the run started before ``signoff/pending``
listed its misses.

Top sign-off
------------

The top's first whole run found its configuration incomplete: scan was not
declared as inserted (``equiv`` and ``rtl`` saw every register differ), the
two unread low address bits were not listed, and the reset and register
bridge crossings had no entries. With them added, a run of ``structure``,
``equiv``, ``rtl`` and ``crossings`` passed all four. The whole run gave:

============ ======= =========================================================
Check        Result  Figure
============ ======= =========================================================
slack        fail    setup -28.6 ps at SS on 1,305 of 10,256 endpoints, probe
                     pins into the slices' probe pins; hold +3.9 ps at FF
clocks       fail    clock slew 78.4 ps at TT against 60 ps, 131 of 2,856 pins
ir           fail    4.85% on VDD, 3.85% on VSS against 1.75%, worst inside
                     the slices' footprints
lvs          fail    one short between VDD and VSS
logic        fail    structure, equiv, rtl and crossings, on the configuration,
                     mended as above
routing      pass    no marker
gatesim      pass    22 of 22
coverage     pass    99.7% of lines, 99.6% of branches
mutants      pass    28 of 30, 18 of 20 in control
drc          fail    338 spacing markers on M4 to V5 in the windows checked,
                     inside the slices' footprints
levels       fail    the slice's run is not a pass
others       pass    lock, design, bench, size, placement, macros, grid,
                     parasitics, corners, electrical, sdc, constrained,
                     exceptions, power
============ ======= =========================================================

Own checks
----------

============================== ======= ==================================================
Check                          Result  Figure
============================== ======= ==================================================
slice starting utilization     pass    52.88%, core 120.74 x 120.96 um
top outline and channels       pass    7.47:1, channels at most 12 um, 9 of 9 checks
slice rule report              fail    padding clean, 224 trunk segments (288 um) below
                                       M5 on 382 trunk nets
top rule report                fail    padding clean, 463 trunk segments (254 um) below
                                       M6 on 313 trunk nets; the report had no
                                       reserved-track rule then
scan shift                     pass    4 slice chains of 2,055 flops, 34 top chains
Vt mix                         pass    8.76% SLVT slice, 5.87% top, 8.63% overall
four-state reset               pass
flat timing, SS                fail    setup -58.4 ps, hold +16.9 ps; clk skew 143.1 ps over
                                       68,524 registers, insertion 663.2 ps (mean 588.0 ps)
flat timing, FF                fail    setup +124.1 ps, hold -19.1 ps; clk skew 116.1 ps,
                                       insertion 462.9 ps
IR sum                         fail    0.526% slice and 4.849% top, 5.375% against 2.5%
============================== ======= ==================================================

Not done in this pass: the ECO stage on the routed slice, a rerun of the
slice's route with the crowded area relieved, and the top's IR fix.
