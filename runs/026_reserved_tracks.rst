Reserved M7 tracks on the routed top
====================================

Runs s13 and t14 build both levels again from an empty build folder with
the flow of release 1.1 (``make signoff SIGNOFF_FLAGS=--record``, started
at commit ``7847090``), and run t14b routes the top a second time with a
keep-out on the reserved tracks. Their purpose is the rule report's
reserved-track rule, which the report of release 1.1 did not have.

What was measured before
------------------------

The rule report (``rules/rule_report.tcl``) had two rules, padding and the
clock trunk. The only check of wires on the reserved M7 tracks was the last
item of the top's floorplan check, which ``make top-check`` runs on
``place.odb``, where no signal is routed. The hand-off check
``scripts/check_reserved_lef.tcl`` reads the abstract's M7 shapes against
the track grid and no wire. So the reserved-track rule had never been
measured on a routed top, though the README, the record *Release run 1.1*
and the record of the top's first route gave it as met. The pending row of
the top's rule report covered the whole report, so a padding or
reserved-track failure would have stood under the trunk's reason.

The rule now
------------

The rule report reads every M7 shape of the level's final database, after
the ECO and the fill: signal wires (and among them wires the wrong way),
the patches of a wire (its RECT entries, which OpenDB's path iterator
skips, decoded here), the M7 boxes of every via on a signal or supply net,
supply straps, pins, metal fill, and the M7 pins and obstructions of every
placed cell or block. At the top, the reserved tracks are the kit's M7
positions that the track grid leaves out, and a shape fails when it comes
within half the layer's width plus its spacing (0.048 um) of a reserved
track's centre line, that is closer than the layer's spacing to a
minimum-width wire on it. The slice routes below M7, and the top's M7 with
its reserved tracks runs over it, so the slice may hold no M7 shape at
all. Each rule has its own result and its own key in ``signoff/pending``
(``top-rule-report-clock_trunk`` and so on); a row under the report's key
that names no rule, or a rule that passes, fails the report.

``make rules-bad`` writes a damaged copy of each level's final database
(``scripts/make_bad_rules.tcl``) and runs the report on it and on the
level itself. The top's copy has a wrong-way M7 wire across a reserved
track, a patch on a wire two tracks off that reaches 28 nm from the track's
centre, an M6-M7 via 40 nm beside it, a supply strap and a pin on it; the
slice's copy an M7 wire and an M7 strap. The target needs the report to
fail the copy with exactly those new findings beside the level's own. It
was first seen to work and to fail on a small routed block of the kit's
(the flow's own example design with the top's track rule applied): with
the patch decoding taken out, it reported 4 new findings of 5 and failed.

Results
-------

============================ =============================================================
Database                     Reserved-track rule
============================ =============================================================
top ``route.odb``, run t14   pass: 0 of 375,175 M7 shapes within 0.048 um of the 4,185
                             reserved tracks (475 signal wires, 19 patches, 944 signal
                             vias, 8,429 supply straps, 365,307 supply vias, 1 pin)
top ``final.odb``, run t14   pass: the same 375,175 M7 shapes, 0 of them on or beside a
                             reserved track
slice ``final.odb``, run s13 pass: no M7 shape
============================ =============================================================

No signal wire of the top runs the wrong way on M7, every via and patch
keeps its distance, and the ECO changed no M7 shape.

Run t14b started from run t14's global route with a routing obstruction of
the minimum M7 width on every reserved track through the detailed route and
the ECO, taken off again before the final database. Its final DEF is the
same as run t14's line for line, so the obstruction changed nothing, and
the flow does not keep it.

The other rules of the top's report read as in release 1.1: padding clean,
587 clock trunk segments (424.21 um) below M6 on 278 trunk nets, 0 trunk
nets without wires. The slice's report is clean.

Limits of the rule: it judges the layer's plain spacing from a
minimum-width wire on the track, not end-of-line or width-table spacing
against such a wire, and it reads the final database, not the merged GDS.

Sign-off and own checks of the build
------------------------------------

Every figure that the README takes from release run 1.1 came out the same,
and ``runs/signoff.csv``, which both whole runs wrote again, is unchanged.

=============================== ==== ====================================================
Check                           Pass Figure
=============================== ==== ====================================================
Slice whole ``signoff run``     yes  SIGNOFF PASS, 28 passed: setup +5.04 ps at SS, hold
                                     +1.81 ps at FF, 90.13 mW, 6,691.9 um2
Slice ``--release``             yes  SIGNOFF PASS, 29 passed, the record compared
Top whole ``signoff run``       yes  SIGNOFF PASS, 29 passed: setup +33.94 ps, hold
                                     +6.33 ps, 726.12 mW, 2,453.6 um2
Top ``--release``               yes  SIGNOFF PASS, 30 passed, the record compared
Mutants                         yes  28 of 30 and 20 of 20 (slice), 28 of 30 and 18 of
                                     20 (top)
Slice rule report               yes  padding clean, 0 trunk segments below M5 on 84 trunk
                                     nets, no M7 shape
Top rule report                 no   padding clean, reserved M7 tracks clean, 587 trunk
                                     segments (424.21 um) below M6 on 278 trunk nets
                                     (pending, ``top-rule-report-clock_trunk``)
Rule report on damaged copies   yes  ``make rules-bad``: the 5 shapes at the top and the
                                     2 in the slice found, beside the levels' own findings
Utilization, outline            yes  52.39%; 7.47:1, 9 of 9 floorplan items
Scan shift                      yes  4 chains of 2,069 flops a slice, 34 at the top
Vt mix                          yes  6.70% slice, 6.47% top, 6.69% overall
Flat timing                     yes  setup +17.4 ps at SS, hold +1.8 ps at FF
Skew, insertion through levels  yes  83.6 ps and 546.1 ps at SS, 62.6 ps and 386.0 ps
                                     at FF
IR sum                          yes  1.836%
Four-state reset                yes  5 of 5
Hand-off views                  yes  pins, the abstract's lanes, six timing models
=============================== ==== ====================================================

``make signoff`` ran from 16:09 to 20:39 UTC (4 h 30 min) and ended with
exit 2 for the top's rule report alone. The slice's release run went
beside the top's whole run and the top's release run beside the own
checks, by hand. Commits that landed while it ran change documents, the
rule report and the own checks' targets; none is an input of a stage.

Stage times
-----------

The build ran alone on the machine but for a CI trial (4 to 8 threads)
beside the slice's trunk stage and run t14b's route and ECO beside run
t14's. ``make signoff`` started at 16:09 UTC; the slice's GDS was written at
18:07, the top's at 18:44 and the last hand-off view at 19:04.

================================= ========== =========================================
Step                              Time       Note
================================= ========== =========================================
Slice synthesis                   about 75 s
Slice floorplan, grid, scan       38 s       6, 24 and 8 s
Slice trial placement             167 s      crowding stage
Slice global, detailed placement  197 s      171 and 26 s
Slice clock tree and repair       317 s      141 and 176 s
Slice global route                208 s
Slice detailed route              1,689 s    8 threads
Slice trunk stage                 3,617 s    1,164, 304, 1,051, 1,008 and 90 s at 4 threads
Slice ECO                         731 s      parasitics 18 s, ECO 626 s at 8 threads, strays 87 s
Slice final                       12 s
Top floorplan, rules, grid        348 s      4, 4 and 340 s
Top placement, clock tree         192 s      71 and 121 s
Top global route                  447 s
Top detailed route                522 s      8 threads; run t14b 531 s beside it
Top ECO                           491 s      parasitics 7 s, ECO 484 s at 4 threads
Top final                         37 s
Hand-off views                    1,180 s    from the top's GDS to the last SDC; the top LEF 900 s
================================= ========== =========================================
