Clock trunk, fourth attempt
===========================

Run s9b-trunk takes run s9b's routed slice (``route.odb``, 92 trunk
segments and 180.3 um below M5) through the trial stage ``make
slice-trunk`` at 4 threads, and then through the ECO, final and GDS stages.
The stage now keeps neighbouring pin windows apart, routes again in their
own windows the trunk nets that still leave lower metal outside them, and
ends with a detailed route of the whole database in which no net is held.
The segments were at 0 before that last route, which rerouted the two root
nets and left one segment of 0.12 um on ``clk``. signoff's routing, drc
and lvs pass on the GDS written from it, so the corner spacing faults of
run s7-trunk are gone, but the trunk rule still fails on that one segment.

Cause
-----

Run s7-trunk left 23 segments between two cells of one trunk net in
neighbouring rows. The first session leaves M2 to M4 open in boxes 0.45 um
around every trunk cell, and where two boxes overlap the open area is
their union, so a segment can run from one cell's box into the other's and
lie within 0.5 um of neither.

Cutting the boxes apart cleared those segments, but the first route of run
s9b still left 6 segments (1.06 um) on 5 nets. Each of them is an M4 jog
of 0.12 to 0.22 um inside the open box of a clock gate on another trunk
net, for example::

   clknet_2_1_0_clk M4 (35.184 92.064) (35.352 92.088)
      open box of u_packer.g_rank[2].u_gate.u_icg_9, nearest own cell 3.5 um away

M5 runs vertically, so the router makes a short horizontal shift of an M5
wire on M4 wherever M4 is open. The boxes are open to every net in the same
route, so they cannot keep one net out of another net's boxes.

The 14 corner spacing faults of run s7-trunk lay between nets of which one
was held as special wiring while the other was routed. Held wiring also
carries no non-default rule. The two root nets ``clk`` and ``clknet_0_clk``
are the only nets with the tree's rule ``CTS_NDR_0``, which doubles the
spacing on every layer, and the last route of this run found 8 metal spacing
markers (5 on M2, one each on M3, M5 and M6) that the repair session had not
reported, and rerouted exactly those two nets to clear them.

Fix
---

The trial stage now runs four sessions:

1. ``trunk``: as before, every routed net but the trunk's is held and the
   trunk is routed alone, but where two cells' boxes overlap or touch, both
   are cut back along the wider gap between the cells, 0.1 um apart, and
   never into a cell. In run s9b 219 pairs of the 646 trunk cells were cut.
2. ``trunk_strays``: the trunk nets that still have lower metal farther
   than 0.5 um from every cell of their own net (the rule report's test)
   are routed again, with only their own cells' boxes open and every other
   net held, the rest of the trunk included.
3. ``trunk_repair``: as before, the trunk is held and the other nets are
   routed around the markers.
4. ``trunk_last_route``: every net is ordinary, and the detailed router
   runs once more on the whole database. The session lists each trunk net
   whose wires changed, with its new shapes below M5, and fails on a
   router marker.

Results
-------

============================ ============ ============= ============= ============= =============
Figure                       s9b route    ``trunk``     ``strays``    ``repair``    last route
============================ ============ ============= ============= ============= =============
Trunk segments below M5      92, 180.3 um 6, 1.06 um    0             0             1, 0.12 um
Router markers at the end    0            7 (held)      0 (held)      0             0
Markers, first iteration     none         227           9             40            8
Session time, 4 threads      none         1,042 s       351 s         1,129 s       1,454 s
============================ ============ ============= ============= ============= =============

The rule report (``rules/rule_report.tcl``) on each session's database::

   trunk_strays.odb    clock_trunk  PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   trunk_repaired.odb  clock_trunk  PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   trunk.odb           clock_trunk  FAIL  1 segments, 0.12 um below M5 on 84 trunk nets,
                                    first: clk M4 0.12 um at (62.69 61.06)

The last route's list of changed trunk nets::

   trunk change: clk, 11 shapes before, 11 after, 9 new, 3 new below the trunk
     M4 (62.688 61.056) (62.808 61.080)
   trunk change: clknet_0_clk, 41 shapes before, 40 after, 18 new, 6 new below the trunk
   trunk change: 2 trunk nets rerouted

The one segment left is the shift of ``clk`` from the port's M5 track
(x = 62.796 um, on the south edge) to the track of ``clkbuf_0_clk``'s input,
3.2 um below the buffer. The rule counts cells only, and the port is none,
so it is a segment. Run s9b's own route has the same jog at (62.69 61.01).
The other new shapes below M5 lie within 0.5 um of their own cells.

ECO and final stages
--------------------

The ECO stage reads ``route.odb`` and its SPEF, so for this run s9b's
``route.odb`` and ``route.spef`` were copied aside (``route_s9b.odb``,
``route_s9b.spef``), ``trunk.odb`` was copied over ``route.odb``, and
``make SLICE_ROUTE_THREADS=4 slice-final`` extracted the SPEF again and ran
the ECO, final, GDS and report stages on it. The ECO found setup 5.4 ps
worse than on run s9b's route and repaired it::

   eco: setup -12.3 ps, hold 1.5 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 114 instances: 20 up, 0 up match, 0 down, 94 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: 223 nets to route again
   router markers: 0

Its detailed route (444, 24, 13 and 0 markers, 1,274 s for the stage)
rerouted no trunk net below M5: ``make slice-rules`` on ``final.odb`` gives
the same single segment::

   clock_trunk      FAIL  1 segments, 0.12 um below M5 on 84 trunk nets,
                    first: clk M4 0.12 um at (62.69 61.06)

=========================== =================== ===================
Figure (flow reports)       s9b                 s9b-trunk
=========================== =================== ===================
Trunk segments below M5     92, 180.3 um        1, 0.12 um
Setup at SS                 +1.9 ps             +5.4 ps
Hold at SS                  +24.3 ps            +20.4 ps
Setup at FF                 +100.8 ps           +102.7 ps
Hold at FF                  +5.0 ps             +3.0 ps
Register clocks at SS       165.4 to 203.0 ps,  164.2 to 205.5 ps,
                            mean 186.3 ps       mean 187.8 ps
Register clocks at FF       104.4 to 133.7 ps,  103.8 to 137.0 ps,
                            mean 120.0 ps       mean 121.5 ps
ECO before repair (SS)      setup -6.9 ps,      setup -12.3 ps,
                            hold +1.3 ps        hold +1.5 ps
ECO changes                 43 resized, 5 hold  114 resized, 27 hold
                            buffers, 81 nets    buffers, 223 nets
Cells, SLVT cells           44,087, 2,945       44,109, 3,000
=========================== =================== ===================

Timing figures are the final stage's reports on extracted parasitics
(``final_flow_slow.txt``, ``final_flow_fast.txt``), not signoff's. The
rerouted trunk spreads the register clocks by 41.3 ps at SS against
37.6 ps, which costs the ECO more repair, and hold at FF falls by 2 ps.

Sign-off
--------

``signoff run signoff/cov_slice.toml --only routing,drc,lvs --out
build/signoff/trunk4 -j 4`` on that GDS::

   PASS  lvs          7 of 7 items passed, 83 s
   PASS  routing      6 of 6 items passed, 339 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 549 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others

No session of the router reported a corner spacing marker in this run, so
it is not known whether the repair session made any of the faults that run
s7-trunk had. With every net ordinary in the last route, the router judges
every spacing against the trunk, and signoff's routing found none.

Using the stage in the flow
---------------------------

To take the trunk into the build, the ECO's parasitics session and the ECO
stage would open ``trunk.odb`` instead of ``route.odb``, and their make
rules (``route.spef`` and ``eco.odb``) would depend on ``trunk.odb``.
``make`` would then run the four trunk sessions after every route, about
66 minutes at 4 threads. That has not been done, since the rule still
fails.

What failed or was not checked
------------------------------

- The trunk rule is not met: 1 segment of 0.12 um on ``clk`` after the
  last route. A fifth attempt would have to keep the root nets' rule in the
  repair session, for example by growing their held shapes by the rule's
  extra spacing, so that the last route has nothing to repair on them. The
  cause of the 8 markers is inferred from the two nets that were rerouted,
  since the router's report keeps only the last iteration's markers.
- A hand session routed ``clk`` alone again on ``trunk.odb`` in its own
  window, with every other net held (``trunk_strays.tcl`` opening
  ``trunk``, 188 s, database ``trunk_clk.odb``, not taken further). It
  kept ``clk`` on M5 and M6 but ended at 1 marker::

     Metal Spacing  net:_16931_ net:clk  (62.819 61.472) (62.860 61.504) on M6

  The first session had a marker on the same net pair at the same place.
  ``clk`` must shift from the port's track to the buffer's below
  ``clkbuf_0_clk``, and with M4 closed that shift lands on M6 beside
  ``_16931_`` at twice the spacing. A port placed on the buffer input's
  track, or a repair that keeps the rule against held root nets, would
  remove the conflict. Neither was tried.
- signoff's ``slack`` and ``clocks`` were not run on this database. Hold
  at FF is 3.0 ps in the flow's report, 2 ps less than run s9b's.
- The slice's views were not written from this database, and
  ``TOP_SLICE_MEAN_PS`` was not set from its clock mean.
- The build folder of this run keeps the trial's ``eco.odb``, ``final.*``
  and reports. ``route.odb`` and ``route.spef`` were moved back, with their
  dates, and the trial's SPEF is ``trunk.spef``.
- The first session ran at commit ``3ac73b7``. The later sessions ran by
  hand at commit ``14cdc25``, in which the first session's script changed
  only in how it names the nets to route. The stage's stamp was written by
  make from ``14cdc25``, without a rerun of the first session.
- The top's trunk stage was changed alike in its first session but was not
  run.
