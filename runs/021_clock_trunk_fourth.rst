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

Fifth attempt: run s9b-trunk5
-----------------------------

Run s9b-trunk5 starts again from the first session's database of run
s9b-trunk (``trunk_first.odb``, which was not run again) and runs the
later sessions at 4 threads with two changes: a held net with a
non-default rule keeps that rule's spacing, and a new fifth session routes
alone the trunk nets that the last route took below the trunk. The trial
ends with 0 segments and 0 router markers.

Cause
~~~~~

The repair session held the two root nets as special wiring at their own
size, so the router kept the LEF's spacing from them, not the doubled
spacing of ``CTS_NDR_0``. On ``trunk_strays.odb`` the shift of ``clk`` on
M6 lies one track above the signal net ``_16931_``, 32 nm apart where the
rule asks for 64 nm::

   clk       M6 (62.684 61.504) (62.812 61.536)
   _16931_   M6 (61.004 61.440) (90.652 61.472)

The first session had reported this pair, and a short with ``_18488_`` on
the shift's own track. The repair moved ``_18488_`` but, judging the LEF's
spacing only, left ``_16931_`` in place. The last route judged the rule,
and it rerouted ``clk`` with its shift on M4.

Fix
~~~

1. ``hold_nets`` grows every metal box of a held net with a non-default
   rule, the metal of its vias included, by the spacing that the rule
   adds: 18 nm on M2 and M3, 24 nm on M4 and M5 and 32 nm on M6. M1 keeps
   its size, since a grown pin contact would reach the cell's other pins.
   The strays, repair and last strays sessions hold the root nets this
   way.
2. ``trunk_last_strays``: after the last route (which now writes
   ``trunk_last.odb``), every trunk net with lower metal farther than
   0.5 um from its own cells is routed again alone, in its own windows,
   with every other net held. A marker fails the stage.

A grown box on M4 to M6 is wider than the width at which the LEF's
spacing table asks for 72 nm, so the repair keeps other nets 96 nm (M4,
M5) or 104 nm (M6) from a root wire, where the rule asks for 48 or 64 nm.
This costs tracks beside the two root nets only.

Results
~~~~~~~

============================ ==================== ==================== ====================
Session                      Figure               s9b-trunk            s9b-trunk5
============================ ==================== ==================== ====================
``trunk_strays``             markers by iteration 9, 2, 2, 0           9, 2, 2, 0
                             time                 351 s                381 s
``trunk_repair``             markers by iteration 40, 40, 40, 3, 3, 0  122, 122, 122, 42, 0
                             time                 1,129 s              1,409 s
``trunk_last_route``         markers by iteration 8, 8, 8, 5, 5, 0     2, 2, 2, 0
                             root nets rerouted   2                    2
                             trunk segments after 1, 0.12 um           1, 0.12 um
                             time                 1,454 s              1,354 s
``trunk_last_strays``        markers by iteration none                 6, 0
                             trunk segments after none                 0
                             time                 none                 about 130 s
============================ ==================== ==================== ====================

The repair's first iteration found 122 markers against run s9b-trunk's
40, the extra ones against the grown root nets (34 metal spacing markers
on M5 and 17 on M6, where run s9b-trunk had 2 and 0). The last route's first iteration found 2 M2
metal spacing markers where run s9b-trunk had found 8 on M2, M3, M5 and
M6, so the M5 and M6 conflicts are gone. The router keeps only the last
iteration's markers, and it cleared both, so they are not listed. It
rerouted both root nets at the root buffer only::

   trunk change: clk, 11 shapes before, 11 after, 11 new, 3 new below the trunk
     M3 (62.712 63.843) (62.730 64.350)
     M4 (62.688 62.064) (62.808 62.088)
     M4 (62.688 63.840) (62.733 63.864)
   trunk change: clknet_0_clk, 41 shapes before, 42 after, 13 new, 2 new below the trunk
     M3 (62.964 64.275) (62.982 64.314)
     M4 (62.961 64.272) (63.000 64.296)

``clk``'s shift went to M4 again, now at y = 62.06 um, 2.2 um below
``clkbuf_0_clk``. The last strays session routed ``clk`` alone, with M4
closed outside the buffer's window, and ended at 0 markers with the shift
on M6::

   trunk strays after the last route: 1 nets, clk
   trunk: 0 router markers with the other nets held
   trunk change: clk, 11 shapes before, 11 after, 11 new, 2 new below the trunk
     M3 (62.712 63.891) (62.730 64.314)
     M4 (62.688 63.888) (62.733 63.912)
   trunk strays after their own route: 0 nets

The rule report (``rules/rule_report.tcl``) on the sessions' databases::

   trunk_strays.odb    clock_trunk  PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   trunk_repaired.odb  clock_trunk  PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   trunk_last.odb      clock_trunk  FAIL  1 segments, 0.12 um below M5 on 84 trunk nets,
                                    first: clk M4 0.12 um at (62.69 62.06)
   trunk.odb           clock_trunk  PASS  0 segments, 0.00 um below M5 on 84 trunk nets

ECO and final stages
~~~~~~~~~~~~~~~~~~~~

The ECO was pointed at the trial's output as in run s9b-trunk: run s9b's
``route.odb`` and ``route.spef`` were copied aside, ``trunk.odb`` was
copied over ``route.odb``, and ``make SLICE_ROUTE_THREADS=4 slice-final``
extracted the SPEF again and ran the ECO, final, GDS and report stages.
Afterwards run s9b's files were moved back with their dates, and the
trial's SPEF is ``trunk.spef``. The first ECO run was killed (exit 137)
2.7 minutes into its detailed route, while another run held most of the
machine's memory, and the second ran through::

   eco: setup -12.3 ps, hold 1.5 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 113 instances: 19 up, 0 up match, 0 down, 94 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: 223 nets to route again
   router markers: 0

Its detailed route went through 445, 20, 4, 1, 1 and 0 markers (1,338 s
for the stage). ``make slice-rules`` on ``final.odb``::

   padding          PASS  0 cells of 182 padded masters too close
   clock_trunk      PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   clock_trunk_wired PASS  0 trunk nets without wires
   rule_report: placement and routing rules clean

=========================== =================== =================== ===================
Figure (flow reports)       s9b                 s9b-trunk           s9b-trunk5
=========================== =================== =================== ===================
Trunk segments below M5     92, 180.3 um        1, 0.12 um          0
Setup at SS                 +1.9 ps             +5.4 ps             +5.2 ps
Hold at SS                  +24.3 ps            +20.4 ps            +20.5 ps
Setup at FF                 +100.8 ps           +102.7 ps           +101.7 ps
Hold at FF                  +5.0 ps             +3.0 ps             +1.7 ps
Register clocks at SS       165.4 to 203.0 ps,  164.2 to 205.5 ps,  163.0 to 204.4 ps,
                            mean 186.3 ps       mean 187.8 ps       mean 186.6 ps
Register clocks at FF       104.4 to 133.7 ps,  103.8 to 137.0 ps,  103.1 to 136.4 ps,
                            mean 120.0 ps       mean 121.5 ps       mean 120.8 ps
ECO before repair (SS)      setup -6.9 ps,      setup -12.3 ps,     setup -12.3 ps,
                            hold +1.3 ps        hold +1.5 ps        hold +1.5 ps
ECO changes                 43 resized, 5 hold  114 resized, 27     113 resized, 27
                            buffers, 81 nets    hold buffers, 223   hold buffers, 223
                                                nets                nets
Cells, SLVT cells           44,087, 2,945       44,109, 3,000       44,109, 3,000
=========================== =================== =================== ===================

Timing figures are the final stage's reports on extracted parasitics, not
signoff's. Hold at FF is 1.3 ps below run s9b-trunk's and 3.3 ps below run
s9b's.

Sign-off
~~~~~~~~

``signoff run signoff/cov_slice.toml --only routing,drc,lvs,slack,clocks
--out build/signoff/trunk5 -j 4`` on the GDS and database of the final
stage::

   PASS  lvs          7 of 7 items passed, 79 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  routing      6 of 6 items passed, 438 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       10 of 10 items passed, 701 s
   PASS  drc          3 of 3 items passed, 762 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others
   figures: wire_length_um=3.7474e+05 period_ns=1 setup_slack_ns=0.00516 hold_slack_ns=0.001743

The worst setup is +5.2 ps at SS (``probe_data[155]`` into the probe
input register) and the worst hold +1.7 ps at FF, in both modes. Register
clock skew at the port is 14.0 ps at SS against 50 ps, and the worst clock
slew at TT is 41.5 ps against 60 ps. signoff's routing does not judge the
root nets' doubled spacing, as its note says, and its drc ran on 36 of the
169 windows.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The last route still found 2 markers on the root nets and rerouted
  them, so the trunk rule holds only because the last strays session puts
  ``clk`` back on its layers afterwards. The 2 markers were cleared by the
  router and are not listed. Both nets changed only near
  ``clkbuf_0_clk``, so the markers presumably lay there, between shapes
  that the repair could not judge. A scratch search of ``trunk_repaired.odb``
  found no other net's wire within the rule's spacing of a root net, but
  both root nets' M2 via pads on the buffer's pins (y = 64.296 to
  64.314 um) lie 27 nm from the VSS follow rail on M2, where the rule asks
  for 36 nm. The last route moved ``clk``'s pad 36 nm up, and the last
  strays session put it back at 27 nm with no marker, so whether the
  router judges the rule against the rail is not known. signoff's routing
  does not judge it either.
- The last strays session routes ``clk`` with every other net held, so
  the router did not judge corner spacing between ``clk``'s new wires and
  the held nets (the faults of run s7-trunk). Only signoff's routing and
  drc checked it.
- The grown boxes ask for more spacing on M4 to M6 than the rule does
  (96 or 104 nm for 48 or 64 nm), which the repair paid with 82 more
  markers in its first iteration and 280 s.
- The first session was not run again: ``trunk_first.odb`` is run
  s9b-trunk's, from commit ``3ac73b7``. The strays, repair and last route
  sessions ran by hand, with make's command line, at commit ``2618742``,
  and the last strays session at ``862ffa5``, whose only other change is
  the name of the last route's database, so ``trunk.odb`` of the last
  route was copied to ``trunk_last.odb``. The stage's stamp was not
  written, so ``make slice-trunk`` would run all five sessions again.
- The ECO and final stages ran through make at commit ``862ffa5``. No
  later stage reads ``trunk.odb`` in the flow: the ECO was pointed at it
  by hand as described above.
- The slice's views were not written from this database, the whole
  ``signoff run`` was not made, and ``TOP_SLICE_MEAN_PS`` was not set from
  its clock mean. The top's trunk stage shares the changed hold and was
  not run.

Top
---

Run t9-trunk takes run t9's routed top (``route.odb``, 501 trunk segments
and 315.2 um below M6 on 268 trunk nets) through the top's trial stage
``make top-trunk`` at 4 threads. The stage now has the slice's five
sessions, in top scripts of the same names (``flow/savory_cov/trunk*.tcl``)
that call the procedures of ``flow/common/trunk_route.tcl``. The trunk
layers are M6 and M7, M2 to M5 are blocked outside the pin windows, and
the windows and the stray test are the slice's (0.45 um, cut 0.1 um apart,
0.5 um). The top's tree has no non-default rule (``-apply_ndr none``), so
no held net is grown. The trial cut the segments from 501 to 18, but the
last session ended at 1 router marker and failed, so the stage wrote
``trunk_markers.odb`` and no ``trunk.odb``. The final stage and sign-off
below ran on ``trunk_markers.odb``.

Results
~~~~~~~

============================ ============= ============= ============= ============= ============= =============
Figure                       t9 route      ``trunk``     ``strays``    ``repair``    last route    last strays
============================ ============= ============= ============= ============= ============= =============
Trunk segments below M6      501, 315.2 um 97, 40.2 um   47, 14.0 um   47, 14.0 um   48, 15.2 um   18, 7.6 um
Nets routed                  all           268 trunk     58 strays     22,961 free   all           23 strays
Router markers by iteration  none          316, 143,     126, 35, 27,  49, 49, 49,   3, 3, 3, 0    91, 20, 17,
                                           119, 35, 27,  21, 20, 20, 3 3, 3, 0                     8, 8, 1, 1
                                           27, 17
Markers at the end           0             17 (held)     3 (held)      0             0             1 (held)
Session time, 4 threads      none          574 s         537 s         636 s         454 s         245 s
============================ ============= ============= ============= ============= ============= =============

The five sessions took 2,446 s. The rule report (``rules/rule_report.tcl``
with ``CLOCK_TRUNK_LAYERS=M6-M7``) on each session's database::

   route.odb           clock_trunk  FAIL  501 segments, 315.19 um below M6 on 268 trunk nets
   trunk_first.odb     clock_trunk  FAIL  97 segments, 40.23 um below M6 on 268 trunk nets,
                                    first: clk_trunk_w_w_y M3 0.97 um at (197.60 12.49)
   trunk_strays.odb    clock_trunk  FAIL  47 segments, 14.02 um below M6 on 268 trunk nets,
                                    first: clk_trunk_w_w_y M3 0.90 um at (197.60 12.56)
   trunk_repaired.odb  clock_trunk  FAIL  47 segments, 14.02 um below M6 on 268 trunk nets
   trunk_last.odb      clock_trunk  FAIL  48 segments, 15.16 um below M6 on 268 trunk nets
   trunk_markers.odb   clock_trunk  FAIL  18 segments, 7.57 um below M6 on 268 trunk nets,
                                    first: clknet_0_u_readout.g_entry[13].u_entry_gate.gated_clk
                                    M5 0.22 um at (550.70 6.47)

The first session opened 578 windows (1,629 pairs cut apart) with 13,280
obstructions. The repair cleared its markers in six iterations and moved
no trunk net. The last route found 3 markers, which it cleared and does
not list, and rerouted one trunk net at the place where the first session
had left a short on it::

   violation type: Short
     srcs: net:net6933 net:clk_delay_tree_1_9_n4
     bbox = (604.4290, 11.9040) - (604.5290, 11.9280) on Layer M4

   trunk change: clk_delay_tree_1_9_n4, 22 shapes before, 10 after, 7 new, 4 new below the trunk
     M4 (603.177 11.904) (604.317 11.928)
   trunk change: 1 trunk nets rerouted

The last strays session routed 23 nets, rerouted 21 of them and left 12
stray::

   trunk strays after the last route: 23 nets, clk_trunk_w_w_y clk_trunk_y ...
   trunk: 1 router markers with the other nets held
   trunk change: 21 trunk nets rerouted
   trunk strays after their own route: 12 nets
   router markers: 1

Its marker is the one that the strays session also ended with, at the
same place::

   violation type: Metal Spacing
     srcs: obstruction: obstruction: obstruction: obstruction:
           net:u_readout.g_entry[4].u_entry_gate.gated_clk
     bbox = (572.0630, 8.8560) - (572.0760, 8.8740) on Layer M2

It lies between the net's M1 to M2 via pad (x = 572.035 to 572.063 um)
and the edge of the session's own M2 obstruction, 13 nm away. The
obstructions are removed before the database is written, and a scratch
search of ``trunk_markers.odb`` found no other net's M2 within 0.26 um
along that track, so the marker is most likely not a fault of the wiring.
The stage still counts it and fails.

Cause
~~~~~

The strays session left 22 of its 58 nets stray. A scratch search of
``trunk_strays.odb`` found every one of the 47 shapes left inside the pin
window of a cell on another trunk net, as the slice's first session left
its 6, for example::

   clknet_0_u_readout.g_entry[8].u_entry_gate.gated_clk M4 (593.424 7.968)-(593.832 7.992)
      in the window of clkbuf_2_3_0_u_readout.g_entry[7].u_entry_gate.gated_clk
   clk_gate_2 M5 (384.432 12.484)-(384.456 12.764)
      in the window of clkbuf_4_11__f_clk_local_2

In the slice the strays were 5 nets far apart, so their windows did not
meet. At the top 34 of the 47 shapes lie among the readout's entry gates
and their trees (x = 545 to 595 um, y = 6 to 10 um) and the other 13
along the trunk's buffer row (y = 12.2 to 13.6 um). All 58 nets' windows
are open to each of them in the one route, so most of the M5 jogs (30 of
the 47 shapes, 0.03 to 0.41 um) and the M2 to M4 runs (up to 1.57 um)
came back inside a neighbour's window. The last strays session routes its
nets the same way, and 16 of its 18 segments lie among the entry gates.

Routing the strays in groups whose windows do not meet, one session per
group, would keep each net out of the others' windows. The detailed router
reads the design once a session, so each group needs its own session, 4 to
9 minutes at the top. Markers that name only one net and the session's own
obstructions could also be left out of the count, once a check shows that
no other shape stands there. Neither was tried.

Final stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Since the one marker lies against the session's own obstruction, the
final stage was run on the failed stage's database. Run t9's
``route.odb`` and ``final.*`` were copied aside, ``trunk_markers.odb`` was
copied over ``route.odb``, and the final stage (32 s) and the GDS were run
with make's command lines. Run t9's files were then put back with their
dates, and the trial's are ``final_trunk.*``. ``signoff run
signoff/savory_cov.toml --only routing,lvs,slack,clocks --out
build/signoff/toptrunk -j 4``::

   PASS  slack        30 of 30 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 440 s
   FAIL  routing      5 of 7 items passed, 763 s
           fail rules/Corner_Spacing/M3: 2 ...: _00608_ and clknet_1_1__leaf_clk_gate_3 at 472.779 12.558 um,
                clknet_0_u_readout.g_entry[13].u_entry_gate.gated_clk and net7367 at 545.463 6.221 um
           fail rules/Corner_Spacing/M4: 1 ...: clknet_0_u_readout.g_entry[9].u_entry_gate.gated_clk and
                net9555 at 551.075 8.436 um
   PASS  clocks       16 of 16 items passed, 803 s
   figures: wire_length_um=2.4959e+05 period_ns=1 setup_slack_ns=0.013352 hold_slack_ns=0.01819

Each of the three corner spacing faults lies within 0.07 um of a shape
that the last strays session added to its trunk net, for example
``clknet_0_u_readout.g_entry[13]``'s new ``M3 (545.472 6.246) (545.490
6.405)`` beside the fault at (545.463, 6.221). That session routes its nets with every other net held as special
wiring, which is where the router does not judge corner spacing (run
s7-trunk). The slice's last strays session rerouted ``clk`` alone and met
none. No fault lies at the marker near (572.06, 8.86), which supports the
reading that it was against the obstruction only.

=========================== ========================= =========================
Figure (signoff)            t9                        t9-trunk
=========================== ========================= =========================
Trunk segments below M6     501, 315.2 um             18, 7.6 um
Setup at SS                 +9.8 ps                   +13.4 ps
Hold at FF                  +14.7 ps                  +18.2 ps
Clock slew at TT            43.4 ps                   43.4 ps
routing                     pass                      fail, 3 corner spacing
=========================== ========================= =========================

The worst setup is ``dma_ready`` into ``u_readout.fill[2]`` and the
worst hold ``dma_ready`` into ``u_readout.dma_data[11]`` at FF. The
register clock skew at the ``clk`` port is 17.0 ps at SS against 50 ps.
The t9 figures are those of *Third full pass*.

What failed or was not checked
------------------------------

- The trunk rule is not met: 18 segments (7.57 um) on 12 nets after the
  last session, against 501 (315.2 um) on run t9's route.
- The stage failed on 1 router marker, which lies against the session's
  own obstruction, so it wrote no ``trunk.odb``. The final stage and
  sign-off ran on ``trunk_markers.odb`` instead.
- signoff's routing fails on 3 corner spacing faults that the last strays
  session made against held nets. A last session that routes strays with
  other nets held cannot be judged by the router alone at the top.
- drc was not run, since it takes about 50 minutes at the top.
- The slice GDS merged into the top's GDS and read by signoff is the one
  in the build folder, run s9b-trunk5's, while the slice's LEF and Liberty
  views are run s9b's, which run t9 used. Only the slice's inner wiring
  differs between the two.
- All five sessions ran by hand, one at a time, with make's command line
  and 4 threads, because ``make -n top-trunk`` listed every stage from
  synthesis on. The first session ran at commit ``7dcd4ab``, whose
  ``trunk.tcl`` differs from the committed one only in a comment. The
  other sessions ran at ``dfd1623``, and the final stage, GDS and sign-off
  at ``e7eec4a``, whose flow files are those of ``dfd1623``. The stage's
  stamp was not written.
- The rule reports and scratch searches ran beside the route sessions,
  each in its own session with one database. The report on
  ``trunk_first.odb`` was started with 4 threads beside the 4-thread
  strays session.
- The flat timing through both levels, ``TOP_SLICE_MEAN_PS`` and the
  own checks were not run on the trial's database.

Top, second attempt
-------------------

Run t9-trunk6 takes run t9's routed top (``route.odb``) through ``make
top-trunk`` at 4 threads, with the strays routed in groups and a sixth
session. The stage ends with ``trunk.odb``, 0 trunk segments below M6 and
0 router markers, and signoff's routing, lvs, slack and clocks pass on
the final stage and GDS written from it.

Cause
~~~~~

Three faults were left by run t9-trunk. Its strays sessions routed every
stray net at once with all their windows open, so a net passing over a
neighbour's clock gate jogged down inside that gate's window (47 and 18
segments left). The last strays session ended on one M2 metal spacing
marker between a via pad of ``u_readout.g_entry[4]``'s gated clock and the
session's own obstruction. The ICG's window had been cut at its own edge
(x = 572.076 um), where a buffer abuts it, so the obstruction began 13 nm
from the GCLK pin's pad. Finally, the three corner spacing faults of
signoff's routing lie between wires that the last strays session added and
held nets, which the router does not judge for corner spacing. Two of
them, read from ``trunk_markers.odb``, are::

   clknet_0_u_readout.g_entry[13]  M3 (545.472 6.221) (545.490 6.241)
   net7367                         M3 (545.436 6.187) (545.454 6.221)
      corners 18 nm apart on the same y, where the rule asks for 20 nm
   clknet_0_u_readout.g_entry[9]   M4 (551.075 8.400) (551.105 8.424)
   net9555                         M4 (551.029 8.448) (551.075 8.472)
      corners 24 nm apart, where the rule asks for 40 nm

Fix
~~~

The top's make rule sets ``TRUNK_STRAY_GROUPS``, and only then do the
strays and last strays sessions run in rounds:

1. Each round finds the strays, splits them into groups and routes only the
   first group, alone, with the group's windows open and every other net
   held. A net's area is the box around its cells and ports grown by 0.5 um.
   Two nets conflict when either area meets a window of the other, and each
   net goes into the first group without a conflict, the most conflicted
   nets first. The next round reads the database of the one before. The
   make rule stops after a round that leaves no stray, after a round that
   leaves as many strays as the one before, or after 20 rounds. The last
   strays rounds fail in the last two cases.
2. Where two cells of the routed nets are closer than the 0.1 um strip, the
   strip is cut whole, into both cells, if it stays 0.1 um from every pin
   of the routed nets on them. Without this, ``u_readout.g_entry[15]``'s
   gated clock kept a 1.57 um M2 wire from the ICG's GCLK pin to the
   abutting root buffer's input through 20 rounds of a first trial, since
   the two windows touched.
3. A marker whose sources are the session's own obstructions and one net
   is not counted once a search of the database, with the obstructions
   gone, finds no other shape within the layer's spacing of it: other
   nets' wires and special wiring, ports, obstructions, and the placed
   pins and obstructions of the cells there. ``scripts/check_trunk_markers.tcl``
   runs the same count on a database and a router report.
4. A sixth session, ``corner``, reads the last strays rounds' database,
   holds the whole trunk and lets every other net move, as the repair
   session does. The trunk nets that the last strays rounds rerouted are
   held with their M2 to M5 boxes grown by the LEF's convex corner spacing
   less the layer's spacing (2 nm on M2 and M3, 16 nm on M4 and M5). A free
   wire that keeps the ordinary spacing from a grown box then also clears
   the corner rule. Grown so, each of run t9-trunk's three faults comes
   within the layer's spacing of a grown box (16 nm on M3 and 8 nm on M4,
   against 18 and 24 nm), so the router would have reported all three. A
   marker fails the stage.

The slice's make rule sets none of this, so its sessions route all strays
at once, cut no window into a cell and run no sixth session. The one change
that the slice also takes is the marker count: it only lowers the count
of a session that ended on markers, and the slice's strays and last strays
sessions of run s9b-trunk5 ended on none.

Results
~~~~~~~

The first session was run again by make and wrote a ``trunk_first.odb``
identical, byte for byte, to run t9-trunk's. The strays rounds then took
the 58 strays in 14 rounds, each of which ended at 0 markers:

====== ====== ======= ========================== ======== ============
Round  Groups  Nets    Markers by iteration       Time     Strays left
====== ====== ======= ========================== ======== ============
1      14      7       9, 3, 3, 3, 0              149 s    51
2      13      7       21, 2, 2, 1, 1, 0          126 s    44
3      12      10      29, 4, 3, 2, 2, 0          152 s    34
4      11      8       17, 5, 4, 3, 3, 0          103 s    26
5      10      4       1, 0                       51 s     22
6      9       3       9, 4, 2, 0                 55 s     19
7      8       2       3, 1, 0                    48 s     17
8      7       1       17, 6, 6, 1, 1, 0          64 s     16
9      6       1       0                          43 s     15
10     5       2       2, 2, 2, 2, 0              83 s     13
11     4       3       10, 4, 3, 3, 0             92 s     10
12     3       3       3, 2, 1, 0                 65 s     7
13     2       3       13, 2, 2, 1, 1, 0          88 s     4
14     1       4       4, 1, 0                    54 s     0
====== ====== ======= ========================== ======== ============

Round 14 routed ``u_readout.g_entry[15]``'s gated clock with the strip cut
into the ICG and its buffer, the only cut into cells in the run.

==================== ================================ ================================
Session              t9-trunk                         t9-trunk6
==================== ================================ ================================
``trunk``            97, 40.2 um                      97, 40.2 um
                     316, 143, 119, 35, 27, 27, 17    the same markers
                     574 s                            483 s
``strays``           47, 14.0 um                      0
                     58 nets at once                  58 nets in 14 rounds,
                     126, 35, 27, 21, 20, 20, 3       each ending at 0 markers
                     537 s                            1,451 s
``repair``           47, 14.0 um                      0
                     49, 49, 49, 3, 3, 0              58, 58, 58, 3, 3, 0
                     636 s                            534 s
``last_route``       48, 15.2 um                      1, 1.14 um
                     3, 3, 3, 0                       3, 3, 3, 0
                     454 s                            495 s
``last_strays``      18, 7.6 um                       0
                     23 nets at once                  1 net in 1 round
                     91, 20, 17, 8, 8, 1, 1           0
                     245 s                            34 s
``corner``           none                             0
                                                      1 net grown
                                                      14, 14, 14, 0
                                                      456 s
Stage                failed on 1 marker               ``trunk.odb``, 0 segments,
                     2,446 s                          0 markers, 3,453 s
==================== ================================ ================================

Each entry gives the trunk segments below M6 after the session, for the
strays sessions the nets routed, the router's markers by iteration and the
session's time. Every session of
run t9-trunk6 ended at 0 markers except the first, which left its 17 for
the repair as before. The rule report (``rules/rule_report.tcl`` with
``CLOCK_TRUNK_LAYERS=M6-M7``) on the sessions' databases::

   trunk_strays.odb       clock_trunk  PASS  0 segments, 0.00 um below M6 on 268 trunk nets
   trunk_repaired.odb     clock_trunk  PASS  0 segments, 0.00 um below M6 on 268 trunk nets
   trunk_last.odb         clock_trunk  FAIL  1 segments, 1.14 um below M6 on 268 trunk nets,
                                       first: clk_delay_tree_1_9_n4 M4 1.14 um at (603.18 11.90)
   trunk_last_strays.odb  clock_trunk  PASS  0 segments, 0.00 um below M6 on 268 trunk nets
   trunk.odb              clock_trunk  PASS  0 segments, 0.00 um below M6 on 268 trunk nets
                          clock_trunk_wired PASS  0 trunk nets without wires

The last route rerouted ``clk_delay_tree_1_9_n4`` at the short that the
first session leaves on it, as in run t9-trunk, and the last strays round
routed that net alone::

   trunk change: clk_delay_tree_1_9_n4, 22 shapes before, 10 after, 7 new, 4 new below the trunk
     M4 (603.177 11.904) (604.317 11.928)
   trunk strays round 1: routing clk_delay_tree_1_9_n4
   trunk: 0 router markers with the other nets held
   trunk strays after their own route: 0 nets

The corner session grew that net's M2 to M5 boxes (``hold:
clk_delay_tree_1_9_n4 grown by 2 2 16 16 dbu on M2 M3 M4 M5``). Its
first iteration found 14 markers, which the free nets cleared in the
fourth, and it moved no trunk net, since the trunk was held.

Marker count check
~~~~~~~~~~~~~~~~~~

No session of this run ended on a marker against its own obstructions, so
the new count was tried on run t9-trunk's database and report with
``scripts/check_trunk_markers.tcl`` (22 s each). On the real marker it
finds nothing but the net's own wiring within 18 nm, and on a copy of the
report with the marker moved 24 nm up, to 11 nm below the VSS rail, it
counts the marker::

   trunk marker not counted: Metal Spacing on M2 at (572063 8856 572076 8874) between the
      session's obstructions and u_readout.g_entry\[4\].u_entry_gate.gated_clk, no other shape within 18
   check_trunk_markers: 0 counted

   trunk marker counted: Metal Spacing on M2 at (572063 8880 572076 8890),
      net VSS special wire (0 8901) (1071576 8919)
   check_trunk_markers: 1 counted

A first version, which counted a cell as soon as its master had an M2
obstruction, counted the real marker against the ICG's own M2 obstruction,
which lies 0.38 um away at x = 571.400 to 571.686 um once the cell's
mirrored orientation is applied. The search now places each master box.

Final stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Run t9's ``route.odb`` and ``final.*`` were copied aside, ``trunk.odb``
was copied over ``route.odb``, and ``make top-gds`` ran the final stage
(32 s) and the GDS with make's own command lines. Run t9's files were then
put back with their dates, and the trial's are ``final_trunk6.*``.
``signoff run signoff/savory_cov.toml --only routing,lvs,slack,clocks
--out build/signoff/toptrunk6 -j 4``::

   PASS  slack        30 of 30 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  routing      6 of 6 items passed, 713 s
   PASS  clocks       16 of 16 items passed, 888 s
   figures: wire_length_um=2.496e+05 period_ns=1 setup_slack_ns=0.014265 hold_slack_ns=0.017186

=========================== =============== ========================= ===============
Figure (signoff)            t9              t9-trunk                  t9-trunk6
=========================== =============== ========================= ===============
Trunk segments below M6     501, 315.2 um   18, 7.6 um                0
Setup at SS                 +9.8 ps         +13.4 ps                  +14.3 ps
Hold at FF                  +14.7 ps        +18.2 ps                  +17.2 ps
Clock slew at TT            43.4 ps         43.4 ps                   43.4 ps
Register skew at ``clk``    not listed      17.0 ps                   16.1 ps
routing                     pass            fail, 3 corner spacing    pass
=========================== =============== ========================= ===============

The worst setup is at SS in the func mode, and the worst hold at FF is
the same in both modes. The t9 figures are those of *Third full pass* and
the t9-trunk figures those of *Top* above. In this run the strays rounds
were followed by the repair and by the last route, in which every net is
ordinary, so the router judged corner spacing against their wires there.
Only ``clk_delay_tree_1_9_n4`` was routed later with the other nets held,
and the corner session kept the free nets clear of its corners. signoff's
routing found no corner spacing fault on the die.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- drc was not run, since it takes about 50 minutes at the top.
- ``make top-trunk`` alone lists every stage from synthesis on, because the
  earlier stages' stamps no longer match, so the stage ran as ``make -o
  build/savory_cov/route.odb top-trunk``, which keeps run t9's
  ``route.odb`` and runs the trunk stage only.
- The first make run, at commit ``32c3cc7``, was stopped by hand during
  its repair session: its strays rounds matched this run's up to round 13,
  but ``u_readout.g_entry[15]``'s gated clock stayed stray through rounds
  14 to 20, rerouted each time to the same 1.57 um M2 wire. The strip cut
  into cells and the stop after a round without progress were added at
  ``d1e8e4a``, and make ran the stage again from the first session.
- That second run was ended by a TERM signal from outside the stage, not by
  its time-out, 9 minutes into the corner session (its first try ran
  14, 14, 14 markers before it stopped). The corner session was then run
  alone with make's command line at ``d1e8e4a`` and wrote ``trunk.odb``.
  The stage's stamp was written by make at ``d1e8e4a``.
- The corner session grows only M2 to M5. A corner fault on M6 or M7
  between a rerouted trunk wire and a held net would not be seen by the
  router. In this run it had one net to grow, so it was tried on a small
  case only, and the claim that it catches run t9-trunk's three faults
  rests on their geometry, not on a run.
- The marker count was tried on run t9-trunk's marker and a moved copy,
  since no session of this run ended on a marker against its own
  obstructions.
- The strays rounds took 1,451 s against 537 s for run t9-trunk's one
  strays session. The 16 clock gate root nets of the readout overlap, so
  the first rounds hold one of them each.
- The slice's sessions were not run with this code. The reasoning above is
  the only check that they are unchanged.
- The slice GDS merged into the top's GDS is run s9b-trunk5's while the
  slice's LEF and Liberty views are run s9b's, as in run t9-trunk.
- The rule reports ran beside the route sessions with 1 thread, each in its
  own session with one database.
- The flat timing through both levels, ``TOP_SLICE_MEAN_PS`` and the own
  checks were not run on the trial's database.
