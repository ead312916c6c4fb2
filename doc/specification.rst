Savory-COV specification
========================

Savory-COV counts toggle and functional coverage for the emulation fabric of
the emulation processor chip. The fabric delivers one 512-bit probe beat per
slice per cycle. Eight identical slices each watch 1,024 probe lines in two
beats, detect rises, falls and asserted cover points against the previous
values of the lines, and keep two 32-bit saturating counters for every line
in eight two-port SRAM banks. The top level controls runs and counting
windows, drains the counters to the host DMA over a 64-bit stream, and gives
software a register port on its own clock.

The block is built on ASAP7 at 1.0 GHz. The slice ``cov_slice`` is hardened
once and placed eight times in the top level ``savory_cov``. The ports and
registers are specified in *Savory-COV interface*. This document gives the
behaviour behind them, the pipeline, the floorplan, the clocking and the
budgets.

Levels, clocks and modes
------------------------

========================= ======================== ==============================================
Item                      Name                     Value
========================= ======================== ==============================================
Top level                 ``savory_cov``           about 12,000 own cells, 8 slice instances
Partition                 ``cov_slice``            about 26,000 cells, 8 SRAM macros
Main clock                ``clk``                  1.0 ns, every slice and most of the top
Register clock            ``reg_clk``              8.0 ns, asynchronous to ``clk``, top only
Resets                    ``rst_n``,               active low, asynchronous at the pins, one for
                          ``reg_rst_n``            each clock
Modes                     ``func``, ``shift``      shift runs both clocks at 10 ns, ``scan_en`` high
Compaction width          ``COMPACT_WIDTH``        events per cycle, 6 to 8, set in ``cov_pkg``
Counter macro             ``fakeregfile_128x64``   128 x 64 bits, one read and one write port,
                                                   write mask, 8.36 x 33.6 um
========================= ======================== ==============================================

The cycle numbers in this document count ``clk`` cycles at the top's pins.
Cycle *c* is the time between rising edges *c* and *c + 1*. A signal is
sampled in cycle *c* when the edge that ends the cycle takes it.

Lines, banks and counters
-------------------------

A beat carries ``probe_half`` with it. Half 0 holds lines 0 to 511 of the
slice and half 1 holds lines 512 to 1023, so bit *i* of a beat is line
*L = 512 h + i*. Line *L* lives in bank ``L[2:0]`` at word ``{L[9], L[8:3]}``.
Each word holds counter A in bits 31:0 and counter B in bits 63:32.

The class of a line is set for each group of 32 lines by the slice's class
register (bit *g* covers lines 32 *g* to 32 *g* + 31). A class bit of 0 makes
the group toggle lines, and 1 makes it cover lines.

========= ======================================== =============================================
Class     Counter A counts                         Counter B counts
========= ======================================== =============================================
toggle    rises (previous value 0, now 1)          falls (previous value 1, now 0)
cover     beats in which the line is 1             rises into the asserted state (0, now 1)
========= ======================================== =============================================

Every accepted beat loads the previous values of its half, whether it counts
or not. After a reset of the slice the previous values are not known. In the
first accepted beat of each half after that reset no line reports a rise or a
fall, and cover lines still count the asserted state in that beat if it
counts. A run start does not make the previous values unknown, so a beat
that follows the start compares against the last beat accepted before it,
even if that beat was accepted during the clear.

A counter never wraps. An increment that would pass 2^32 - 1 leaves the
counter at 2^32 - 1, and later increments leave it there until the next clear.

Run control
-----------

The run control holds one of five states.

========= =========================================================================
State     Meaning
========= =========================================================================
IDLE      after a ``clk`` reset; counters are unknown and a readout is refused
CLEAR     the banks write zeros into all 128 words; no beat counts
RUN       the counting window can open
DRAIN     counting has stopped; the slices finish the events of counted beats
STOPPED   the counters hold the run's final counts and can be read out
========= =========================================================================

``run_start`` and ``run_stop`` are sampled in every cycle, and each cycle in
which a pin is high is one request. The fabric drives them as one-cycle
pulses. The pins pass a first flop, so a request sampled in cycle *c* is
judged against the state in cycle *c* + 1. A request sampled before the
third cycle after the one in which ``rst_n`` rises may be ignored.

Start
~~~~~

A start request in cycle *s0* is accepted when the state in cycle
*s0* + 1 is IDLE or STOPPED, no readout is in progress, and no readout
command reaches the run control in cycle *s0* + 1. Otherwise it is refused
and sets ``START_REFUSED``. A readout is in progress from the cycle after
its command is accepted through the cycle of its last transfer. An accepted
start copies ``WINDOW_OFFSET`` and ``WINDOW_LENGTH`` for the run, moves to
CLEAR, and raises ``run_active`` and ``run_busy`` in cycle *s0* + 2. The
clear writes zeros into every word of every bank. Window step 0 is cycle *s0* + T\ :sub:`CLR`, with
T\ :sub:`CLR` = 136, and the state is RUN from then on. T\ :sub:`CLR` is
longer than the 128 clear cycles because the clear command reaches the
slices over a register pipeline, and the last clear write must land before
the first counted event can reach a bank.

Window and count flag
~~~~~~~~~~~~~~~~~~~~~

Step *k* of the window is cycle *s0* + T\ :sub:`CLR` + *k*. The window is
open at step *k* when all of these hold:

- *k* is at least the run's offset,
- the run's length is 0, or *k* is less than offset plus length (without
  wrapping at 32 bits),
- no stop request was sampled in any cycle from *s0* + 1 to the cycle before
  step *k*.

``window_open(c)`` is 1 in the cycles in which the window is open and 0 in
every other cycle, before the start and in every state but RUN included. A
length of 0 keeps the window open until the stop. Once the length has run
out, the run stays in RUN with the window shut until a stop request.

The run control sends the count flag to every slice with one fixed latency
P = 6. A beat that slice *i* accepts in cycle *t* counts if and only if
``window_open(t - 6)`` is 1. The slice tags each beat with the flag in the
cycle it is accepted, so a beat that waits in the slice's spare storage
keeps the flag it was accepted with.

It follows that a stop request sampled in cycle *s* lets beats accepted up
to and including cycle *s* + 6 count, and no later beat. The stop is exact
at every slice, whatever the slices hold at that time.

Stop and drain
~~~~~~~~~~~~~~

A stop request in CLEAR or RUN ends the run. For a stop sampled in cycle
*s* in RUN the state is DRAIN from cycle *s* + 2. In CLEAR the clear
finishes first, and the state moves to DRAIN at step 0 with the window
shut. ``run_active`` is then low no later than cycle
max(*s* + 18, *s0* + 153). A stop request in any other state is ignored.

Every slice reports ``sts_empty`` when it holds no counted beat and no event
of a counted beat, from its input registers to the last bank write. Beats
that do not count never hold the drain, so steady traffic after the stop
cannot keep the run in DRAIN. The run control ignores ``sts_empty`` before cycle
*s* + D\ :sub:`MIN`, with D\ :sub:`MIN` = 14, which covers P, the slice's
input stages and the status pipeline. After that it moves to STOPPED in the
first cycle in which every slice reports empty, so ``run_active`` falls no
earlier than cycle *s* + 15.

``run_active`` falls when the state leaves DRAIN. By then every event of
every counted beat has been written. For a stop in RUN with traffic in which
every beat fits (see *Slice pipeline*), ``run_active`` is low no later than
cycle max(*t* + 18, *s* + 18), where *t* is the cycle in which the last
counted beat was accepted. With beats that hold, it is later by the extra
cycles by which the last counted beat is late under *Latency*, and by its
own extra cycles.

Readout
~~~~~~~

A readout is started by a write of 1 to ``CONTROL.READOUT``. It is accepted
in STOPPED when no readout is in progress, and refused in every other case
with ``READOUT_REFUSED`` set. A readout sends 8,192 words on the DMA stream
in a fixed order: slice 0 line 0 first, then the lines of slice 0 in
ascending order, then slice 1, up to slice 7 line 1,023. Each word is the
line's counter word (counter B in bits 63:32, counter A in bits 31:0).
``dma_last`` is high with the last word only. A readout leaves the counters
as they are, so a second readout of the same run gives the same words.

``run_busy`` stays high from the start until the last word of the first
complete readout after that start has been taken, and is low in the cycle
after that transfer. A start request in
STOPPED before that readout is accepted, and the unread counts are then
lost.

A readout and a start that reach the run control in the same cycle are
decided by one arbiter: the start is refused with ``START_REFUSED``, and
the readout is accepted if it would be alone.

Slice pipeline
--------------

A slice accepts a beat in every cycle in which ``probe_valid`` and
``probe_ready`` are both high. A beat fits when it holds at most
``COMPACT_WIDTH`` events and no two of them are on one bank. An event is one
line of the beat with at least one counter to increment, in a beat that
counts. A slice accepts fitting beats in every cycle, so the eight slices
together absorb 4,096 probe bits per cycle.

================= ===================== ======================================================= ========
Stage             Unit                  Work                                                    Cycle
================= ===================== ======================================================= ========
Input             ``cov_probe_in``      samples the pins into free-running flops with no logic  0
                                        ahead of them, tags each beat with the count flag,
                                        holds two spare beats, drives ``probe_ready`` from a
                                        flop
Detect            ``cov_detect``        compares the beat with the previous values, applies     1
                                        the class and the count flag, writes the previous
                                        values
Pack              ``cov_packer``        eight 64-line segments rank their set bits, segment     2 to 5
                                        bases are summed, and up to ``COMPACT_WIDTH`` events
                                        leave per cycle in ascending line order. Each slot's
                                        row is selected one cycle before its line is picked.
Queue             ``cov_event_queue``   FIFO of event groups, bypassed when empty, with credit  6
                                        back-pressure to the packer
Dispatch          ``cov_dispatch``      routes each event to its bank, and issues events that   7
                                        share a bank in later cycles
Bank              ``cov_counter_bank``  read, modify with forwarding and saturation, write      8 to 10
================= ===================== ======================================================= ========

The cycle column counts from the cycle in which the beat is accepted. An
event carries the line number (10 bits) and the two increment bits.

Holds
~~~~~

A beat with more events than ``COMPACT_WIDTH`` takes
ceil(*n* / ``COMPACT_WIDTH``) cycles in the packer, and events that share a
bank leave dispatch in later cycles: dispatch takes the packer's groups one
at a time, each in as many cycles as it has events on its busiest bank.
Either holds the stages behind it.
Because ``probe_ready`` comes from a flop and the input flops sample the
pins in every cycle, a hold that starts in cycle *c* still meets the beats
accepted in cycles *c* and *c* + 1, so the input stage keeps two spare beats.
No accepted beat is ever lost or reordered, and a slice refuses beats in no
more cycles than the extra packer and dispatch cycles of the beats that held
it. The registers from detect to the packer hold through their clock gates.

Latency
~~~~~~~

A fitting beat that enters behind fitting beats has every counter write
done at the eleventh rising edge after the edge that accepts it, and never
later. A beat that enters while earlier beats still hold
the packer or dispatch is later by the extra packer and dispatch cycles of
those beats. No pipeline that keeps beats in order can do better, since a
beat accepted before the hold is known must wait for it. The stop stays
exact in both cases because the drain waits for an empty pipeline.

Counter bank
~~~~~~~~~~~~

The bank is a three-stage read-modify-write. The read address is issued from
a flop. In the next cycle the read data, or the value of a newer write to
the same word, is incremented and saturated, and the result is registered as
the write. Two writes can be newer than a read: the one in the write
register, and the one that the macro takes at the same edge as the read.
Both are forwarded, with their address matches registered a cycle ahead, so
back-to-back hits on one line count without a stall. The macro returns an
unknown value for a read and a write of the same word at one edge, and the
design never uses that value. The write mask writes only the counter halves
that change.

The same bank clears its 128 words at the start of a run and serves readout
reads in STOPPED.

Resets
------

Both resets are asynchronous at the pins. Each passes a two-stage
synchronizer (``cov_reset_sync``) and is then a synchronous reset, because
no ASAP7 scan flop has an asynchronous reset. The synchronized ``rst_n``
reaches each slice through a short register pipeline.

================ ========== ===============================================================
Reset            Minimum    Effect
================ ========== ===============================================================
``rst_n``        24 ns      clears the ``clk`` domain: run control to IDLE, window and class
                 (3 reg_clk registers to 0, status events cleared, readout aborted, every
                 periods)   slice pipeline emptied and the previous values made unknown.
                            The counters in the macros are not cleared. The register
                            bridge is not touched.
``reg_rst_n``    32 ns      clears the register port and both halves of the register bridge
                 (4 reg_clk (the ``clk`` half through a synchronizer), and
                 periods)   ``CLK_RESET_SEEN``. The ``clk`` domain is not touched.
================ ========== ===============================================================

No port accepts a transfer while the logic behind it is in reset.
``probe_ready`` and ``dma_valid`` are low from no later than 6 cycles after
``rst_n`` falls until at least 2 cycles after it rises, and ``probe_ready``
is high again within 10 cycles after ``rst_n`` rises. ``run_active`` and
``run_busy`` are low from no later than 6 cycles after ``rst_n`` falls until
a start is accepted. ``reg_ack`` is low from no later than three
``reg_clk`` cycles after ``reg_rst_n`` falls until it rises. An acknowledge
given before then completes the access with its data.

The bridge starts no access while the ``clk`` domain is in reset, and an
access that the ``clk`` domain performed before its reset is acknowledged
with the data it read. The register port's own status records ``clk``
resets (``RESET_STATUS``). The *Savory-COV interface* gives the outcome of
each access that meets a reset.

Timing budgets
--------------

The fabric's launch and capture flops sit across the die and take 650 ps of
each probe cycle. The remaining 350 ps cover the top's port buffer, the
slice's port buffer and the first flop's setup, with 30 ps of uncertainty
and 5% OCV. The top takes 100 ps of it, so the slice's probe ports have
750 ps outside the slice in both directions. Port budgets count from the
mean clock arrival at the block's registers. The chip's clock tree must
therefore clock the fabric's flops at that same arrival, at every corner
(*Savory-COV integration notes*).

================= ============== =================================================
Ports             Outside        Note
================= ============== =================================================
``probe_*``       650 ps         top level; 750 ps at the slice's probe ports
``dma_*``         450 ps
``run_*``         500 ps
``reg_*``         3.2 ns         on ``reg_clk``
``scan_*``        50%            of the shift period
================= ============== =================================================

The slice's south-edge budgets follow from the top's register stages
between the slice and the top's pins, and are written in the slice's
constraints. The slice's probe inputs have a least outside delay of
-20 ps in both modes, so the slice repairs hold against the path that the
top really has. The top's shortest path at FF from its probe pin through
the port buffer to a slice's probe pin is 10.7 ps (run t4). Flat timing
reads the same path 30.5 ps worse than the slice alone (run t7), because
the top's trunk to the slice's ``clk`` pin is derated late against an
early reference register in another slice. The figure is the difference
of the two, and the flow's hold margins give flat timing its margin. The
hold chains on the probe inputs then leave little setup slack, because a
buffer takes 2.4 times as long at SS as at FF: at -25 ps they missed setup
by 9.6 ps after routing (run s8).

Floorplan
---------

The slice is a near-square core at 53% starting utilization, counted as
synthesized cell area plus macro area over core area. At the first
synthesis (5,476.5 um2 of cells and 2,247.2 um2 of macros) that gives a core
of 120.74 x 120.96 um in a die of 125.06 x 125.28 um. The core keeps that
size through later changes of the RTL, so its starting utilization follows
their synthesis. Probe pins are spread along the north edge on M5 in line
order, so that each 64-line segment of the packer sits under its own pins.
The input, spare and previous-value registers form a band along the north
edge, the packer segments lie below their pins, and the queue and dispatch
sit in the middle. The eight macros
stand in a row flush with the south edge as four back-to-back pairs (R0 and
MY). Their pin edges face channels, about 6 um at each end of the row and
about 10 um between neighbouring pairs. The write and forward registers of
each bank sit at the mouth of its channel. The south edge carries ``clk``,
``rst_n`` and the control, status, readout and scan pins. The slice routes on
M1 to M6 and brings its supplies out as M6 pins.

The top is a rectangle of about 8:1, 1,071.6 x 143.4 um (7.47:1) around
slices of that size. The slices stand in one row, all R0, with channels of
10.15 um (at most 12 um). A band above them holds one buffer for each
probe port, and each probe pin of the top stands straight above the slice
pin it feeds. A strip below the slices holds the readout stage under each
slice, the run control and register port near the centre of the south edge,
and the reset synchronizers. Each slice's scan pins lie on the south edge
under that slice. The top routes on M1 to M7, and M8 and M9 carry power.

Clocks, power and test
----------------------

The ``clk`` pin is at the centre of the south edge. A balanced trunk on M6
and M7 runs along the strip to each slice's ``clk`` pin, and inside the
slice the trunk uses M5 and M6. Skew is at most 100 ps and insertion delay
at most 600 ps, both counted over every register of both levels. The
macros' clock pins are scheduled about 50 ps early for their hold.
``reg_clk`` has a small tree in the strip. Clock gates (``cov_clock_gate``)
have their test enable on ``scan_en``.

The counter macro has a typical timing view only. Its late timing is scaled
by the slow-to-typical delay ratio measured on the kit's cells, and its
early timing by the fast-to-typical ratio, never less than 10%. Every
figure that rests on the macro's model is an estimate.

The IR limit of 2.5% per rail is shared out as 0.75% inside the slice,
measured from its M6 pins, and 1.75% at the top, measured from bump source
points on M9. Each counter macro is taken at 5 mW.

Every flop is a scan flop. Chains never mix clocks: each slice has four
chains, and the top has one chain for each clock, 34 chains in all. The
shift mode runs ``clk`` and ``reg_clk`` at 10 ns with ``scan_en`` held high.

Technology rules
----------------

Rules from yield learning tighten the kit at build time.

- Clock nets from the root to the inputs of the last buffer level route on
  M5 and M6 in the slice, and on M6 and M7 at the top.
- Every cell with five or more signal pins gets one placement site of
  padding on each side, which includes every scan flop.
- One M7 track in four is reserved across the whole top for the chip's
  feedthroughs between fabric and host.

A rule report checks each routed level for all three rules.

Design freeze
-------------

The RTL of both levels is frozen from the commit that the README names at
its head. After freeze an RTL change needs a reason from a report, a review
finding or a failing test, and the change names it.

At freeze the floorplan figures are these, and the top's die area joins the
limits as a goal:

================== ======================== ===============================
Item               Size                     Derived from
================== ======================== ===============================
Slice core         120.74 x 120.96 um       53% starting utilization of the
                                            frozen slice's synthesis
Slice die          125.06 x 125.28 um       core with its margins
Top die            1,071.6 x 143.4 um       eight slice dies in one row,
                   (153,667 um2, 7.47:1)    channels of 10.15 um, the band
                                            and the strip
================== ======================== ===============================

Status at release 1.2
---------------------

Release 1.2 is the block as this specification describes it. Both
``cov_slice`` and ``savory_cov`` are signed off (``SIGNOFF PASS`` in their
release runs), and every limit of this specification is met except one
technology rule at the top:

================================= ============================ =====================================
Item                              Figure at release            Reason
================================= ============================ =====================================
Clock nets on M6 and M7 at the    415 trunk segments (230.3    short jogs that the detailed router
top                               um) below M6                 makes near the trunk's buffers and
                                                               gates, since it keeps no layer range
                                                               of its own
================================= ============================ =====================================

The slice meets the rule since its build routes the trunk again on M5 and
M6 after the detailed route (at release 1.0 it had 92 segments below M5).
The reserved M7 tracks and the padding rule are met at both levels.
The README lists the attempts at the top's rule, and *Savory-COV release
1.2* the other known limits of the release.
