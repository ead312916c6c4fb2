Run table
=========

Each row is one run of a level's flow. Slack figures are at the slow
corner with 5% OCV and the specification's uncertainty, in ps. Records of
the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - s1
     - cov_slice
     - b752822
     - detailed placement (width 8)
     - +20.2
     - 0
     - not timed
     - not routed
     - not routed
     - 7,010.5
     - ``001_compact_width.rst``
   * - s2
     - cov_slice
     - 3115d48
     - detailed placement (width 6)
     - -2.2
     - -5.8
     - not timed
     - not routed
     - not routed
     - 6,300.1
     - ``002_slice_placement.rst``
   * - t1
     - savory_cov
     - 5d8aed2
     - global route, placed slice's views
     - +3.7
     - 0
     - +5.4 (FF)
     - 0
     - not routed
     - 2,467.5 own
     - ``003_top_placement.rst``
   * - s3
     - cov_slice
     - 5d8aed2
     - global route
     - -126.8
     - -4,389
     - -8.6 (FF)
     - 0
     - not routed
     - 
     - ``004_slice_clock_route.rst``
   * - t2
     - savory_cov
     - 090d30f+
     - detailed route (6 iterations), placed slice's views
     - +8.6 (global route)
     - 0
     - -3.9 (FF, sign-off)
     - 0
     - 562 router markers
     - 
     - ``005_top_route.rst``
   * - s3 route
     - cov_slice
     - b6e5807
     - detailed route, stopped after 11 iterations
     - not timed
     - 
     - 
     - 0
     - 1,293 router markers when stopped
     - 
     - ``006_slice_route.rst``
   * - t3
     - savory_cov
     - 2cb39dc
     - final and GDS (four runs), placed slice's views of s3
     - +9.1 (sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0 router markers
     - 
     - ``007_top_grid_and_trunk.rst``
   * - s4
     - cov_slice
     - b16a0ca
     - global route, then detailed route (7 iterations), final and GDS
     - -0.8 (global route)
     - -0.8
     - +3.9 (FF, global route)
     - 0
     - 4,705 router markers
     - 7,459.8
     - ``008_slice_global_route.rst``, ``006_slice_route.rst``
   * - s4 sign-off
     - cov_slice
     - 1b33aca
     - whole ``signoff run`` on the final database
     - -33.3
     - -435
     - -5.2 (FF)
     - 0
     - 4,705 router markers, 223 DRC markers
     - 7,459.8
     - ``009_first_full_pass.rst``
   * - t4
     - savory_cov
     - 1b33aca
     - final, GDS with the slice merged, whole ``signoff run``, routed slice's views
     - -28.6
     - -12,200
     - +3.9 (FF)
     - 0
     - 0 router markers
     - 
     - ``009_first_full_pass.rst``
   * - s5
     - cov_slice
     - 9e5ac6a
     - detailed placement, packer group selection over two cycles
     - +12.5
     - 0
     - not timed
     - not routed
     - not routed
     - 6,198.5
     - ``010_packer_split.rst``
   * - t5 grid
     - savory_cov
     - e1468da
     - power grid on run t4's routed database (signal routes kept), ``signoff run --only ir``
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - 
     - ``011_top_grid.rst``
   * - k1
     - cov_slice
     - e27fd8b
     - global route, leaf-driven clock tree, scan ordered by clock branch
     - +0.9
     - 0
     - +4.5 (FF)
     - 0
     - not routed
     - 6,767.5
     - ``013_slice_clock_tree.rst``
   * - k2
     - cov_slice
     - 38428dc, f2430ca
     - global route, leaf drivers sized on routed clock wires
     - +0.3
     - 0
     - +4.0 (FF)
     - 0
     - not routed
     - 6,748.6
     - ``013_slice_clock_tree.rst``
   * - t5-clock
     - savory_cov
     - 20373e8
     - global route, trunk route, detailed route, final and GDS, routed slice's views of s4
     - -0.8 (global route)
     - -1.2 (global route)
     - +17.2 (FF, global route)
     - 0
     - 0 router markers
     - 2,610.3 own
     - ``012_top_clock.rst``
   * - t5-clock sign-off
     - savory_cov
     - 20373e8
     - ``signoff run --only slack,clocks`` on the final database
     - -26.0
     - -6,024
     - -3.0 (FF)
     - 0
     - 0 router markers
     - 2,610.3 own
     - ``012_top_clock.rst``
   * - s6
     - cov_slice
     - 03711ac
     - global route, packer over two cycles, first leaf-driven tree
     - +1.9
     - 0
     - +4.9 (FF, global route)
     - 0
     - not routed
     - 
     - ``014_slice_crowded_area.rst``
   * - s7
     - cov_slice
     - a22c649 (route), e09efd1 (ECO, final)
     - detailed route to the router's end, ECO stage with no change, final, GDS, views
     - +22.1
     - 0
     - +1.3 (FF)
     - 0
     - 0 router markers
     - 6,578.0
     - ``014_slice_crowded_area.rst``
   * - s7 sign-off
     - cov_slice
     - 2a6f12c
     - whole ``signoff run`` on the final database: SIGNOFF OPEN
     - +22.1
     - 0
     - -1.4 (FF, shift); +2.6 (FF, func)
     - 0
     - 0 router markers, drc and lvs clean
     - 6,578.0
     - ``015_second_full_pass.rst``
   * - t6
     - savory_cov
     - 1577a49
     - final and GDS on run s7's views, rebuilt grid, trunk routed first and held aside
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 106 lvs shorts
     - 
     - ``015_second_full_pass.rst``
   * - t7
     - savory_cov
     - 52bfddb (flow), c5ce805 (sign-off)
     - one-pass route from run t6's global route, final, GDS, whole ``signoff run``
     - +13.6
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers
     - 2,865.4 own
     - ``015_second_full_pass.rst``
   * - t8
     - savory_cov
     - 96830b8
     - power grid to GDS on run s7's views, M7 straps joined at the slices' north edge, clock gates on roots of their own; signoff drc, clocks, slack
     - +15.9
     - 0
     - -0.3 (FF, one probe input)
     - 0
     - 0 router markers, drc no class beyond a stock block's
     - 2,854.0 own
     - ``016_top_grid_edge_and_clock.rst``
   * - s7-trunk
     - cov_slice
     - 7e970f2 (trunk route), ce2eba4 (repair, ECO, final)
     - trunk routed again on run s7's routed database with every other net held, repair around the held trunk, ECO with no change, final, GDS
     - +21.6
     - 0
     - +0.1 (FF, flow report)
     - 0
     - 0 router markers, 14 M3 corner spacing faults in signoff routing (2 in drc), lvs clean; trunk rule 23 segments (17.0 um)
     - 6,578.0
     - ``017_clock_trunk_layers.rst``
   * - s8
     - cov_slice
     - 05176a4
     - synthesis to route with the probe inputs' least delay at -25 ps; ECO crashed
     - -9.6 (route)
     - -246.1 (route)
     - +1.8 (FF, route)
     - 0
     - 0 router markers
     - not reached
     - ``018_slice_probe_hold_window.rst``
   * - s9b
     - cov_slice
     - 26e7aae (route), 3c2aa2c (ECO, final, sign-off)
     - synthesis to GDS at -20 ps, ECO with 5 ps of setup margin, whole ``signoff run --record``: SIGNOFF PASS
     - +1.9
     - 0
     - +5.0 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean
     - 6,690.5
     - ``018_slice_probe_hold_window.rst``
   * - t9
     - savory_cov
     - 860bb2e (flow and sign-off)
     - synthesis to GDS on run s9b's views, whole ``signoff run --record``: SIGNOFF PASS
     - +9.8
     - 0
     - +14.7 (FF)
     - 0
     - 0 router markers, drc no class beyond a stock block's, lvs clean
     - 2,443.8 own
     - ``019_third_full_pass.rst``
   * - s9b-trunk
     - cov_slice
     - 3ac73b7 (trunk route), 14cdc25 (strays, repair, last route, ECO, final)
     - trunk trial on run s9b's route with windows cut apart, strays routed again, last route of every net; ECO, final and GDS from ``trunk.odb``
     - +5.4
     - 0
     - +3.0 (FF, flow report)
     - 0
     - 0 router markers, routing, drc and lvs pass; trunk rule 1 segment (0.12 um)
     - 6,692.4
     - ``021_clock_trunk_fourth.rst``
   * - s9b-trunk5
     - cov_slice
     - 3ac73b7 (trunk route), 2618742 (strays, repair, last route), 862ffa5 (last strays, ECO, final, sign-off)
     - trunk trial on run s9b's route with the root nets held at their rule's spacing and the last route's strays routed again alone; ECO, final and GDS from ``trunk.odb``; ``signoff run --only routing,drc,lvs,slack,clocks``
     - +5.2
     - 0
     - +1.7 (FF, func and shift)
     - 0
     - 0 router markers, routing, drc and lvs pass; trunk rule 0 segments
     - 6,692.3
     - ``021_clock_trunk_fourth.rst``
   * - s10
     - cov_slice
     - 3c5d44a
     - ``make signoff`` from a clean checkout: synthesis to GDS and views, whole ``signoff run`` and ``--release``: SIGNOFF PASS
     - +1.9
     - 0
     - +5.0 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean
     - 6,690.5
     - ``022_release_run.rst``
   * - t10
     - savory_cov
     - 3c5d44a
     - ``make signoff`` from a clean checkout on run s10's views: synthesis to GDS and views, whole ``signoff run`` and ``--release``: SIGNOFF PASS
     - +9.8
     - 0
     - +14.7 (FF)
     - 0
     - 0 router markers, drc no class beyond a stock block's, lvs clean
     - 2,443.8 own
     - ``022_release_run.rst``
   * - t9-trunk
     - savory_cov
     - 7dcd4ab (trunk route), dfd1623 (strays, repair, last route, last strays), e7eec4a (final, sign-off)
     - trunk trial on run t9's route with the slice's five sessions, failed on 1 marker against its own obstruction; final and GDS from ``trunk_markers.odb``; ``signoff run --only routing,lvs,slack,clocks``
     - +13.4
     - 0
     - +18.2 (FF, func and shift)
     - 0
     - routing fails on 3 corner spacing faults, lvs clean, drc not run; trunk rule 18 segments (7.6 um)
     - 2,443.8 own (unchanged)
     - ``021_clock_trunk_fourth.rst``
   * - t9-trunk6
     - savory_cov
     - d1e8e4a (trunk stage, final, sign-off)
     - trunk stage on run t9's route with the strays routed in groups and a corner session: ``trunk.odb``, 0 markers; final and GDS from ``trunk.odb``; ``signoff run --only routing,lvs,slack,clocks``
     - +14.3
     - 0
     - +17.2 (FF, func and shift)
     - 0
     - routing, lvs, slack and clocks pass, drc not run; trunk rule 0 segments
     - 2,443.8 own (unchanged)
     - ``021_clock_trunk_fourth.rst``
   * - s11
     - cov_slice
     - 5ae323b (trunk stage), cb5e477 (ECO, final, views, sign-off)
     - trunk stage in the build on run s9b's route, ECO with the leaf nets renamed before extraction and a strays session after it, final, views; whole ``signoff run``: SIGNOFF PASS
     - +5.0
     - 0
     - +1.8 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean; trunk rule 0 segments
     - 6,691.9
     - ``023_trunk_stage_in_build.rst``
   * - t11
     - savory_cov
     - dfb4499
     - synthesis to GDS on run s11's views with the trunk stage (strays in 18 grouped rounds, corner session) and final from ``trunk.odb``; whole ``signoff run``: SIGNOFF FAIL on routing and drc
     - +12.9
     - 0
     - +10.2 (FF)
     - 0
     - 1 M3 corner spacing fault between two trunk nets (routing and drc), lvs clean; trunk rule 0 segments; flat skew 103.1 ps at SS
     - 2,445.6 own
     - ``023_trunk_stage_in_build.rst``
   * - t11r
     - savory_cov
     - 0dc7b60
     - run t11's route through the final stage and GDS as committed (no trunk stage), on run s11's views; ``signoff run --only parasitics,slack,clocks,routing,lvs`` and flat timing
     - -0.6
     - -0.6
     - +1.6 (FF, func and shift); flat -2.1 at FF on probe inputs
     - 0
     - routing and lvs clean, drc not run; trunk rule not met (587 segments before the trunk stage)
     - not read
     - ``023_trunk_stage_in_build.rst``
   * - t11c
     - savory_cov
     - 4445d89
     - run t11's ``trunk_last.odb`` through the last strays rounds with the held trunk grown by the corner allowance and the corner session; final and GDS; ``signoff run --only routing,lvs``
     - not timed
     - not timed
     - not timed
     - 0
     - routing fails on 2 M3 corner spacing faults against an ICG's output, lvs clean; trunk rule 0 segments
     - not read
     - ``023_trunk_stage_in_build.rst``
   * - t11d
     - savory_cov
     - 4445d89 with every held trunk net grown in the corner session (not kept)
     - corner session of run t11c again
     - not timed
     - not timed
     - not timed
     - 0
     - detailed route stopped: a scan enable pin without access point
     - not read
     - ``023_trunk_stage_in_build.rst``
   * - t12a
     - savory_cov
     - 2330717 with a first top ECO (constraints before the wires, probe pins repaired by the resizer to 18 ps, not kept)
     - ECO on run t11's ``route.odb``, final; ``signoff run --only parasitics,slack,clocks,routing``
     - -8.8
     - -862.5
     - +6.3 (FF)
     - 0
     - routing passes (0 markers after the ECO's route), drc not run; setup fails on 299 probe pins of slice 5 behind 562 new buffers
     - not read
     - ``024_top_eco.rst``
   * - t12c
     - savory_cov
     - 2330717 with the ECO reading the constraints after the SPEF (probe pins repaired by the resizer, which inserted nothing)
     - ECO on run t11's ``route.odb``, final; ``signoff run --only parasitics,slack`` and flat timing
     - +9.3
     - 0
     - +6.3 (FF); flat -1.8 at FF on probe inputs
     - 0
     - not run
     - not read
     - ``024_top_eco.rst``
   * - t12e
     - savory_cov
     - 2330717 with the ECO as committed next
     - ECO on run t11's ``route.odb`` (1 cell to SLVT, 133 probe hold cells, 2 hold buffers, 272 nets routed again, 0 markers), final; ``signoff run --only parasitics,slack`` and flat timing
     - +33.9
     - 0
     - +6.3 (FF); flat +1.8 at FF, probe inputs +2.5
     - 0
     - not run
     - 2,453.6 own (after the ECO)
     - ``024_top_eco.rst``
   * - s12
     - cov_slice
     - 2330717 (slice stages), 54ecf42 (make signoff)
     - release run 1.1: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone; whole ``signoff run``: SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed
     - +5.0
     - 0
     - +1.8 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean; trunk rule 0 segments
     - 6,691.9
     - ``025_release_1_1.rst``
   * - t13
     - savory_cov
     - 54ecf42
     - release run 1.1: synthesis to GDS with the top ECO, views, whole ``signoff run``: SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS, 30 passed; own checks pass but the top's rule report
     - +33.9
     - 0
     - +6.3 (FF); flat +1.8 at FF, probe inputs +2.5
     - 0
     - 0 router markers, drc and lvs clean; trunk rule 587 segments (424.2 um) below M6
     - 2,453.6 own
     - ``025_release_1_1.rst``
   * - s13
     - cov_slice
     - 7847090 (flow); 7e2d37e (rule report)
     - second build of release 1.1's flow from an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``; whole ``signoff run``: SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 29 passed; rule report clean, no M7 shape
     - +5.0
     - 0
     - +1.8 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean; trunk rule 0 segments
     - 6,691.9
     - ``026_reserved_tracks.rst``
   * - t14
     - savory_cov
     - 7847090 (flow); 7e2d37e (rule report)
     - second build of release 1.1's flow, synthesis to GDS with the top ECO, views, whole ``signoff run``: SIGNOFF PASS, 29 passed; reserved M7 tracks clean on ``route.odb`` and ``final.odb`` (0 of 375,175 M7 shapes within 0.048 um of a reserved track)
     - +33.9
     - 0
     - +6.3 (FF)
     - 0
     - 0 router markers; trunk rule 587 segments (424.2 um) below M6
     - 2,453.6 own
     - ``026_reserved_tracks.rst``
   * - t14b
     - savory_cov
     - 7847090 with a trial keep-out
     - run t14's global route, detailed route, ECO and final with a minimum-width M7 obstruction on every reserved track, taken off in the final stage; final DEF the same as run t14's; not kept
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers; reserved M7 tracks clean
     - 2,453.6 own
     - ``026_reserved_tracks.rst``
   * - t15
     - savory_cov
     - 4a6a136
     - register port change: synthesis to GDS and views on run s13's slice; ECO found timing met and changed nothing; whole ``signoff run`` stopped after ``clocks`` failed (slew 66.3 ps at TT on one readout leaf net, limit 60) with every other ended check passed
     - +16.3 (ECO's own)
     - 0
     - +15.7 (FF, ECO's own)
     - 0
     - 0 router markers
     - 2,487.6 own
     - ``027_register_port_rebuild.rst``
   * - t16
     - savory_cov
     - a283360 (flow); 1f0295b (release runs)
     - release 1.2: run t15's route, the ECO moving that net's buffer to its sinks, final, GDS, views; whole ``signoff run --record``: SIGNOFF PASS, 29 passed; ``--release`` at 1f0295b: SIGNOFF PASS, 30 passed (lock and record compared), mutants 28 of 30 and 18 of 20; own checks pass but the top's rule report
     - +16.7
     - 0
     - +15.7 (FF)
     - 0
     - 0 router markers, drc and lvs clean; trunk rule 415 segments (230.3 um) below M6
     - 2,487.6 own
     - ``027_register_port_rebuild.rst``
   * - s14
     - cov_slice
     - 4a6a136 (whole run); 1f0295b (``--release``)
     - sign-off of run s13's slice again beside runs t15 and t16, in a copy of its build folder: whole ``signoff run``: SIGNOFF PASS, 27 passed (lock not compared, no locked limits beside the clone); ``--release``: SIGNOFF PASS, 29 passed (lock and record compared), mutants 28 of 30 and 20 of 20
     - +5.0
     - 0
     - +1.8 (FF, func and shift)
     - 0
     - 0 router markers, drc and lvs clean
     - 6,691.9
     - ``027_register_port_rebuild.rst``
