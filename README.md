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

This is **release 1.1**, built by `make signoff` from a clean checkout
with an empty build folder (runs s12 and t13, record *Release run 1.1*;
the flow of commit `54ecf42`). Both levels read `SIGNOFF PASS` in their
whole `signoff run` and in `signoff run --release`: the slice `cov_slice`,
and the top `savory_cov` with the eight slices merged. Flat timing through
both levels, clock skew and insertion delay, the IR sum, scan shift, the
Vt mix, utilization and outline, the four-state reset and the checks of the
hand-off views pass as well. The slice meets the clock trunk rule; the top
does not (587 trunk segments below M6), and the release note *Savory-COV
release 1.1* lists it with the other known limits.

The rule report reads the reserved M7 track rule on each level's final
database since commit `7e2d37e`; the report of release 1.1 did not have it.
Runs s13 and t14, a second build of release 1.1's flow from an empty build
folder (record *Reserved M7 tracks on the routed top*), measure it clean: no
M7 shape of the routed top, vias and patches included, comes closer than
the layer's spacing to a minimum-width wire on a reserved track (0 of
375,175 shapes), and the slice holds no M7 shape.

Release 1.1 differs from release 1.0 (commit `3c5d44a`, runs s10 and t10)
in its flow only: the slice's build routes the clock trunk again on its own
layers after the detailed route (record *Clock trunk stage in the build*),
and the top's build has a timing ECO stage after its detailed route
(record *Top timing ECO*). The RTL is unchanged.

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

Figures come from the release run: `make signoff` on a fresh clone with an
empty build folder, run s12 for the slice and run t13 for the top (run table
and records in `runs/`, record *Release run 1.1*). A second build of the
same flow from an empty build folder, runs s13 and t14 (commit `7847090`'s
stages, with the rule report and own checks of commit `7e2d37e`), gave every
one of these figures again, both levels' `--release` runs included, and
measured the reserved M7 track rule. Slack is signoff's, at
the slow corner (SS) for setup and the fast corner (FF) for hold, with
extracted parasitics, 5% OCV and the specification's uncertainty. The top is
timed by the routed slice's Liberty views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; `--release` 29 | whole `signoff run`, run s12 |
| Sign-off, top | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed; `--release` 30 | whole `signoff run`, run t13 |
| Clock `clk`, slice | 1.0 ns | setup +5.0 ps at SS | signoff `slack`, run s12 |
| Clock `clk`, top | 1.0 ns | setup +33.9 ps at SS | signoff `slack`, run t13 |
| Hold | 0 ps | slice +1.8 ps at FF in func and shift; top +6.3 ps at FF | signoff `slack`, runs s12, t13 |
| Clock slew | 60 ps at TT | slice 41.5 ps; top 42.7 ps | signoff `clocks`, runs s12, t13 |
| Slice clock tree | spread 50 ps, mean 280 ps at SS (the slice's own targets) | spread 41.3 ps, mean 186.6 ps at SS; 3,398 hold buffers at the tree stage | signoff `clocks`, run s12 |
| Flat timing across both levels | no violation | setup +17.4 ps at SS and +153.0 ps at FF; hold +20.5 ps at SS and +1.8 ps at FF (probe inputs +2.5 ps) | `make check-flat-timing`, run t13 |
| Clock skew through both levels | 100 ps | 83.6 ps at SS, 62.6 ps at FF | `make check-flat-timing`, run t13 |
| Insertion delay through both levels | 600 ps | 546.1 ps at SS (mean 501.8 ps), 386.0 ps at FF | `make check-flat-timing`, run t13 |
| Slice size | about 26,000 cells | 38,746 cells after synthesis, 44,107 in the final netlist | signoff `size`, run s12 |
| Top's own size | about 12,000 cells | 9,031 after synthesis, 18,372 in the final netlist with port, clock and hold buffers | run t13 |
| Compaction width | 6 to 8 | 6 | `runs/001_compact_width.rst` |
| Slice starting utilization | 53% | 52.39%, core 120.74 x 120.96 um | `make slice-check`, run s12 |
| Top outline | about 8:1, channels at most 12 um | 1,071.6 x 143.4 um (7.47:1), channels 10.15 um | `make top-check`, run t13 |
| Throughput | 4,096 probe bits per cycle | 4,096 | signoff `bench`, workload run |
| Latency | 11 cycles for a fitting beat | every counter write at the eleventh edge | `test=latency`, unit bench `write_latency` |
| Testbench on RTL and netlists | every run passes | 11 of 11 on the RTL; gate-level 22 of 22 at each level | signoff `bench`, `gatesim` |
| Coverage | 90% of lines and branches | slice 100% of lines and branches; top 99.7% of lines, 99.6% of branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 18 of 20; the four counter survivors fail the counter bank's unit bench, which sign-off does not run | signoff `mutants`, runs s12, t13; `make unit` |
| Equivalence and RTL match | proved | pass at both levels, with scan held off | signoff `equiv`, `rtl` |
| Crossings | every crossing listed | pass at both levels | signoff `crossings` |
| Four-state reset | no unknown control output | pass | `make reset-xcheck` |
| Scan shift | every chain shifts | pass on the final netlists: 4 chains of 2,069 flops in each slice, 34 chains at the top | `make check-scan`, run t13 |
| SLVT share | at most 28% of cells | 6.70% slice, 6.47% top, 6.69% overall | `make check-vt`, run t13 |
| Static IR drop | 0.75% slice, 1.75% top, 2.5% in all | slice 0.53%; top 1.24% VDD, 1.31% VSS; sum 1.84% | signoff `ir`, `make check-ir-sum` |
| Power on the workload | none | slice 90.1 mW; top 726.1 mW with the eight slices | signoff `power` |
| Routing | no router marker | 0 at both levels, each route run to the router's own end | runs s12, t13 |
| Rule report | clean on each routed level | slice clean (0 trunk segments below M5, no M7 shape); top: padding clean, reserved M7 tracks clean (0 of 375,175 M7 shapes within 0.048 um of the 4,185 reserved tracks), 587 trunk segments (424.2 um) below M6 | `make slice-rules`, `make top-rule-report` on the final databases, runs s13, t14 |
| DRC | no class beyond a stock block's | clean at both levels | signoff `drc` |
| LVS (pin tracing) | no open or short | clean at both levels | signoff `lvs` |
| Hand-off views | each view read back against its layout | pins, the abstract's open lanes over the reserved M7 tracks and the six timing models pass; the top's models give the `clk` insertion with the slices' own latency | `make check-views`, runs s12, t13, record *Top model clock insertion* |

Release 1.0 read setup +1.9 ps (slice) and +9.8 ps (top) at SS, hold +5.0
and +14.7 ps at FF, and flat skew 64.3 ps; the slice's trunk stage and the
top's ECO moved these figures (records *Clock trunk stage in the build* and
*Top timing ECO*). The top's trunk stage remains a trial that no build
reads: in run t11 it met the rule but left one corner spacing fault and
flat skew of 103.1 ps.

Open items:

- The top's clock trunk rule. The rule report of the release run finds
  587 trunk segments (424.2 um) below M6 at the top, the detailed router's
  jogs near the trunk's buffers and gates. Three attempts missed it: the
  trunk layers given to clock nets at global route (every run), a two-pass
  route that held the trunk as a special net (106 lvs shorts, run t6), and
  the held-net trunk stage of run s7-trunk, whose held wiring hid corner
  spacing from the router. The trunk stage reaches 0 segments at the top,
  with the stray nets routed again in groups whose windows do not meet and
  a last session around the held trunk (runs t9-trunk6 and t11), but in
  run t11 one M3 corner spacing fault between two trunk nets remains, and
  the stage's detours (the trunk's wire grew by 4.7%) put the latest
  registers, the readout's entry flops, 21 ps later, for 103.1 ps of flat
  skew at SS. Holding the rest of the trunk grown by the corner allowance
  in the last strays rounds cleared that fault but left two against an
  ICG's output (run t11c). The records *Clock trunk on its own layers*,
  *Clock trunk, fourth attempt* and *Clock trunk stage in the build* give
  the causes. `signoff/pending` lists it under `top-rule-report-clock_trunk`,
  a key that covers the trunk rule alone.
- Thin margins. The slice has setup +5.0 ps at SS and hold +1.8 ps at FF;
  the probe inputs keep 2.5 ps of flat hold at FF behind the top ECO's hold
  cells. The probe inputs' hold chains must cover the top trunk's variation
  at FF within the 250 ps that the slice has at SS, and a buffer takes 2.4
  times as long at SS as at FF (record *Slice probe input hold window*).
- The port budgets count from the register that sdc.tcl finds nearest the
  mean clock arrival when the constraints are read. Many registers stand
  within a fraction of a picosecond of the mean, and their early arrivals
  differ by up to 14 ps, so the input paths' slack moves with the pick: on
  run t11's route, a session that read the constraints before the wires
  read input hold 14 ps worse and setup 15 ps better than sign-off. The
  top's ECO reads them after the wires; the other stages of both levels
  still read them first. The slice's timing views also leave out the
  slice's own derates, which the ECO's probe pin margin covers (record
  *Top timing ECO*).
- The top's timing models are written by OpenSTA's `write_timing_model`,
  which leaves the slices' own clock latency out of the `clk` insertion.
  The model script rewrites those values from the latency with the slices'
  latency included, so it depends on the layout of the written file. It
  stops with an error if a value is not found.
- The ECO stages change cells. The slice's swapped 50 cells to SLVT,
  upsized 5, added 25 hold buffers and routed 141 nets again with no
  marker, after which one trunk net is routed again alone; buffer removal
  is left out of it, since it crashed in run s8. The top's swapped one cell
  to SLVT, put 133 hold cells before probe pins, added 2 hold buffers and
  routed 272 nets again with no marker.
- The top's ECO script repeats 46 lines of the slice's (locking the
  unchanged cells, taking the wires off the touched nets, routing again),
  which `duplicates` lists; they are not yet one shared procedure.
- The reserved-track rule judges each M7 shape against the layer's plain
  spacing from a minimum-width wire on a reserved track; it does not judge
  end-of-line or width-table spacing against such a wire, and it reads the
  final database, not the merged GDS. In the slice it asks for no M7 shape
  at all, which holds while the slice routes below M7.
- The top's final stage reports its own timing on the placement's wire
  estimate with both corners loaded, and reads -39.7 ps of hold at FF in
  the release run where signoff's `slack` reads +6.3 ps. No check reads
  that report.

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
floorplan checks, an early sign-off of each level, the unit benches and the
four-state reset simulation. A clean clone took 2,459 s (about 41 minutes)
at commit `dec9cad`, with the unit benches, while another clean clone
ran beside it; later commits change documents only.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make` | both levels to GDS and the hand-off views of each level under `build/handoff`: GDS, netlist, SPEF for SS, TT and FF, SDC for `func` and `shift`, LEF, and Liberty for SS, TT and FF, as *Savory-COV hand-off* describes |
| `make signoff` | everything that `make` builds, a whole `signoff run` of each level, then every own check (about 4 h 40 min of work in release run 1.1 and 4 h 30 min in runs s13 and t14, the slice's trunk stage an hour of it); `SIGNOFF_FLAGS=--record` writes both whole runs' figures to `runs/signoff.csv`, after which `signoff run --release` of each level compares with them |
| `make own-checks` | starting utilization and outline, the rule report of each level's final database and `make rules-bad`, scan shift, Vt mix, flat timing with skew and insertion delay, IR sum, the four-state reset simulation and the checks of the hand-off views |
| `make slice-rules`, `make top-rule-report` | the rule report of each level's final database: padding, the clock trunk on its layers, and the reserved M7 tracks (at the top no M7 shape within the layer's spacing of one; in the slice no M7 shape), each rule with its own result and `signoff/pending` key |
| `make rules-bad` | the rule report on a damaged copy of each level, with a wrong-way wire, a patch, a via, a strap and a pin on or beside a reserved M7 track at the top and two M7 shapes in the slice; it must find each of them |
| `make check-views`, `make views-bad` | the hand-off views read back against each level's layout and timing, and each of those checks on a damaged copy |
| `make bench`, `make unit` | the testbench on the RTL, and the unit benches |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-route`, `make top-route` | each level through detailed routing |
| `make slice-trunk` | the slice's clock trunk stage, which the ECO reads: the trunk routed again on its own layers with every other net held, the nets that stray below it routed again in their own windows, the markers repaired around it, a last route of every net and a last route of the strays |
| `make top-trunk` | a trial of the same stage at the top, with the strays routed in groups and a last repair around the held trunk; no later stage reads it |
| `make top-eco` | the top's timing ECO stage on its detailed route, which the final stage reads: setup and hold repaired on the routed SPEF, a hold cell in front of each slice probe pin under 15 ps at FF, and the touched nets routed again |
| `make slice-eco` | the timing ECO stage on the slice's trunk stage, which `make` runs, which changes nothing when the routed timing is met, and after which any trunk net that its route took below M5 is routed again alone |
