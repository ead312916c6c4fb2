Register port change and release 1.2
====================================

Runs t15 and t16 lay out the top again from synthesis after the register
port change of commit ``4a6a136``: an access now starts only while
``reg_req`` is still high, and a bridge access keeps its direction in a
flop loaded at its start. The slice is not touched, so its build of run s13
stands; its stages' content stamps held in a copy of that build folder, and
its whole run was repeated as run s14.

Run t15: the layout as before
-----------------------------

Commit ``4a6a136``, ``make handoff`` from the top's synthesis, 63 min at the
flow's thread counts. Synthesis gave 9,031 cells as before (the new flop is
merged with the bridge's own copy of ``reg_write``). Global route read
setup +5.5 ps at SS on the estimate (run t14: +21.1 ps), detailed route
ended with 0 markers, and the ECO stage found nothing to repair::

   eco: setup 16.3 ps, hold 15.7 ps, 0 probe pins under 15 ps of hold, 0 slew and 0 capacitance violations
   eco: routed timing met, no change

Its probe pins needed no hold cell this time (run t14: 133). The whole
``signoff run`` failed one check before it was stopped::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 66.341 ps (at most 60), u_readout.g_stage[5].u_stage.chain_out_data[23]$_DFF_P_/CLK; 16 of 2856 pins over

Every other check that had ended by then passed (slack, lvs, routing,
bench, gatesim, coverage, mutants among them); drc had not ended.

Cause and fix
-------------

The 16 pins are flops of one leaf net of the readout's stage 5, 21 flops
at y = 12 to 14 um and x = 694 to 712 um. Its driver, a ``BUFx8`` that
clock tree synthesis placed at (674.2, 26.7) um, stood 20 to 37 um from
them. The buffer's output slew was 24.7 ps at TT, and the 9.8 fF of wire
alone took the far sinks to 66.3 ps at TT and 70.6 ps at SS.

The top's ECO stage (commit ``a283360``) now counts the register clock pins
whose slew at the slow corner is over 55 ps on the routed SPEF. The slow
corner's slew is never below TT's, and the margin covers the difference
between the flow's extraction and sign-off's. When any is found, the stage
moves each such net's driver to the centre of its sinks, legalizes it with
every unchanged cell locked, and routes its nets again. On run t15's
route the slew of that sink fell to 29.1 ps at SS and 21.7 ps at TT on a
new extraction, and the worst clock sink of the top was 52.6 ps at SS.

Run t16: the release build
--------------------------

Commit ``a283360``, the same clone and build folder. The ECO stage ran
again from run t15's route (742 s)::

   eco: 1 clock nets with a sink over 55 ps of slew
   eco: 2 nets to route again
   eco router violations: 0
   eco: clkbuf_3_4_0_u_readout.g_stage\[5\].u_stage.chain_clk now at 703674 12150

The final stage, the GDS and the hand-off views followed (``make
handoff``), then the whole ``signoff run --record`` and ``make
own-checks``.

==================================== ================ ================
Figure                               Run t14          Run t16
==================================== ================ ================
Setup slack at SS                    +33.9 ps         +16.7 ps
Hold slack at FF                     +6.3 ps          +15.7 ps
Clock slew at TT (limit 60 ps)       42.7 ps          48.1 ps
Static drop VDD, VSS                 1.24%, 1.31%     1.24%, 1.31%
Power on the workload                726.1 mW         726.3 mW
Cells in the final netlist           18,372           18,603
SLVT share of the top's cells        6.47%            10.92%
Probe hold cells put in by the ECO   133              0
Router markers, drc, lvs             0, clean, clean  0, clean, clean
==================================== ================ ================

The whole run read ``SIGNOFF PASS savory_cov: 29 passed``. Its mutants
check, on the testbench of that commit, caught 28 of 30 and 17 of 20 in
control. The new control survivor (105, the load enable of
``bridge_write`` stuck at 1) behaves as the design while the host keeps
``reg_write`` until it lowers ``reg_req``.

Release runs
------------

At commit ``1f0295b``, which adds the testbench's reads met by
``reg_rst_n``, both levels had ``signoff run --release`` in the same clone,
the slice at 4 jobs (2,230 s to its mutants check) and the top at 6 jobs
(4,808 s, drc the last)::

   SIGNOFF PASS cov_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS savory_cov: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the locked limits and the record (18 of 18 figures in the
slice, 19 of 19 at the top). The top's mutants check caught 28 of 30 and
18 of 20 in control, survivor 105 among the caught; the slice's 28 of 30
and 20 of 20. The slice's whole run at ``4a6a136`` (run s14) had read
``SIGNOFF PASS``, 27 passed, with the lock not compared, since the clone
had no locked limits beside it then.

The synthesis gave more SLVT cells than in run t14 (1,842 against 1,012
before placement), and the timing repair of the tree and route stages
kept them; the share of the whole design is 6.91% against a limit of 28%.

What was not done
-----------------

- The whole run of the top and its own checks ran at ``a283360``, before
  the testbench's new check; the release runs are of commit ``1f0295b``.
- The clone's build folder was a copy of the one that held runs s13 and
  t14, not an empty one, so the slice was not built again.
- The ECO's report of the moved nets reads their old SPEF in its own
  session; the new slew is read by sign-off and the flat timing check only.
