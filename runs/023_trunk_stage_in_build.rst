Clock trunk stage in the build
==============================

Runs s11 and t11 take the clock trunk stage of the trials (record *Clock
trunk, fourth attempt*) into the build of both levels. The slice's ECO now
reads ``trunk.odb`` instead of ``route.odb``, and run t11 built the top's
final stage on the top's own ``trunk.odb``. The five sessions of both levels are one
script, ``flow/common/trunk_session.tcl``, which takes its layers from the
trunk layer rule (``CLOCK_TRUNK_LAYERS``). The top's make rule adds the
grouped strays rounds and the corner session of run t9-trunk6.

Both runs were built in place in the development build folder, not from a
clean checkout. Run s11 starts from run s9b's routed slice (``route.odb``,
the same as the release run's), and run t11 rebuilds the top from synthesis
on run s11's slice views.

Slice, run s11
--------------

The trunk stage ran at 4 threads with the session script of commit
``5ae323b`` and repeated run s9b-trunk5 exactly, session by session:

=================== ======= ================================================
Session             Time    Result
=================== ======= ================================================
``first``           1,008 s 7 markers left with the other nets held
``strays``          299 s   5 nets routed again, 0 strays left, 0 markers
``repair``          1,068 s markers repaired around the held trunk
``last_route``      1,058 s 0 markers; ``clk`` and ``clknet_0_clk`` rerouted
``last_strays``     93 s    ``clk`` routed again alone, 0 strays, 0 markers
=================== ======= ================================================

The stage took 3,526 s. The ECO read the routed timing of ``trunk.odb``
and repaired it, and its route then took ``clk`` below M5 again::

   eco: setup -12.3 ps, hold 1.5 ps, 0 slew and 0 capacitance violations
   eco: 223 nets to route again
   clock_trunk      FAIL  1 segments, 0.12 um below M5 on 84 trunk nets, first: clk M4 0.12 um at (62.69 62.06)

Two faults were found in that first pass (s11a). The ECO's route repairs
its markers around the new and resized cells with every net ordinary, so
it can move a trunk net, as the trunk stage's last route does. A session
``eco_strays`` now follows the ECO and routes any stray trunk net again
alone, as ``last_strays`` does. Secondly, the ECO's session read the SPEF
with more than 1,000 warnings of this kind::

   [WARNING STA-1652] build/cov_slice/trunk.spef line 580268, pin clock_leaf_66:10 not found.

The clock tree names each leaf buffer and its output net alike
(``clock_leaf_66``), so OpenSTA reads the net's internal SPEF nodes as pins
of the instance and drops those resistors. The final stage already renamed
such nets before it wrote the netlist; the ECO's extraction and the ECO's
session now rename them first (88 nets). The release run's ECO read the
same warnings from ``route.spef``.

The second pass (s11b) redid the extraction, the ECO and the final stage:

================================= =================== ===================
Figure                            s11a                s11b
================================= =================== ===================
ECO's view before repair          -12.3 / +1.5 ps     -8.9 / +1.7 ps
SPEF warnings STA-1652            1,001               0
Cells resized, hold buffers       113, 25             55 (50 to SLVT), 25
Nets routed again, markers        223, 0              141, 0
Stray trunk nets after the ECO    1 (``clk``)         1 (``clk``), routed
                                                      again: 0
Final report, setup SS / hold FF  +5.2 / +1.7 ps      +5.0 / +1.8 ps
Trunk segments below M5           1 (0.12 um)         0
================================= =================== ===================

The figures before the repair are the ECO's own view of ``trunk.odb``. In
the release run the ECO read -6.9 ps on ``route.odb`` (with the dropped
resistors) and repaired the probe input paths in the same way. Here it
repaired them to its 5 ps margin, which the final report reads back. The
rule report on the final database::

   padding          PASS  0 cells of 182 padded masters too close
   clock_trunk      PASS  0 segments, 0.00 um below M5 on 84 trunk nets
   clock_trunk_wired PASS  0 trunk nets without wires
   rule_report: placement and routing rules clean

The slice's whole ``signoff run`` on run s11 (4 jobs) read::

   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.0 ps at SS, hold +1.8 ps at FF (func and shift), clock slew
41.5 ps, skew at the port 14.0 ps, static drop 0.53%, power 90.1 mW and
cell area 6,691.9 um2 (6,690.5 um2 in run s10). ``gatesim`` passed its 22
items on the testbench of commit ``429842f``.

The merge of the top's grouped rounds (commit ``dfb4499``) changed the
trunk procedures after the slice's trunk stage had run. The new code acts
only where ``TRUNK_STRAY_GROUPS`` is set, which the slice's make rule does
not set, or on a session that ends with markers, which no slice session
did. The slice's trunk and ECO stamps were therefore renewed by hand
(``make -t``) rather than the 60-minute stage run again, and run s11's
databases come from the code of commit ``cb5e477``. Commit ``a334b48``
later moved the wire reading of ``flow/common/trunk_route.tcl`` into one
procedure; on every net of run s11's ``trunk_first.odb`` the held-net copy
and the box list gave the same shapes, in the same order, as before, and
the stamps were renewed in the same way, and again after commit
``4445d89``, whose held-trunk growth applies only to grouped rounds. The
clean run of the next release
repeats the stage with the merged code.

Top, run t11
------------

The slice's new views changed the top's synthesis stamp, so run t11 rebuilt
the top from synthesis (pdn 449 s, place 107 s, cts 200 s, global route
610 s, detailed route 627 s at 8 threads). The tree differs from run t9's:
278 trunk nets instead of 268, and the detailed route left 587 segments
(424.2 um) below M6, against 501 in run t10.

The trunk stage ran at 4 threads with the code of commit ``dfb4499``:

=================== ======= ================================================
Session             Time    Result
=================== ======= ================================================
``first``           425 s   588 trunk cells, 1,533 pairs of windows cut
                            apart, 35 markers left with the other nets held
``strays``, 18      1,428 s 69 strays, 18 groups in the first round, routed
rounds                      one group a round down to 0 strays; one round
                            left 1 marker for the repair
``repair``          487 s   markers repaired around the held trunk
``last_route``      470 s   0 markers, 10 trunk nets rerouted
``last_strays``, 1  84 s    3 strays routed again alone, 0 left, 0 markers
round
``corner``          485 s   3 nets grown; markers 62, 62, 62, 3, 0
=================== ======= ================================================

The stage took 3,379 s, against 3,453 s in run t9-trunk6 on run t9's
route. The rule report on the final database::

   padding          PASS  0 cells of 182 padded masters too close
   clock_trunk      PASS  0 segments, 0.00 um below M6 on 278 trunk nets
   clock_trunk_wired PASS  0 trunk nets without wires
   rule_report: placement and routing rules clean

The top's whole ``signoff run`` on run t11 (8 jobs) failed one item::

   FAIL  routing      5 of 6 items passed, 1419 s
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clk_delay_tree_1_2_n0 and clk_delay_tree_1_9_n2 at 604.287 11.976 um

``drc`` failed on the same place (``M3.S.6``, corner-to-corner spacing
20 nm, at (604.29, 11.98)), and the verdict was::

   SIGNOFF FAIL savory_cov (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, with setup +12.9 ps at SS, hold +10.2 ps at FF,
clock slew 42.6 ps, skew at the slices' ``clk`` pins 26.7 ps (16.1 ps in
run t9-trunk6), static drop 1.31% and power 726.1 mW. The own checks on
runs s11 and t11 passed except flat skew at SS (below): outline and
utilization, both rule reports, scan shift (4 and 34 chains), the Vt mix
(6.69% SLVT), the four-state reset and the hand-off views. The IR sum
check ran before the top's report was written and failed for the missing
figure; run again after it, it read::

   PASS cov_slice IR drop: 0.526%, limit 0.75%
   PASS savory_cov IR drop: 1.310%, limit 1.75%
   PASS IR drop sum: 1.836%, limit 2.5%

Both nets of the corner spacing fault belong to the trunk. The last strays
round rerouted ``clk_delay_tree_1_9_n2`` with every other net held as
special wiring, against which the router judges no corner spacing, and the
corner session holds the whole trunk, so neither net can move there. Its
grown boxes protect only the free signal nets.

The flat timing check failed on skew at SS::

   FAIL clk skew: 103.1 ps over 68972 registers (late arrivals 451.1 to 554.2 ps), limit 100 ps
   PASS clk insertion delay: 554.2 ps at the latest register, mean 491.6 ps, limit 600 ps
   clk at the slices' pins: 292.3 to 315.3 ps; slice mean from its pin 185.8 ps (185.7 to 186.0)
   clk mean at the top's 2764 registers 518.1 ps (484.7 to 554.2), at the slices' registers 490.5 ps

In the release run the same check read 64.3 ps, with the latest register at
533.3 ps. The latest registers of run t11 are the readout's
``g_entry[7].stored`` flops, behind the entry gate tree whose nets the
strays rounds rerouted. The trunk stage lengthened the top's trunk wiring
from 6,585.5 um to 6,897.3 um (4.7%), and the nets that grew most are the
readout's entry gate trees and the west trunk, by 8 to 14 um each::

   +14.3 um clknet_0_clk_local_4 74.0 -> 88.3
   +14.1 um clknet_0_u_readout.g_entry[11].u_entry_gate.gated_clk 82.2 -> 96.3
   +13.4 um clknet_0_u_readout.g_entry[14].u_entry_gate.gated_clk 59.7 -> 73.1
   +12.8 um clk_trunk_w_r1_y 74.7 -> 87.5
   +11.9 um clknet_0_u_readout.g_entry[7].u_entry_gate.gated_clk 60.8 -> 72.7

The windows keep a rerouted net's lower-layer wiring at its own cells, so a
net that jogged down beside a neighbour's gate now detours on M6 and M7
around the held wiring. The top's tree was balanced on the route before
that detour, so the stage spreads the arrivals it balanced.

Top as committed, run t11r
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run t11r takes run t11's ``route.odb`` through the final stage and GDS as
commit ``0dc7b60`` builds them, with no trunk stage, in a build folder of
its own that reads run s11's slice. ``signoff run --only
parasitics,slack,clocks,routing,lvs`` and the flat timing check read::

   FAIL  slack        29 of 30 items passed, 298 s
         fail setup/func/SS: -0.000557 ns (at least 0), dma_ready to u_readout.fill[2]$_SDFF_PN0_/D; 1 of 10256 endpoints miss, by 0.000557 ns in all
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  routing      6 of 6 items passed, 497 s
   PASS  clocks       16 of 16 items passed, 824 s

   PASS clk skew: 83.6 ps over 68972 registers (late arrivals 462.5 to 546.1 ps), limit 100 ps
   FAIL hold WNS: -2.1 ps at FF, paths in build/own_checks/flat/FF/func_hold.txt

Hold at FF reads +1.6 ps in signoff's own view of the top, and the clock
slew 42.7 ps. The setup miss is a top path from the ``dma_ready`` port
through two hold buffers, timed against the input delay's reference register, and appears
with the top's new synthesis and tree; the release run read +9.8 ps. The
flat hold miss is on probe inputs into slice 4 (``probe_data[2311]`` to
``u_probe_in.in_data[263]``, -2.1 ps). The slice's probe inputs carry
the hold margin that covers the top trunk's variation at FF (record *Slice
probe input hold window*), and on this top tree it is 2.1 ps short. The
slice's own worst hold at FF, +1.8 ps, is inside the slice
(``u_detect`` to ``u_packer``). With the trunk stage (run t11) the probe input class
read +5.4 ps flat at FF, on another top tree.

Corner spacing trials, runs t11c and t11d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run t11c takes run t11's ``trunk_last.odb`` through the last strays rounds
and the corner session again, in a build folder of its own, with commit
``4445d89``: in the last strays rounds every other trunk net is held grown
by the corner allowance (2 nm on M2 and M3, 16 nm on M4 and M5), as the
corner session grows the rerouted nets. The round routed the same 3 strays
(113 s, 0 markers, 0 left) and the corner session ended at 0 markers
(494 s). The rule report on its final database is clean, and the fault
between the two trunk nets is gone, but signoff's routing found two others::

   FAIL  routing      5 of 6 items passed, 517 s
         fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: net6785 and u_readout.g_entry[7].u_entry_gate.gated_clk at 569.943 8.431 um, net9474 and u_readout.g_entry[7].u_entry_gate.gated_clk at 569.943 8.347 um
   PASS  lvs          7 of 7 items passed, 426 s

Both lie between signal nets that the corner session moved and an ICG's
output, a trunk net that the session held at its own size. Run t11d grew
every held trunk net in the corner session instead. Its detailed route
began at 3,131 markers and stopped with an error, because the grown trunk
closed a register's scan enable pin::

   [ERROR DRT-1231] Pin u_readout.g_entry\[4\].stored\[56\]$_DFF_P_/SE does not have access point

Commit ``4445d89`` keeps the change of run t11c; the change of run t11d was
not kept. A corner session that grows only the trunk nets near the nets it
moves, or that checks corner spacing against held wiring itself, is left
for the next attempt.

Decision
~~~~~~~~

The slice's build keeps the trunk stage: its rule report is clean, its
whole run passes, and its own timing holds (setup +5.0 ps, hold +1.8 ps).
The top's final stage reads ``route.odb`` again, and the top's trunk stage
stays a trial, because in run t11 it cost a signoff routing item and the
flat skew limit. Built as committed (run t11r), the top misses setup by
0.6 ps at one endpoint and flat hold at FF by 2.1 ps, so neither top build
of this record is clean, and release 1.0 stays the signed-off build. The
setup miss stands in ``signoff/pending``. The flat hold miss asks for a
larger hold margin on the slice's probe inputs. Two fixes follow from the top's findings. Holding the rest of the trunk
grown in the last strays rounds was tried in runs t11c and t11d above and
moved the corner faults elsewhere. Balancing the top's clock tree again
after the trunk stage, or routing the trunk before the tree's last
balancing, was not run.
