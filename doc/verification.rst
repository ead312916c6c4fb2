Savory-COV verification
=======================

Savory-COV is verified at the top level by one self-checking testbench,
``savory_cov_tb``, written from *Savory-COV specification* and
*Savory-COV interface*. A reference model (``cov_model`` in
``tb/cov_model.sv``) predicts every counter word, register value, refusal
and port response from what the bench drives and sees accepted at the
ports. The bench never looks inside the design. Unit benches of the RTL's
authors check each unit's contract in more detail, and the project's own
scripts cover what sign-off does not.

Top-level runs
--------------

Each run is one entry of ``tb/runs.txt`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. All runs together take about 15 to 20 s in Verilator.

=============== ===========================================================================
Run             What it checks
=============== ===========================================================================
``workload``    Fitting beats on all slices in every cycle, ``probe_ready`` held high,
                the throughput figure ``probe_bits_per_cycle`` over a steady window,
                and a full readout against the model. Its window gives the activity for
                power.
``holds``       Beats of 20 and 512 events and bank conflicts with ``probe_valid`` high
                in every cycle, then fitting beats. Beats accepted against beats counted,
                for each slice and half, and a full readout.
``hits``        Back-to-back and every-other-cycle hits on one line, gaps of one to three
                cycles, other words of the same bank, both classes.
``window``      Stop and both window edges in each cycle of a four-cycle hold and of an
                unstalled stream, offset 0 and length 0 against the clear, and the first
                counted beat against a beat accepted during the clear.
``readout``     Refusals in every state, a throttled readout with a start, a stop and a
                second readout command inside it, a repeated readout, and the start swept
                across the cycles around a readout command.
``registers``   Reset values, every field, byte address bits, unmapped addresses,
                write-1-to-clear, and a window write during a run.
``reset_clk``   ``rst_n`` at its minimum length in mid-traffic and during a readout, in
                each ``clk`` cycle of a register read and of a write, and a register access
                and a beat in the first cycle after the reset.
``reset_reg``   ``reg_rst_n`` at its minimum length in each ``reg_clk`` cycle of an access,
                and an access in the first cycle after it.
``reset_both``  Both resets together at their minimum lengths from six states.
``latency``     Fitting beats up to the last counted cycle, a 17-event beat followed by a
                one-event beat, and ``run_active``'s fall against both of its bounds.
``long``        One line of every bank counted past 2,048, the cycles a slice refuses
                beats against the extra cycles of its holds, and a hold that lasts past
                the window's end with flagged beats parked behind it.
=============== ===========================================================================

The counters' write latency is not visible at the ports. The bench checks
it through ``run_active``, whose fall bound adds the status path to the
latency of the last counted beat. Saturation needs 2^32 increments, which
no simulation reaches. The model implements it, and the counter bank's
unit bench checks it with the macro's words preloaded near 2^32 - 1.

Unit benches
------------

``make unit`` runs them. Each ends with a line ``N passed, M failed``.

====================== ============================================================================
Bench                  Scope
====================== ============================================================================
``counter_bank_tb``    read-modify-write against a model: both forward distances, saturation, write
                       mask, clear with events behind it, readout reads, busy
``event_path_tb``      packer, queue and dispatch: every event once on its bank, line order in each
                       bank, packer cycles per beat, full rate for fitting beats, latency from detect
                       to dispatch, reset in mid-traffic, at widths 6, 7 and 8
``slice_tb``           the slice alone: ready in reset, class register, clear timing, full rate,
                       counts with and without holds, ``sts_empty`` timing, the write edge of every
                       event behind fitting and held beats, read timing
``run_ctrl_tb``        every output of the run control in every cycle against a cycle model
``reg_bridge_tb``      the handshake across clocks, accesses against each reset
``readout_tb``         order, ``dma_last``, hold under back-pressure, rate, reset
====================== ============================================================================

Own scripts
-----------

``make reset-xcheck`` runs a four-state simulation in Icarus. Both resets
are held for their minimum length from an unknown state, and every control
output (``probe_ready``, ``dma_valid``, ``dma_last``, ``run_active``,
``run_busy``, ``reg_ack``) must be closed in reset and known after it. It
was seen to fail on a copy of the RTL whose ``probe_ready`` flop lost its
reset.

Sign-off runs the bench on the RTL (``bench``), measures coverage
(``coverage``) and injects mutants (``mutants``) at each level. The slice is
tested where it stands, through the top-level bench, with all eleven runs.
At the top the bench caught 28 of 30 mutants and 18 of 20 in control logic,
and covered 99.7% of lines and 99.6% of branches. In the slice it covered
100% of lines and branches and caught 27 of 30 mutants and 20 of 20 in
control logic (runs s10 and t10 of release 1.0, as in run s4). These
mutants survived at the top:

====================================== =========================================================
Mutant                                 Why no test catches it
====================================== =========================================================
counter B bit 21 stuck at 0 at the     needs 2^21 counts on one line, several minutes of
macro's write data                     simulation against the 40 s budget of all runs
``base[25]`` inverted in the carry     changes only the carry into bit 27 and above, about 2^26
prefix of counter A                    counts
``< 0`` read as ``< 1`` in the         the two versions differ only at an offset of exactly 0,
packer's ``next_segment_offset``       where both keep the row parked until the next load, so no
                                       output changes (found by reasoning, the prover timed out)
``take`` stuck at 1 in detect's        ``det_count`` feeds only the busy terms of ``sts_empty``,
``det_count``                          and another busy term covers every case it changes
                                       (found by reasoning, not proved)
====================================== =========================================================

These survived in the slice:

====================================== =========================================================
Mutant                                 Why no test catches it
====================================== =========================================================
a term of counter A's carry prefix     the fault reaches the count only once every bit below
(``prefix[j] & prefix[...]``) stuck    the affected group is one, which the bench's counts do
at 0, and the same term inverted       not reach for that group (found by reasoning; the bit
                                       that the mutant picks was not traced)
``pack_busy | queue_busy`` stuck at 0  not established; ``slice_tb`` checks ``sts_empty`` timing
in ``events_busy``                     but is not part of the mutant run, and was not run on
                                       this mutant
====================================== =========================================================

Gate-level runs
---------------

Sign-off runs the bench on the synthesized and the final netlist of each
level, from random and from all-ones starts (``gatesim``). The bench leaves
the DMA stream unchecked until two cycles after ``rst_n`` rises, and holds
the design's assertions off through the power-on reset, because until the
synchronized reset has reached a register its value is its power-up state.
The port rules around ``rst_n`` still check ``dma_valid`` and
``probe_ready`` from six cycles after the reset's fall.

