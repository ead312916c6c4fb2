Release run
===========

Runs s10 and t10 are ``make signoff`` on a fresh clone of commit
``3c5d44a`` with an empty build folder, at the flow's pinned thread counts.
The target built the slice to GDS and its views, ran the slice's whole
``signoff run`` beside the top's build and the hand-off views, then the
top's whole ``signoff run`` and every own check. Each level then had a
``signoff run --release`` on the same build, in its own folder. Both levels
read ``SIGNOFF PASS`` in both runs, and every own check passes except the
trunk rule at both levels, which stays pending. Release 1.0 is built from
this run.

Verdicts
--------

::

   SIGNOFF PASS cov_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/cov_slice.toml --release --out build/signoff/release-cov_slice -j 4
   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/savory_cov.toml --release --out build/signoff/release-savory_cov -j 6
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's whole run found no locked limits to compare beside the clone
and read ``lock`` as not applicable. They were in place when the top's
whole run and both release runs started, and each of those compared them
(``PASS lock 2 of 2 items``). The ``record`` check passed in every run
(18 of 18 items at each level), so the figures of ``runs/signoff.csv``
stand without a new recording.

Figures
-------

Every figure that signoff reports equals that of runs s9b and t9, which
were built in place from the same flow: the build repeats exactly at the
pinned thread counts. The ECO stage made the same changes, and the routed
slice's picture is the same file byte for byte.

================================= ================== ==================
Figure (signoff)                  Slice, run s10     Top, run t10
================================= ================== ==================
Setup at SS                       +1.9 ps            +9.8 ps
Hold at FF                        +5.0 ps            +14.7 ps
Cells after synthesis             38,746             9,031
Cell area                         6,690.5 um2        2,443.8 um2 own
Wire length                       374,610 um         249,504 um
Power on the workload             90.1 mW            726.0 mW
Static drop                       0.53%              1.23% VDD, 1.31% VSS
Router markers, lvs               0, clean           0, clean
DRC markers judged                0                  0
================================= ================== ==================

Own checks
----------

======================================= =================================================
Check                                   Result, runs s10 and t10
======================================= =================================================
Utilization and outline                 pass: slice 52.39%, top 7.47:1, 9 of 9 top checks
Flat setup, SS / FF                     +18.5 / +155.7 ps
Flat hold, SS / FF                      +24.3 / +5.0 ps (probe inputs +5.3 ps at FF)
Skew through both levels, SS / FF       64.3 / 45.7 ps, limit 100 ps
Insertion delay, SS / FF                533.3 / 375.3 ps at the latest register, limit 600 ps
IR sum                                  1.836%, limit 2.5%
Vt mix                                  6.67% SLVT over the whole design, limit 28%
Scan shift                              pass: 4 chains in the slice, 34 at the top
Four-state reset                        pass
Hand-off views                          pass: pins of both levels, reserved M7 tracks,
                                        six timing models
Trunk rule, slice                       FAIL: 92 segments, 180.29 um below M5
Trunk rule, top                         FAIL: 501 segments, 315.19 um below M6
======================================= =================================================

``make signoff`` exits with an error because of the two rule reports, as
expected while the rule stays pending. The rule report lines::

   clock_trunk      FAIL  92 segments, 180.29 um below M5 on 84 trunk nets, first: clk M4 0.12 um at (62.69 61.01)
   clock_trunk      FAIL  501 segments, 315.19 um below M6 on 268 trunk nets, first:
                    clknet_2_3_0_u_readout.g_stage\[2\].u_stage.chain_clk M3 1.46 um at (403.74 13.45)

Stage times
-----------

Times come from each stage's log line, and from the files' times where a
step logs none. The machine also ran a four-thread trial of the trunk
stage on another build during the run.

================================= ========== =========================================
Step                              Time       Note
================================= ========== =========================================
Slice synthesis                   73 s       from the clone's start
Slice floorplan, grid, scan       37 s       5, 24 and 8 s
Slice trial placement             180 s      crowding stage
Slice global, detailed placement  194 s      165 and 29 s
Slice clock tree and repair       330 s      142 and 188 s
Slice global route                217 s
Slice detailed route              1,758 s    8 threads
Slice ECO                         821 s      parasitics 19 s, ECO 802 s at 8 threads
Slice final, GDS, picture         31 s
Slice views                       213 s      LEF and three timing models
Top synthesis and floorplan       43 s       7 s floorplan, 5 s rules
Top grid                          502 s
Top placement, clock tree         306 s      117 and 189 s
Top global route                  522 s
Top detailed route                644 s
Top final and GDS                 62 s
Hand-off views                    1,364 s    top LEF 1,034 s
Slice whole sign-off              860 s      8 jobs, beside the top's build
Top whole sign-off                3,053 s    8 jobs, drc 3,050 s of it
Own checks                        2,926 s    scan shift compile 651 s
Slice release sign-off            1,761 s    4 jobs, beside the top's whole run
Top release sign-off              3,521 s    6 jobs, beside the own checks
================================= ========== =========================================

The whole ``make signoff`` took 3 h 41 min (13,277 s) from the clone, and
the slice reached GDS after 61 minutes. Times of the whole runs and the own
checks come from the report files' times.

Not checked
-----------

- The trunk rule fails at both levels; its three attempts are listed in
  ``signoff/pending`` and the fourth in the record *Clock trunk, fourth
  attempt*.
- signoff's drc ran its deck on 36 of the slice's 169 windows and on 324
  of the top's 1,620, and left unjudged the markers of rules that stock
  blocks break too (23,359 in the slice, 813,899 at the top).
- The top's detailed route and the views ran while a trial used four
  threads, so the stage times are those of a loaded machine.
