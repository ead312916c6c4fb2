# Savory-COV

Savory-COV is the toggle and functional coverage collector of the emulation
processor chip. Eight identical slices each watch 1,024 probe lines, delivered
by the fabric as two 512-bit beats, detect rises, falls and asserted cover
points, and keep two 32-bit saturating counters per line in eight two-port
SRAM banks. The top level runs the counting windows, drains the counters to
the host DMA over a 64-bit stream, and has a register port on its own clock.
It is built on ASAP7 at 1.0 GHz, with the slice `cov_slice` hardened once and
placed eight times in the top level `savory_cov`.

![Routed slice](doc/images/cov_slice_routed.png)

This is **release 1.0**, built by `make signoff` from a clean checkout
of commit `3c5d44a` (runs s10 and t10, record *Release run*). Both levels
read `SIGNOFF PASS` in their whole `signoff run` and in
`signoff run --release`: the slice `cov_slice`, and the top `savory_cov`
with the eight slices merged. Flat timing through both levels, clock skew
and insertion delay, the IR sum, scan shift, the Vt mix, utilization and
outline, the four-state reset and the checks of the hand-off views pass as
well. One own check is not met: the rule report finds clock trunk
segments below their layers at both levels. It stays listed in
`signoff/pending` with its attempts, and the release note *Savory-COV
release 1.0* lists it with the other known limits. Commits after
`3c5d44a` add records and documents, the trunk trial's later attempts
(a stage that no build reads) and a stronger check in the testbench's
latency run, and change neither the RTL nor any stage of the build.

The RTL of both levels was frozen at commit `69bdcde`. At freeze the slice
core is 120.74 x 120.96 um (die 125.06 x 125.28 um) at 53% starting
utilization, and the top die is 1,071.6 x 143.4 um (153,667 um2, 7.47:1).
After freeze an RTL change needs a reason from a report, a review finding or
a failing test.

The packer's group selection was split over two cycles after freeze,
because run s4 missed setup by 33.3 ps on it (signoff `slack`,
`u_packer.covered[130]` to `u_packer.group_inc_b[4]`, 24 logic levels) and
its detailed route left 4,705 markers where that stage meets the event
queue. The run record *Packer group selection over two cycles* (run s5)
gives the figures. The outline stays that of freeze, and the starting
utilization fell from 52.88% to 52.39%. A fitting beat's counter writes now
end at the eleventh edge after it is accepted, which is the
specification's bound. The change had its own design review (R3-1 in the
design review, no fault found).

## Targets and results

Figures come from the release run at commit `3c5d44a`: `make signoff` on
a fresh clone with an empty build folder, run s10 for the slice and run t10
for the top (run table and records in `runs/`). Runs s9b and t9, built in
place from the same flow, gave the same figures. Slack is signoff's, at
the slow corner (SS) for setup and the fast corner (FF) for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty. The top is timed by the routed slice's
Liberty views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; `--release` 29 | whole `signoff run`, run s10 |
| Sign-off, top | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed; `--release` 30 | whole `signoff run`, run t10 |
| Clock `clk`, slice | 1.0 ns | setup +1.9 ps at SS | signoff `slack`, run s10 |
| Clock `clk`, top | 1.0 ns | setup +9.8 ps at SS | signoff `slack`, run t10 |
| Hold | 0 ps | slice +5.0 ps at FF in func and shift; top +14.7 ps at FF | signoff `slack`, runs s10, t10 |
| Clock slew | 60 ps at TT | slice 41.5 ps; top 43.4 ps | signoff `clocks`, runs s10, t10 |
| Slice clock tree | spread 50 ps, mean 280 ps at SS (the slice's own targets) | spread 37.6 ps, mean 186.3 ps at SS; 3,398 hold buffers at the tree stage | signoff `clocks`, run s10 |
| Flat timing across both levels | no violation | setup +18.5 ps at SS and +155.7 ps at FF; hold +24.3 ps at SS and +5.0 ps at FF (probe inputs +5.3 ps) | `make check-flat-timing`, run t10 |
| Clock skew through both levels | 100 ps | 64.3 ps at SS, 45.7 ps at FF | `make check-flat-timing`, run t10 |
| Insertion delay through both levels | 600 ps | 533.3 ps at SS (mean 499.1 ps), 375.3 ps at FF | `make check-flat-timing`, run t10 |
| Slice size | about 26,000 cells | 38,746 cells after synthesis, 44,087 in the final netlist | signoff `size`, run s10 |
| Top's own size | about 12,000 cells | 9,031 after synthesis, 18,203 in the final netlist with port, clock and hold buffers | run t10 |
| Compaction width | 6 to 8 | 6 | `runs/001_compact_width.rst` |
| Slice starting utilization | 53% | 52.39%, core 120.74 x 120.96 um | `make slice-check`, run s10 |
| Top outline | about 8:1, channels at most 12 um | 1,071.6 x 143.4 um (7.47:1), channels 10.15 um | `make top-check`, run t10 |
| Throughput | 4,096 probe bits per cycle | 4,096 | signoff `bench`, workload run |
| Latency | 11 cycles for a fitting beat | every counter write at the eleventh edge | `test=latency`, unit bench `write_latency` |
| Testbench on RTL and netlists | every run passes | 11 of 11 on the RTL; gate-level 22 of 22 at each level | signoff `bench`, `gatesim` |
| Coverage | 90% of lines and branches | slice 100% of lines and branches; top 99.7% of lines, 99.6% of branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20 with the latency run's lone beats (27 of 30 in run s10); top 28 of 30 and 18 of 20 (run t10) | signoff `mutants` |
| Equivalence and RTL match | proved | pass at both levels, with scan held off | signoff `equiv`, `rtl` |
| Crossings | every crossing listed | pass at both levels | signoff `crossings` |
| Four-state reset | no unknown control output | pass | `make reset-xcheck` |
| Scan shift | every chain shifts | pass on the final netlists: 4 chains of 2,069 flops in each slice, 34 chains at the top | `make check-scan`, run t10 |
| SLVT share | at most 28% of cells | 6.68% slice, 6.42% top, 6.67% overall | `make check-vt`, run t10 |
| Static IR drop | 0.75% slice, 1.75% top, 2.5% in all | slice 0.53%; top 1.23% VDD, 1.31% VSS; sum 1.84% | signoff `ir`, `make check-ir-sum` |
| Power on the workload | none | slice 90.1 mW; top 726.0 mW with the eight slices | signoff `power` |
| Routing | no router marker | 0 at both levels, each route run to the router's own end | runs s10, t10 |
| Rule report | clean on each routed level | padding and reserved M7 tracks clean; trunk segments below their layers: slice 92 (180.3 um), top 501 (315.2 um) | `make slice-rules`, `make top-rule-report` |
| DRC | no class beyond a stock block's | clean at both levels | signoff `drc` |
| LVS (pin tracing) | no open or short | clean at both levels | signoff `lvs` |
| Hand-off views | each view read back against its layout | pins, reserved M7 tracks and the six timing models pass; the top's models give the `clk` insertion with the slices' own latency | `make check-views`, runs s10, t10, record *Top model clock insertion* |

Open items:

- The rule report finds clock trunk segments below the trunk layers: 92
  in the slice (M3 and M4, mostly on the nets that drive the clock gates
  and leaf buffers) and 501 at the top. Three attempts missed it. The
  trunk layers given to clock nets at global route leave the detailed
  router free to jog below them, since it has no layer range of its own
  (every run). A two-pass route that held the trunk as a special net left
  106 shorts in the merged GDS (run t6). A trial stage that routes the
  trunk again with every other net held cut the slice's segments to 23,
  but signoff's routing found 14 M3 corner spacing faults against the held
  wiring (run s7-trunk), so no later stage reads it. The record *Clock
  trunk on its own layers* gives the causes. After the release run, the
  trial stage reached the rule on the slice. On run s9b's route it now
  keeps the trunk cells' open windows apart, holds the root nets at their
  rule's doubled spacing, ends with a route of every net as ordinary
  wiring and routes again alone any trunk net left below M5. It leaves 0
  segments and 0 markers, and signoff's routing, drc, lvs, slack and clocks
  pass on its GDS, with hold at FF down to +1.7 ps (runs s9b-trunk and
  s9b-trunk5, record *Clock trunk, fourth attempt*). No build reads it
  yet, since it adds about 75 minutes at 4 threads to the slice. The same
  five sessions at the top cut run t9's 501 segments to 18 (7.6 um) but
  end on one router marker against the stage's own obstruction, and
  signoff's routing finds 3 corner spacing faults that the last session
  made against held nets (run t9-trunk). At the top, 58 stray nets are
  routed together, and each jogs down inside a neighbour's open window.
- The top's timing models are written by OpenSTA's `write_timing_model`,
  which leaves the slices' own clock latency out of the `clk` insertion.
  The model script rewrites those values from the latency with the slices'
  latency included, so it depends on the layout of the written file. It
  stops with an error if a value is not found.
- The slice's setup slack is 1.9 ps. The probe inputs' hold chains must
  cover the top trunk's variation at FF within the 250 ps that the slice
  has at SS, and a buffer takes 2.4 times as long at SS as at FF, so the
  window leaves little margin (record *Slice probe input hold window*).
- The ECO stage changes cells: in runs s9b and s10 it swapped 39 cells to SLVT,
  upsized 4, added 5 hold buffers and routed 81 nets again with no marker.
  Buffer removal is left out of it, since it crashed in run s8.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, `files.f` in compile order, `macro/` the counter macro's model |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit benches of the RTL's authors and the four-state reset simulation |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `rules/` | the technology rules applied to the kit at build time, and the rule report |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configuration of each level and the specification's locked limits |
| `designs/` | the design description that sign-off reads for each level |
| `doc/` | specification, interface, integration notes, hand-off, verification, the design review and the release note |
| `runs/` | the run table and the records of the runs that decided something |
| `scripts/` | the project's own checks of floorplan, scan and other targets, and of the hand-off views |

## Tools

The build needs the installed OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and
the machine's `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` of `signoff run` counts as signed off.

## Use

The landing checks, which CI runs:

    make ci

This runs signoff's lock, design, bench, coverage and mutants checks, the
slice's flow through placement with its gate checks and floorplan check,
the top through placement on the placed slice's views with its own gate and
floorplan checks, an early sign-off of each level, and the four-state reset
simulation. It took 1,782 s (about 30 minutes) at commit `3c5d44a`.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make` | both levels to GDS and the hand-off views of each level under `build/handoff`: GDS, netlist, SPEF for SS, TT and FF, SDC for `func` and `shift`, LEF, and Liberty for SS, TT and FF, as *Savory-COV hand-off* describes |
| `make signoff` | everything that `make` builds, a whole `signoff run` of each level, then every own check (3 h 41 min in the release run) |
| `make own-checks` | starting utilization and outline, rule reports, scan shift, Vt mix, flat timing with skew and insertion delay, IR sum, the four-state reset simulation and the checks of the hand-off views |
| `make check-views`, `make views-bad` | the hand-off views read back against each level's layout and timing, and each of those checks on a damaged copy |
| `make bench`, `make unit` | the testbench on the RTL, and the unit benches |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-route`, `make top-route` | each level through detailed routing |
| `make slice-trunk`, `make top-trunk` | a trial: the clock trunk routed again on its own layers with every other net held, and the markers repaired around it, with (in the slice) a second route of the nets that stray below the trunk and a last route of every net; no later stage reads it |
| `make slice-eco` | the timing ECO stage on the routed slice, which `make` runs and which changes nothing when the routed timing is met |
