Top level routed on the placed slice's views
============================================

The top was taken, from the stages of commit ``090d30f`` with the padding
rule added to its tree and routing stages, through its clock tree, global and detailed routing,
fill and GDS on the views of the placed slice (written with a clock tree
built inside the slice, one corner for each session). The slice was not
routed yet, so it stands in the top's GDS as a black box and every figure
here is an estimate.

========================== ================================================
Figure                     Value
========================== ================================================
Trunk                      17 BUFx16f in a mirrored tree centred on ``clk``,
                           one tap for each slice
Delay buffers              150, to balance the top's registers to the
                           slices' latest registers (262 ps inside the
                           slice at SS, 180 ps at FF)
Slice registers            about 531 ps from the ``clk`` pin at SS, 358 ps
                           at FF
Top's registers            555 to 573 ps mean by group at SS, 350 to 365 ps
                           at FF
Trunk to each slice pin    about 270 ps at SS, against the plan's 200 ps
Cells after the tree       19,647, about 5,100 of them hold buffers on
                           probe inputs
Global route               overflow 0, M7 use 0.28%, setup +8.6 ps,
                           hold +9.0 ps SS and +6.1 ps FF
Detailed route             6 iterations on 8 threads, 25 minutes,
                           562 violations left
========================== ================================================

The router stalled near 390 violations in an earlier run and was capped at
six iterations to give a routed database in time. Of the 562 violations,
519 are signal wires against VDD and VSS shapes in the centre of the strip,
along the north edge beside the probe pins (y about 143.1 um) and along the
south edge. The likely cause is the landing pads of the grid's M2 to M7 via
stacks there. The next run keeps those stacks off the edge rows.

Probe inputs need hold delay everywhere, because their minimum input delay
of 0 counts from the mean register arrival and the capture flops of the
top's band are clocked later than that mean. Hold repair first took 18,900
buffers and about 5,100 once the kit's HB delay cells were allowed.

Rule report on the routed top:

======================= ============================================
Rule                    Result
======================= ============================================
padding                 pass (618 violations before the padding rule
                        was applied in the tree and routing stages)
clock trunk below M6    fail, 2,214 segments, 1,037 um on 285 trunk
                        nets, short M4 and M5 jogs along the M6 runs
reserved M7 tracks      not measured: the report had no reserved-track
                        rule until run t14 (record *Reserved M7 tracks
                        on the routed top*)
======================= ============================================

A first sign-off run of the top (``--only timing,layout,logic``) gave:

=================================== =============================================
Check                               Result
=================================== =============================================
placement, grid, macros, corners,   pass
size
slack                               fail, hold -3.9 ps at FF on 6 scan inputs
                                    in both modes; setup passes at every corner
electrical                          fail, 32 pins over the 0.32 ns slew limit
                                    at SS
routing                             fail, the 562 markers above
parasitics                          fail, 17 trunk nets without full
                                    parasitics
rtl, structure, equiv, power, ir    error, the trunk's root buffer and its net
                                    share the name ``clk_trunk``, which Yosys
                                    rejects
=================================== =============================================

The name clash is fixed in the clock stage (nets now end in ``_y``) but not
rerun. Synthesis also merged the eight slices' equal strip registers
(``ctl_count``, ``ctl_clear``, ``ctl_cfg_wdata``, the slices' reset and
``rd_line``) into one copy that drives all eight slices across the die; the
worst setup path after global route is ``rd_line`` into slice 7 at
+3.7 ps. Those registers must be kept apart in synthesis.
