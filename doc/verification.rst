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
``BENCH FAIL``. All runs together take about 25 s in Verilator.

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
                one-event beat, a lone one-event beat in each of the last four counted
                cycles, two lone 512-event beats in the last two with a start in the cycle
                after ``run_active`` falls, and ``run_active``'s fall against both of its
                bounds.
``long``        One line of every bank counted past 2,048, the cycles a slice refuses
                beats against the extra cycles of its holds, and a hold that lasts past
                the window's end with flagged beats parked behind it.
=============== ===========================================================================

The ``reset_reg`` run also lets ``reg_rst_n`` fall during reads of ``ID``
and ``WINDOW_OFFSET``, from 7 ns before to 0.5 ns after an edge, with the
request raised one to six ``reg_clk`` cycles before that edge. Just after
the edge the host lowers ``reg_req`` and drives a write of other data to
``RESET_STATUS`` or ``WINDOW_OFFSET``, which the interface allows once the
request is down. Every acknowledge given before the reset reaches the port
must carry the value of the register that was read, and both registers are
read back against the model after the reset. The run fails if no
``clk``-domain read was acknowledged after the host let go of it, so the
sweep keeps reaching the read whose acknowledge is in the synchronizer as
the reset falls. A bridge access that starts after the request falls
reaches the ``clk`` half only while that half is in reset, so it changes no
register and the run cannot see it.

The counters' write latency is not visible at the ports. The bench checks
it through ``run_active``, whose fall bound adds the status path to the
latency of the last counted beat. The fall also has a floor. No event is
written before the bank stage's last cycle, 11 cycles after its beat is
accepted, and the last event of a held beat leaves the packer one cycle
later for each of its extra packer cycles. ``run_active`` must therefore
stay high until the last counted beat with an event has reached that
cycle. A lone beat in the last counted cycles tests the floor, because no
earlier beat in dispatch or the banks then keeps the slice from reporting
empty while the beat is still in the packer or the event queue. The start
that follows the two 512-event beats checks the same rule by its counts.
The counters must be final when ``run_active`` falls, so the new run's
clear leaves every word at zero. Two beats are needed because the clear
drops the events that reach a bank during its 128 cycles, and only events
of a second beat outlast it.

A carry into bit n of a counter needs 2^n increments on one line, and
saturation needs 2^32. The bench runs about 10,000 cycles a second, so
it checks the carries only up to bit 11 (``long``). It cannot start a
counter anywhere but at zero, because every run clears the counters
before it counts, no port writes a counter word, and sign-off's design
check rejects a bench that reaches inside the design. The model
implements saturation, and the counter bank's unit bench checks
saturation and every carry with the macro's words preloaded.

Unit benches
------------

``make unit`` runs them, and so do the landing checks (``make ci``).
Each ends with a line ``N passed, M failed``.

====================== ============================================================================
Bench                  Scope
====================== ============================================================================
``counter_bank_tb``    read-modify-write against a model: both forward distances, saturation, the
                       carries, write mask, clear with events behind it, readout reads, busy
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

The counter bank bench writes the macro's array directly. Its two carry
checks count across every carry of both halves. ``carry_boundaries``
starts them at 2^n - 1 - r for n from 1 to 32 and r from 0 to 2, which
shows a carry prefix term that is stuck at 0. ``carry_one_zero`` starts
them at all ones but bit k, for each k, and shows a term that is stuck
at 1 or inverted, because only such a word has every other bit below the
carry set. Both checks count through the macro's read data, and the
second also through both forward registers. The three carry survivors
of the sign-off mutants below fail both checks when they are applied by
hand to a copy of the RTL (``RTL_DIR``), and each of them passed the
bench on all three seeds before the checks were added. The survivor at
the macro's write data fails the readout check, which preloads random
words.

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
At the top the bench caught 28 of 30 mutants and 18 of 20 in control logic
(the release run of run t16 at commit ``1f0295b``), and covered 99.7% of
lines and 99.6% of branches. Run t16's whole run, on the bench before the
reads met by ``reg_rst_n`` were added, caught 17 of 20 in control: the
load enable of ``bridge_write`` stuck at 1 survived, since it behaves as
the design while the host keeps ``reg_write`` until it lowers ``reg_req``,
and the ``reset_reg`` run now catches it. In the slice the bench covered
100% of lines and branches (run s4), and it caught 28 of 30 mutants and 20
of 20 in control logic (run s12, and the same again at commits ``6fb8c47``
and ``1f0295b``). These mutants
survived in the slice:

====================================== =========================================================
Mutant                                 Why the bench does not catch it
====================================== =========================================================
carry prefix term of counter A over    changes a count only at about 2^26 increments on one
bits 23 to 25 stuck at 0 in bank 0     line, several minutes of simulation against the 40 s
                                       budget of all runs (caught by ``counter_bank_tb``)
carry prefix term of counter A over    changes a count only at about 2^27 increments on one
bits 27 to 29 inverted in bank 0       line (caught by ``counter_bank_tb``)
====================================== =========================================================

``pack_busy | queue_busy`` stuck at 0 in the slice's empty report survived
until the latency run had lone beats in the last counted cycles. Before
that every stop had earlier beats in dispatch or the banks, which kept the
slice from reporting empty until the packer and queue were empty too. With
the mutant, ``run_active`` falls 9 cycles after a lone one-event beat in
the last counted cycle instead of 16. After the two 512-event beats it
falls 177 cycles early, and 1,792 events of the stopped run land after the
new run's clear and are counted in it.

These mutants survived at the top:

====================================== =========================================================
Mutant                                 Why the bench does not catch it
====================================== =========================================================
counter B bit 21 stuck at 0 at the     needs 2^21 counts on one line, several minutes of
macro's write data                     simulation against the 40 s budget of all runs (caught by
                                       ``counter_bank_tb``)
``base[25]`` inverted in the carry     changes only the carry into bit 27 and above, about 2^26
prefix of counter A                    counts (caught by ``counter_bank_tb``)
``< 0`` read as ``< 1`` in the         an offset of 0 steps to -6 and is held there, but the
packer's ``next_segment_offset``       mutant holds it at 0. Only the compare with 12 reads the
                                       offset, and it is true for both, so no output changes
                                       (checked by hand, the prover timed out)
``take`` stuck at 1 in detect's        while the detect register holds, ``det_count`` takes the
``det_count``                          flag of the next beat, so the two differ only at a window
                                       edge. ``det_count`` feeds only the busy terms of
                                       ``sts_empty``. The register holds only while the packer
                                       emits a counted beat, whose events keep another busy term
                                       high until the held beat has left the packer (checked by
                                       reasoning, not proved)
====================================== =========================================================

Sign-off runs only the top-level bench, so the carry mutants stay
survivors there. A preload from the bench could not be written once for
all of sign-off's simulations either. The mutants check simulates the
design as Yosys flattens it, where the macro of bank 3 in slice 5 is the
single instance ``u_slice[5].u_slice.g_bank[3].u_bank.u_ram.u_macro``
under ``dut`` and the RTL's path does not elaborate. The netlists that
gatesim runs are flattened as well, and at the top each slice is its own
netlist.

Gate-level runs
---------------

Sign-off runs the bench on the synthesized and the final netlist of each
level, from random and from all-ones starts (``gatesim``). The bench leaves
the DMA stream unchecked until two cycles after ``rst_n`` rises, and holds
the design's assertions off through the power-on reset, because until the
synchronized reset has reached a register its value is its power-up state.
The port rules around ``rst_n`` still check ``dma_valid`` and
``probe_ready`` from six cycles after the reset's fall.

