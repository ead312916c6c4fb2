Release run 1.1
===============

Runs s12 and t13 are ``make signoff`` on a fresh clone with an empty build
folder, at the flow's pinned thread counts, on the flow with the slice's
clock trunk stage (record *Clock trunk stage in the build*) and the top's
timing ECO stage (record *Top timing ECO*). Each level then had a
``signoff run --release`` in its own folder.

How the run went
----------------

The clone was made from commit ``2330717`` at 21:04 UTC, and its slice was
built first with ``make slice-final slice-abstract``, the first step of
``make signoff``, while the top's ECO stage was being written. The clone
was then fast-forwarded to ``040fc01`` and ``make signoff
SIGNOFF_FLAGS="--release --record"`` started. The slice's stages stood,
since no input of theirs had changed (the stamps hash the inputs' content),
and the top's build began. The slice's whole run stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

signoff does not take ``--release`` and ``--record`` together. The run was
stopped during the top's detailed route, the Makefile's note was corrected
(commit ``54ecf42``), the clone fast-forwarded to it, and ``make signoff
SIGNOFF_FLAGS=--record`` started again. The top's stages up to global
route stood and its detailed route ran again from the start; the slice's
whole run ran beside the top's build as the target intends. The release
runs followed by hand:

::

   signoff run signoff/cov_slice.toml --release --out build/signoff/release-cov_slice -j 4
   signoff run signoff/savory_cov.toml --release --out build/signoff/release-savory_cov -j 6

Verdicts
--------

::

   SIGNOFF PASS cov_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS savory_cov: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Both whole runs wrote their figures to ``runs/signoff.csv`` (``record``
not applicable in them), and the release runs compared with them
(``record`` 18 of 18 items in the slice, 19 of 19 at the top). Every run
compared the locked limits (``lock`` 2 of 2).

Repeats
-------

The slice repeated run s11: its ECO read the trunk stage's result as run
s11's did (``eco: setup -8.9 ps, hold 1.7 ps``, 141 nets routed again),
and its three Liberty views and its layout picture equal run s11's byte
for byte; the sessions' logs were not compared line by line. The top repeated run t11's global route (setup +21.1
ps at SS, hold +15.5 ps at FF on the estimate) and run t12e's ECO (133
probe hold cells, 272 nets routed again, 0 markers).

Figures
-------

================================ ======================== ==========================
Figure                           ``cov_slice`` (s12)      ``savory_cov`` (t13)
================================ ======================== ==========================
Setup slack at SS                +5.0 ps                  +33.9 ps
Hold slack at FF                 +1.8 ps                  +6.3 ps
Clock slew at TT (limit 60 ps)   41.5 ps                  42.7 ps
Static drop                      0.53% (limit 0.75%)      1.24% VDD, 1.31% VSS
Power on the workload at TT      90.1 mW                  726.1 mW
Cells placed                     44,107                   18,372 own
Router markers, lvs              0, clean                 0, clean
DRC markers judged               0                        0
Mutants caught                   28 of 30, 20 of 20       28 of 30, 18 of 20
================================ ======================== ==========================

The top's whole run read ``savory_cov`` at 29 passed with the eight
slices merged; the IR drop of the slice is 0.53% and the top's worst is
1.31% (VSS, at slice 7). The project's own checks (``make own-checks``,
called by the target):

=============================== ==== ====================================================
Check                           Pass Figure
=============================== ==== ====================================================
Slice utilization, outline      yes  52.39%, core 120.74 x 120.96 um
Top outline, channels           yes  1,071.6 x 143.4 um
Slice rule report               yes  0 trunk segments below M5 on 84 trunk nets
Top rule report                 no   587 trunk segments (424.2 um) below M6 on 278
                                     trunk nets; padding clean; the report had no
                                     reserved-track rule then
Scan shift                      yes  4 chains of 2,069 flops a slice, 34 at the top
Vt mix                          yes  6.70% slice, 6.47% top, 6.69% overall
Flat timing, SS                 yes  setup +17.4 ps, hold +20.5 ps
Flat timing, FF                 yes  setup +153.0 ps, hold +1.8 ps (probe inputs
                                     +2.5 ps)
Skew, insertion through levels  yes  83.6 ps and 546.1 ps at SS, 62.6 ps and
                                     386.0 ps at FF
IR sum                          yes  1.836% (limit 2.5%)
Four-state reset                yes  5 of 5
Hand-off views                  yes  pins, reserved M7 tracks, timing models
=============================== ==== ====================================================

The top's rule report is the listed miss of ``signoff/pending``; it makes
``make signoff`` end with an error after every other part has run.

Stage times
-----------

Times come from each stage's log line, and from the files' times where a
step logs none. The slice's part took 2 h 2 min from the clone (21:04 to
23:06 UTC), the top's synthesis to global route 25 min in the first
attempt, and the second attempt 2 h 22 min from its start to the end of the
own checks (23:37 to 01:59), about 4 h 50 min of work in all.

================================= ========== =========================================
Step                              Time       Note
================================= ========== =========================================
Slice synthesis                   75 s       from the clone's start
Slice floorplan, grid, scan       36 s       4, 25 and 7 s
Slice trial placement             203 s      crowding stage
Slice global, detailed placement  194 s      166 and 28 s
Slice clock tree and repair       312 s      142 and 170 s
Slice global route                208 s
Slice detailed route              1,623 s    8 threads
Slice trunk stage                 3,580 s    971, 306, 1,117, 1,094 and 92 s at 4 threads
Slice ECO                         831 s      parasitics 18 s, ECO 717 s at 8 threads, strays 96 s
Slice final, GDS, picture         about 30 s GDS 1 h 58 min after the clone's start
Slice views                       205 s
Top synthesis, floorplan, rules   about 30 s
Top grid                          416 s
Top placement, clock tree         243 s      99 and 144 s
Top global route                  580 s
Top detailed route                840 s      8 threads, the second start
Top ECO                           622 s      parasitics 9 s, ECO 613 s at 4 threads
Top final and GDS                 80 s       final 43 s
Hand-off views                    1,350 s    top LEF about 1,000 s
Slice whole sign-off              1,119 s    8 jobs, beside the top's build
Top whole sign-off                2,824 s    8 jobs, drc 2,823 s of it
Own checks                        2,840 s    every check but the top's rule report passes
Slice release sign-off            1,920 s    4 jobs, beside the top's build and views
Top release sign-off              3,431 s    6 jobs, beside the own checks
================================= ========== =========================================

Not checked
-----------

- signoff's drc ran its deck on 36 of the slice's 169 windows and on 324
  of the top's 1,620, and left unjudged the markers of rules that stock blocks
  break too (23,440 in the slice, 812,620 at the top).
- The slice's part ran beside the top ECO's trials (4 threads each) and a
  CI trial, so its stage times are those of a loaded machine; the second
  attempt ran alone.
- The top's trunk stage is not part of the build, so the top's rule report
  fails as listed; its padding rule passes. The report had no reserved-track
  rule; runs s13 and t14 measure it on a second build of this flow (record
  *Reserved M7 tracks on the routed top*).
- The layout pictures of the top were drawn from the run's ``final.def``
  with ``flow/savory_cov/image.py`` outside the make target.
