Top timing ECO
==============

Runs t12a to t12f add a timing ECO stage to the top, between the detailed
route and the final stage (``make top-eco``, ``flow/savory_cov/eco.tcl``).
Each run starts from run t11's routed top (``route.odb``, the route that
run t11r took through the final stage) on run s11's slice views, built in
scratch folders, not from a clean checkout. Run t11r had left two misses:
setup -0.6 ps at SS on one endpoint (``dma_ready`` to
``u_readout.fill[2]``), which ``signoff/pending`` listed, and flat hold
-2.1 ps at FF on the probe inputs into slice 4.

The stage
---------

A session of its own extracts the routed top into ``route.spef``, as the
slice's ECO does, since an extraction in the repair session drops the
router's patches. The ECO session reads the routed top, the timing views,
the SPEF at both corners and then the constraints; repairs slew and setup
with a 10 ps margin; puts a hold cell (``HB1xp67``) in front of each probe
pin of a slice whose hold at FF is under 15 ps; repairs the other hold with
a 5 ps margin while keeping 10 ps of setup; legalizes only the new and
changed cells; and routes the nets that they touch again. A route that
ends with markers fails the stage. The final stage reads ``eco.odb``.

What the trials found
---------------------

Reference register. The port budgets count from the register that
sdc.tcl finds nearest the mean clock arrival when the constraints are read.
Every other stage of the top reads the constraints before any wire, so the
register is picked on the unwired tree. In run t12a the ECO session did the
same, and picked a register whose early arrival at FF is 13.9 ps before that
of sign-off's pick: the session read hold -4.0 ps at FF and setup +14.8 ps
at SS where sign-off reads +1.6 ps and -0.6 ps on the same route. Run t12b gave
the vias the kit's resistances before extraction, as a cause to rule out:
the SPEF came out the same but for its date. Reading the constraints after
the SPEF (run t12c on) gave the session hold +1.6 ps,
equal to sign-off, and setup +2.7 ps::

   eco: port budgets count from clk,u_readout.g_stage[6].u_stage.rd_line[9]$_DFF_P_/CLK
   eco: setup 2.7 ps, hold 1.6 ps, 133 probe pins under 15 ps of hold, 0 slew and 0 capacitance violations

Sign-off's own pick at FF is another register near the mean
(``u_readout.g_stage[6].u_stage.chain_out_data[38]``), read from a
session with sign-off's libraries and SPEF. Many registers lie within a
fraction of a picosecond of the mean, and their early and late arrivals
differ by more, so the pick can move with any small change. The setup
margin of 10 ps is there for that.

Probe inputs' hold. The slice's timing view leaves out the slice's own
derates. At ``u_slice[4]/probe_data[263]`` the view's hold arc at FF is
60.3 ps; the flat path gives 69.5 ps (capture clock 121.0 ps late-derated,
data 58.4 ps early-derated, hold time 6.9 ps). With the reference
register's own difference, flat timing read -2.1 ps where the top read
+9.2 ps. The probe pins get their own hold margin of 15 ps.

Hold repair on the probe pins alone. The first trials repaired the probe
pins with the resizer, all other nets marked do-not-touch. In run t12a
(constraints read before the wires, margin 18 ps) it added 562 buffers,
stopped near 0 ps rather than at the margin, and sign-off then missed setup
by 8.8 ps on 299 probe pins of slice 5. In runs t12c and t12d (constraints
after the wires) it inserted nothing: its worst endpoint was on a held net.
Run t12e puts one hold cell in front of each short pin instead.

Results
-------

Sign-off ran ``--only parasitics,slack`` on each final database; flat timing
is ``make check-flat-timing`` with the slice's final netlist and SPEF of run
s11.

====================== ============ ============ =================================
Figure                 t11r         t12c         t12e (committed)
====================== ============ ============ =================================
ECO                    none         1 cell to    1 cell to SLVT, 133 probe hold
                                    SLVT, 2 hold cells, 2 hold buffers; 272 nets
                                    buffers; 24  routed again, 0 markers
                                    nets routed
signoff setup, SS      -0.6 ps      +9.3 ps      +33.9 ps
signoff hold, FF       +1.6 ps      +6.3 ps      +6.3 ps
flat setup, SS         +16.0 ps     not read     +17.4 ps
flat hold, FF          -2.1 ps      -1.8 ps      +1.8 ps (probe inputs +2.5 ps)
flat skew, SS          83.6 ps      83.6 ps      83.6 ps
====================== ============ ============ =================================

The ECO took 484 s at 4 threads, most of it the detailed route. With t12e
nothing fails under the pending row of the setup miss, and signoff's slack
check asks for its removal; the row is removed.

Not checked
-----------

- Routing, drc, lvs and the other checks did not run on these trials; the
  release run judges them.
- The other stages of the top still read the constraints before the wires,
  so their repairs count the port budgets from a register picked on the
  unwired tree.
- The probe inputs keep 2.5 ps of flat hold at FF, and the flat reference
  register, too, can move with the layout.
