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

This is **release 1.2**. Its top `savory_cov` was laid out again from
synthesis after a change to the register port (commit `4a6a136`), with the
flow of commit `a283360` (run t16, record *Register port change and
release 1.2*); its slice `cov_slice` is that of release 1.1 (run s13,
the second build of release 1.1's flow, record *Reserved M7 tracks on the
routed top*), which the change does not touch. Both levels read `SIGNOFF
PASS` in `signoff run --release` at commit `1f0295b`, and the top in
its whole run. Flat timing through both levels, clock skew and insertion
delay, the IR sum, scan shift, the Vt mix, utilization and outline, the
four-state reset and the checks of the hand-off views pass as well. The
slice meets the clock trunk rule; the top does not (415 trunk segments
below M6), and the release note *Savory-COV release 1.2* lists it with the
other known limits.

Release 1.2 differs from release 1.1 in the register port and the top's
ECO stage. An access now starts only while `reg_req` is still high, and a
bridge access keeps its direction in a flop loaded at its start, so an
acknowledge given in the first cycles of `reg_rst_n` carries the data of
the access that the host made, whatever the host drives once it has
lowered its request. The top's ECO stage also moves the driver of a clock
net whose sinks are over 55 ps of slew at SS to the middle of its sinks;
in run t16 it moved one leaf buffer of the readout, whose far flops read
66.3 ps at TT in run t15 against the limit of 60 ps. The ECO's timing
repair found nothing to do, so the top has none of the 133 probe hold
cells that release 1.1's ECO put in.

Release 1.1 (commit `54ecf42`, runs s12 and t13) and release 1.0 (commit
`3c5d44a`, runs s10 and t10) differ from each other in their flow only:
release 1.1 routes the slice's clock trunk again on its own layers after
the detailed route (record *Clock trunk stage in the build*) and has the
top's timing ECO stage (record *Top timing ECO*).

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

Figures of the slice come from its build of run s13 (release 1.1's flow,
which gave every figure of release run 1.1's run s12 again), and figures of
the top and of both levels together from run t16 (run table and records in
`runs/`). Slack is signoff's, at the slow corner (SS) for setup and the
fast corner (FF) for hold, with extracted parasitics, 5% OCV and the
specification's uncertainty. The top is timed by the routed slice's Liberty
views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off, slice | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed in `--release` (lock and record compared) | `signoff run --release` at `1f0295b` on run s13's build (run s14) |
| Sign-off, top | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed; `--release` 30 (lock and record compared) | whole `signoff run` and `--release`, run t16 |
| Clock `clk`, slice | 1.0 ns | setup +5.0 ps at SS | signoff `slack`, run s13 |
| Clock `clk`, top | 1.0 ns | setup +16.7 ps at SS | signoff `slack`, run t16 |
| Hold | 0 ps | slice +1.8 ps at FF in func and shift; top +15.7 ps at FF | signoff `slack`, runs s13, t16 |
| Clock slew | 60 ps at TT | slice 41.5 ps; top 48.1 ps | signoff `clocks`, runs s13, t16 |
| Slice clock tree | spread 50 ps, mean 280 ps at SS (the slice's own targets) | spread 41.3 ps, mean 186.6 ps at SS; 3,398 hold buffers at the tree stage | signoff `clocks`, run s13 |
| Flat timing across both levels | no violation | setup +17.4 ps at SS and +157.6 ps at FF; hold +20.5 ps at SS and +1.8 ps at FF (probe inputs +7.9 ps) | `make check-flat-timing`, run t16 |
| Clock skew through both levels | 100 ps | 74.8 ps at SS, 50.2 ps at FF | `make check-flat-timing`, run t16 |
| Insertion delay through both levels | 600 ps | 525.9 ps at SS (mean 486.4 ps), 364.5 ps at FF | `make check-flat-timing`, run t16 |
| Slice size | about 26,000 cells | 38,746 cells after synthesis, 44,107 in the final netlist | signoff `size`, run s13 |
| Top's own size | about 12,000 cells | 9,031 after synthesis, 18,603 in the final netlist with port, clock and hold buffers | run t16 |
| Compaction width | 6 to 8 | 6 | `runs/001_compact_width.rst` |
| Slice starting utilization | 53% | 52.39%, core 120.74 x 120.96 um | `make slice-check`, run s13 |
| Top outline | about 8:1, channels at most 12 um | 1,071.6 x 143.4 um (7.47:1), channels 10.15 um | `make top-check`, run t16 |
| Throughput | 4,096 probe bits per cycle | 4,096 | signoff `bench`, workload run |
| Latency | 11 cycles for a fitting beat | every counter write at the eleventh edge | `test=latency`, unit bench `write_latency` |
| Testbench on RTL and netlists | every run passes | 11 of 11 on the RTL; gate-level 22 of 22 at each level | signoff `bench`, `gatesim` |
| Coverage | 90% of lines and branches | slice 100% of lines and branches; top 99.7% of lines, 99.6% of branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 18 of 20; the four counter survivors fail the counter bank's unit bench, which sign-off does not run | signoff `mutants`, `--release` runs at 1f0295b; `make unit` |
| Equivalence and RTL match | proved | pass at both levels, with scan held off | signoff `equiv`, `rtl` |
| Crossings | every crossing listed | pass at both levels | signoff `crossings` |
| Four-state reset | no unknown control output | pass | `make reset-xcheck` |
| Scan shift | every chain shifts | pass on the final netlists: 4 chains of 2,069 flops in each slice, 34 chains at the top | `make check-scan`, run t16 |
| SLVT share | at most 28% of cells | 6.70% slice, 10.92% top, 6.91% overall | `make check-vt`, run t16 |
| Static IR drop | 0.75% slice, 1.75% top, 2.5% in all | slice 0.53%; top 1.24% VDD, 1.31% VSS; sum 1.84% (run t16) | signoff `ir`, `make check-ir-sum` |
| Power on the workload | none | slice 90.1 mW; top 726.3 mW with the eight slices (run t16) | signoff `power` |
| Routing | no router marker | 0 at both levels, each route run to the router's own end | runs s13, t16 |
| Rule report | clean on each routed level | slice clean (0 trunk segments below M5, no M7 shape); top: padding clean, reserved M7 tracks clean (0 of 375,158 M7 shapes within 0.048 um of the 4,185 reserved tracks), 415 trunk segments (230.3 um) below M6 | `make slice-rules`, `make top-rule-report` on the final databases, runs s13, t16 |
| DRC | no class beyond a stock block's | clean at both levels | signoff `drc` |
| LVS (pin tracing) | no open or short | clean at both levels | signoff `lvs` |
| Hand-off views | each view read back against its layout | pins, the abstract's open lanes over the reserved M7 tracks and the six timing models pass; the top's models give the `clk` insertion with the slices' own latency | `make check-views`, runs s13, t16, record *Top model clock insertion* |

Release 1.1 read setup +33.9 ps and hold +6.3 ps at the top, flat skew
83.6 ps and 2.5 ps of flat hold on the probe inputs at FF (runs t13 and
t14); release 1.0 read setup +1.9 ps (slice) and +9.8 ps (top) at SS, hold
+5.0 and +14.7 ps at FF, and flat skew 64.3 ps. The top's trunk stage remains a trial that no build
reads: in run t11 it met the rule but left one corner spacing fault and
flat skew of 103.1 ps.

Open items:

- Release 1.2 was not built by one `make signoff` from an empty build
  folder. Its top was built from synthesis in a copy of the build folder
  of runs s13 and t14, in which the slice's stages stood on their content
  stamps, and the top's whole run and own checks ran at `a283360`, before
  the testbench's reads met by `reg_rst_n`; the release runs are of
  `1f0295b`.
- The top's clock trunk rule. The rule report of run t16 finds 415 trunk
  segments (230.3 um) below M6 at the top (587 in release 1.1), the
  detailed router's jogs near the trunk's buffers and gates. Three attempts missed it: the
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
  the probe inputs keep 7.9 ps of flat hold at FF in run t16 (2.5 ps in
  release 1.1, behind 133 hold cells of the top's ECO), a figure that moves
  with each layout of the top's tree. The probe inputs' hold chains must cover the top trunk's variation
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
  is left out of it, since it crashed in run s8. The top's repaired
  nothing in run t16 and moved one clock buffer, routing 2 nets again with
  no marker; in release 1.1 it swapped one cell to SLVT, put 133 hold cells
  before probe pins, added 2 hold buffers and routed 272 nets again. The
  nets that it moves keep their old SPEF in its session, so only sign-off
  and the flat timing check read their new slew.
- The top's ECO script repeats 46 lines of the slice's (locking the
  unchanged cells, taking the wires off the touched nets, routing again),
  which `duplicates` lists; they are not yet one shared procedure.
- The reserved-track rule judges each M7 shape against the layer's plain
  spacing from a minimum-width wire on a reserved track; it does not judge
  end-of-line or width-table spacing against such a wire, and it reads the
  final database, not the merged GDS. In the slice it asks for no M7 shape
  at all, which holds while the slice routes below M7.
- The top's final stage reports its own timing on the placement's wire
  estimate with both corners loaded, and reads -23.5 ps of hold at FF in
  run t16 where signoff's `slack` reads +15.7 ps. No check reads that
  report.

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
| `doc/` | specification, interface, integration notes, hand-off, verification, the design review and the release notes |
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
four-state reset simulation. A clean clone of `1f0295b` took 3,375 s
(about 56 minutes) with an empty HOME, while both levels' release runs and
the own checks ran beside it; later commits change documents only.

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
