Savory-COV interface
====================

This is what the fabric, the host DMA and software see at the ports and
registers of ``savory_cov``, and what the top sees at each ``cov_slice``.
Behaviour behind the ports, and the cycle numbers used here, are defined in
*Savory-COV specification*.

Top-level ports
---------------

The bit fields of slice *s* are ``probe_data[512s+511:512s]`` and bit *s* of
the other probe ports.

======= =================== ===== ======= ========= =================================================
Edge    Port                Dir   Width   Clock     Function
======= =================== ===== ======= ========= =================================================
north   ``probe_valid``     in    8       clk       a beat is offered to the slice
north   ``probe_half``      in    8       clk       0 for lines 0 to 511, 1 for lines 512 to 1023
north   ``probe_data``      in    4,096   clk       the beat, bit *i* is line 512 ``probe_half`` + *i*
north   ``probe_ready``     out   8       clk       the slice takes the beat offered in this cycle
south   ``dma_valid``       out   1       clk       a readout word is offered
south   ``dma_data``        out   64      clk       counter B in bits 63:32, counter A in bits 31:0
south   ``dma_last``        out   1       clk       the word is the last of the readout
south   ``dma_ready``       in    1       clk       the host takes the word offered in this cycle
south   ``run_start``       in    1       clk       start request, one cycle
south   ``run_stop``        in    1       clk       stop request, one cycle
south   ``run_active``      out   1       clk       the run is in CLEAR, RUN or DRAIN
south   ``run_busy``        out   1       clk       a run or its first readout is not finished
south   ``reg_req``         in    1       reg_clk   register access request
south   ``reg_write``       in    1       reg_clk   1 for a write
south   ``reg_addr``        in    16      reg_clk   byte address, bits 1:0 ignored
south   ``reg_wdata``       in    32      reg_clk   write data
south   ``reg_ack``         out   1       reg_clk   access done
south   ``reg_rdata``       out   32      reg_clk   read data, valid while ``reg_ack`` is high
south   ``clk``             in    1                 main clock, 1.0 GHz
south   ``rst_n``           in    1       async     reset of the ``clk`` domain, active low
south   ``reg_clk``         in    1                 register clock, 125 MHz
south   ``reg_rst_n``       in    1       async     reset of the ``reg_clk`` domain, active low
south   ``scan_en``         in    1                 shift enable, also the clock gates' test enable
south   ``scan_in``         in    34                chain inputs, 4s to 4s+3 for slice *s*, 32 for the
                                                    top's ``clk`` chain, 33 for its ``reg_clk`` chain
south   ``scan_out``        out   34                chain outputs, numbered as ``scan_in``
======= =================== ===== ======= ========= =================================================

Probe port
~~~~~~~~~~

A beat is accepted in every cycle in which ``probe_valid`` and
``probe_ready`` of its slice are both high. ``probe_ready`` comes from a
flop. The fabric holds a beat that was not accepted and offers it again.
The order of accepted beats is kept, and none is lost. A beat counts by the
rule of *Savory-COV specification*, *Window and count flag*.

DMA stream
~~~~~~~~~~

A word is transferred in every cycle in which ``dma_valid`` and
``dma_ready`` are both high. Once ``dma_valid`` is high it stays high, with
``dma_data`` and ``dma_last`` unchanged, until the word is transferred.
``dma_ready`` may change in any cycle. With ``dma_ready`` held high, a
readout is complete within 8,192 + 256 cycles after its command reaches the
run control.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``.

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The port raises ``reg_ack`` at least one cycle later. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is high.
#. You lower ``reg_req``, keeping the other inputs until then.
#. The port lowers ``reg_ack``. You raise the next request only once
   ``reg_ack`` is low.

Addresses below 0x0010 are answered in the ``reg_clk`` domain. All others are
carried into the ``clk`` domain by the register bridge, and wait while the
``clk`` domain is in reset. ``reg_ack`` rises within 5 ``reg_clk`` cycles of
``reg_req`` for addresses below 0x0010, and within 10 for the others while
the ``clk`` domain is out of reset. A read of an address that holds no
register returns 0, and a write to it is acknowledged and ignored.

Registers
---------

======== ================= ======= ========= ========================================================
Address  Name              Access  Domain    Fields
======== ================= ======= ========= ========================================================
0x0000   ``ID``            RO      reg_clk   0x5343_4F56
0x0004   ``RESET_STATUS``  mixed   reg_clk   bit 0 ``CLK_IN_RESET`` (RO), bit 1 ``CLK_RESET_SEEN``
                                             (write 1 to clear)
0x0010   ``CONTROL``       WO      clk       bit 0 ``READOUT``: write 1 to request a readout.
                                             Reads return 0.
0x0014   ``STATUS``        RO      clk       bits 2:0 state (0 IDLE, 1 CLEAR, 2 RUN, 3 DRAIN,
                                             4 STOPPED), bit 3 readout in progress, bit 4
                                             ``run_busy``, bit 5 window open
                                             (one cycle behind)
0x0018   ``EVENTS``        W1C     clk       bit 0 ``START_REFUSED``, bit 1 ``READOUT_REFUSED``
0x0020   ``WINDOW_OFFSET`` RW      clk       first window step, 32 bits
0x0024   ``WINDOW_LENGTH`` RW      clk       window length in steps, 32 bits, 0 until stop
0x0040   ``CLASS0`` to     RW      clk       one register for each slice *s* at 0x0040 + 4 *s*.
to       ``CLASS7``                          Bit *g* sets the class of lines 32 *g* to
0x005C                                       32 *g* + 31: 0 toggle, 1 cover
======== ================= ======= ========= ========================================================

Every ``clk``-domain register resets to 0 with ``rst_n``. ``CLK_IN_RESET``
is 1 while the ``clk`` domain is in reset, as seen through a synchronizer.
``CLK_RESET_SEEN`` is set in every ``reg_clk`` cycle in which
``CLK_IN_RESET`` is 1 and is cleared by ``reg_rst_n`` or by writing 1 while
``CLK_IN_RESET`` is 0. A status event that is set in the cycle of a
write-1-to-clear stays set. A ``clk`` reset that ends while ``reg_rst_n`` is
low, or less than two ``reg_clk`` cycles after it rises, may not be
recorded. ``STATUS`` bit 3 is high while a readout is in progress: from the
cycle after its command is accepted through the cycle of its last transfer.

``WINDOW_OFFSET`` and ``WINDOW_LENGTH`` are copied at each accepted start,
so a write during a run takes effect at the next run. Write the class
registers only while no run is active. A class write during a run takes
effect at some beat of that run, and which beat is not specified.

Slice ports
-----------

``cov_slice`` is hardened once. Its ``rst_n`` is a synchronous input, driven
from the top's synchronized reset through a register pipeline.

======= =================== ===== ======= ==========================================================
Edge    Port                Dir   Width   Function
======= =================== ===== ======= ==========================================================
north   ``probe_valid``     in    1       as at the top
north   ``probe_half``      in    1       as at the top
north   ``probe_data``      in    512     as at the top
north   ``probe_ready``     out   1       as at the top
south   ``clk``             in    1       main clock
south   ``rst_n``           in    1       synchronous reset, active low
south   ``ctl_count``       in    1       count flag for the beat accepted in the same cycle
south   ``ctl_clear``       in    1       one-cycle pulse that starts the clear of all counters
south   ``ctl_cfg_we``      in    1       writes ``ctl_cfg_wdata`` into the class register
south   ``ctl_cfg_wdata``   in    32      class register data
south   ``rd_req``          in    1       readout read of line ``rd_line``
south   ``rd_line``         in    10      line to read
south   ``rd_valid``        out   1       ``rd_data`` holds a read's result
south   ``rd_data``         out   64      the line's counter word
south   ``sts_empty``       out   1       no counted beat or event is in the pipeline
south   ``sts_class``       out   32      the class register
south   ``scan_en``         in    1       shift enable
south   ``scan_in``         in    4       chain inputs
south   ``scan_out``        out   4       chain outputs
======= =================== ===== ======= ==========================================================

The slice's own timing, relative to the cycle *c* in which its input is high:

- ``ctl_count`` in cycle *c* is the flag of the beat accepted in cycle *c*.
- ``ctl_clear`` in cycle *c* makes the banks write zeros into all 128 words,
  the last of them no later than edge *c* + 131. Counted events do not
  reach a bank in that time, because the top leaves 136 cycles between start
  and window step 0.
- ``rd_req`` in cycle *c* gives ``rd_valid`` and ``rd_data`` in cycle
  *c* + 3. A readout read is issued only in STOPPED.
- ``sts_empty`` in cycle *c* is 1 only if every counted beat accepted in
  cycle *c* - 3 or earlier has had all of its counter writes done by edge
  *c*. With fitting traffic it is 1 by cycle *t* + 15 after the last counted
  beat, accepted in cycle *t*.
- ``ctl_cfg_we`` in cycle *c* changes ``sts_class`` in cycle *c* + 1.

Where requests meet
-------------------

=========================================== ================================================================
Case                                        Outcome
=========================================== ================================================================
start while a readout is in progress        refused, ``START_REFUSED`` set, the readout goes on
readout command while CLEAR, RUN or DRAIN   refused, ``READOUT_REFUSED`` set
readout command in IDLE                     refused, ``READOUT_REFUSED`` set
readout command during a readout            refused, ``READOUT_REFUSED`` set, the readout goes on
start and readout command in one cycle      the start is refused with ``START_REFUSED``, and the readout is
                                            accepted if it would be alone
start in CLEAR, RUN or DRAIN                refused, ``START_REFUSED`` set, the run goes on
start in STOPPED before a readout           accepted, the unread counts are lost
stop in CLEAR                               the clear finishes, no beat counts, the run drains
stop in IDLE, DRAIN or STOPPED              ignored
stop and start in one cycle                 a start in IDLE or STOPPED is taken, the stop is ignored
stop while a slice holds the input          exact, by acceptance cycle, as for an unstalled stream
beats accepted during the clear             never count, and they load the previous values
window offset 0                             step 0 is the first cycle after the 136-cycle clear window
class write during a run                    takes effect at an unspecified beat of the run
window write during a run                   takes effect at the next start
register access while ``clk`` is in reset   waits, and is performed after the reset ends, for
                                            addresses of 0x0010 and above. Lower addresses are answered
access performed before a ``clk`` reset     acknowledged with the data it read; a write's effect is then
                                            cleared by the reset
access that meets the start of ``rst_n``    performed either before the reset (as above) or after it ends,
                                            never with torn data. An access requested after ``rst_n``
                                            falls is performed after the reset ends.
``rst_n`` during a readout                  the readout stops, ``dma_valid`` falls, the state is IDLE; a
                                            word transferred before ``dma_valid`` falls is the right word
                                            of the readout
``reg_rst_n`` during an access              the access is abandoned without ``reg_ack``. A write may or
                                            may not have taken effect in the ``clk`` domain. A request
                                            that is still high when ``reg_rst_n`` ends is served as a new
                                            access.
access in the first cycle after a reset     served normally, once the domain behind it is out of reset
=========================================== ================================================================
