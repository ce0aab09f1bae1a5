..
   ----------------------------------------------------------------------------
   interface.rst  Ports, ring protocol and register map
   ----------------------------------------------------------------------------

======================================
Melfi-SIC Interface Specification
======================================

Melfi-SIC is seen from outside through four port groups of the top level
``melfi_sic``: the sample interface on the west and east edges, the register
ring on the north edge and the scan ports on the south edge. This document
gives every port of both levels, the ring frame, the register map and the
outcome of every access that can meet another request or a reset. The
function behind the ports is given in the Melfi-SIC Specification.

1. Top-Level Ports
==================

1.1 Sample interface
--------------------

The sample interface runs on ``clk``. All inputs are sampled on the rising
edge of ``clk`` and all outputs change after it.

=====================  =====  =====  ==============================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================================
``clk``                in     1      Sample clock, 1.2288 GHz (813.8 ps)
``rst_n``              in     1      Sample-domain reset, active low, asynchronous to the ring
``in_rx``              in     128    Receive samples, chain c at bits 32c+31..32c, I in the upper half
``in_tx``              in     64     Transmit samples, polarization p at bits 32p+31..32p, I upper
``in_strobe``          in     1      All six samples valid, high for one cycle in every ten
``in_symbol``          in     1      With ``in_strobe``: this sample is the first of a symbol
``in_beam``            in     4      With ``in_strobe``: beam state announced for the next symbol
``out_residual``       out    128    Residuals, same packing as ``in_rx``
``out_strobe``         out    1      All four residuals valid
``out_symbol``         out    1      With ``out_strobe``: residual of the first sample of a symbol
=====================  =====  =====  ==============================================================

I and Q are 16-bit two's complement numbers. ``in_symbol`` and ``in_beam``
are read only in a cycle in which ``in_strobe`` is high.

1.2 Register ring
-----------------

The ring runs on ``ring_clk``, which is asynchronous to ``clk``.

=====================  =====  =====  ==============================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================================
``ring_clk``           in     1      Ring clock, 100 MHz
``ring_rst_n``         in     1      Ring-domain reset, active low
``ring_in_data``       in     8      Frame byte from the previous node
``ring_in_frame``      in     1      High with the first byte of a frame
``ring_out_data``      out    8      Frame byte to the next node
``ring_out_frame``     out    1      High with the first byte of a forwarded frame
=====================  =====  =====  ==============================================================

1.3 Test
--------

=====================  =====  =====  ==============================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================================
``test_mode``          in     1      Scan test: clock gates open, memories bypassed, ring on ``clk``
``scan_en``            in     1      Scan shift enable
``scan_in``            in     16     Scan chain inputs
``scan_out``           out    16     Scan chain outputs
=====================  =====  =====  ==============================================================

``test_mode`` and ``scan_en`` are held low in functional use. The scan
chains are inserted after synthesis. In the RTL ``scan_out`` is driven low. In
``test_mode`` the input registers load in every cycle and the memories are
bypassed, so only the strobe timing, the markers, the forwarding of ring
frames and the resets behave as in functional use, and the residual values
are not specified. An access that a node executes in ``test_mode`` answers
busy and may still take effect, so registers are accessed only with
``test_mode`` low.

2. Partition Ports
==================

Each ``sic_chain`` instance has the ports below, all on its spine-facing
edge. Every input and output is registered inside the partition next to its
pin, and the spine registers the other end.

=====================  =====  =====  ==============================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==============================================================
``clk``                in     1      Sample clock
``rst_n``              in     1      Synchronous reset, active low, already synchronized to ``clk``
``in_tx``              in     64     Transmit samples of both polarizations
``in_rx``              in     32     Receive sample of this chain
``in_strobe``          in     1      Sample strobe
``in_symbol``          in     1      Symbol start marker
``in_beam``            in     4      Announced beam state
``out_residual``       out    32     Residual, I in the upper half
``out_strobe``         out    1      Residual valid
``out_symbol``         out    1      Residual of the first sample of a symbol
``reg_valid``          in     1      Register request, one-cycle pulse
``reg_write``          in     1      With ``reg_valid``: write (1) or read (0)
``reg_addr``           in     8      With ``reg_valid``: register address
``reg_wdata``          in     32     With ``reg_valid``: write data
``reg_ready``          out    1      Response, one-cycle pulse
``reg_rdata``          out    32     With ``reg_ready``: read data
``reg_status``         out    2      With ``reg_ready``: 01 done, 10 busy, 11 error
``bist_mode``          in     1      BIST owns both memories
``bist_read``          in     1      BIST read at ``bist_addr``
``bist_write``         in     1      BIST write of the pattern at ``bist_addr``
``bist_addr``          in     8      BIST word address
``bist_pattern``       in     2      Data background, see section 5.2
``bist_clear``         in     1      Clears both fail flags
``bist_fail``          out    2      Sticky fail flag, bit 0 history memory, bit 1 tap memory
``chain_ready``        out    1      Memory clear done and no BIST running
``chain_enabled``      out    1      ``CTRL.enable`` of this chain
``test_mode``          in     1      Scan test mode
``scan_en``            in     1      Scan shift enable
``scan_in``            in     4      Scan chain inputs
``scan_out``           out    4      Scan chain outputs
=====================  =====  =====  ==============================================================

The register bus carries one access at a time. The spine issues a request
pulse only after the response to the previous one, and the partition answers
every request with exactly one response pulse within 32 cycles. A request
pulse that arrives while an access is open is ignored.

3. Sample Interface Timing
==========================

``in_strobe`` is high for exactly one cycle in every ten while samples flow.
A burst of samples may stop and start again at any phase. Strobes closer
than ten cycles are outside this specification. The chains accept samples
only when ready (section 6), and ignore strobes before that.

The residual of the sample that came with ``in_strobe`` in cycle T leaves
with ``out_strobe`` in cycle T + 23, on all four chains, at every loop delay
and in every state. ``out_symbol`` is high with it when ``in_symbol`` was high
with the sample. While no residual is valid ``out_strobe`` and
``out_symbol`` are low, and ``out_residual`` holds the last residual. From
8 cycles after ``rst_n`` falls until the first residual after the reset,
``out_residual`` reads 0.

``in_beam`` announces the beam state of the next symbol. The bank that a
symbol uses is the value of ``in_beam`` at the last strobe before the strobe
that carries ``in_symbol``. From that strobe on, ``in_beam`` may already
announce the symbol after. A symbol is at least 8 samples long, and the
announced value is held for at least the last 4 strobes before its
``in_symbol``. The outcome when either rule is broken is given in section
7.3.

4. Ring Protocol
================

4.1 Frame
---------

A frame is 8 bytes on consecutive ``ring_clk`` cycles. ``ring_in_frame`` is
high with byte 0. Frames may follow each other without a gap.

=====  ===========  ==========================================================================
Byte   Field        Content
=====  ===========  ==========================================================================
0      hop          Hop count. The frame is for the node that receives it at 0
1      command      Bit 7 write (1) or read (0), bits 2:0 target, bits 6:3 zero
2      address      Register address within the target
3      data[31:24]  Write data, or read data on the way back
4      data[23:16]
5      data[15:8]
6      data[7:0]
7      status       Sent as 00h, filled in by the node that executes the frame
=====  ===========  ==========================================================================

Targets 0 to 3 are the chains ``u_chain0`` to ``u_chain3``, target 4 is the
global register set. The status byte is one of:

======  ==========================================================================
Status  Meaning
======  ==========================================================================
00h     No node executed the frame
01h     Done. For a read, bytes 3 to 6 hold the register
02h     Busy. The access had no effect, and bytes 3 to 6 are forwarded unchanged
03h     Error: unknown target, unmapped address, nonzero reserved bits or a write to a read-only register. No effect
======  ==========================================================================

4.2 Forwarding
--------------

Every node forwards every byte with a fixed latency of 12 ``ring_clk``
cycles, so byte i of a frame that enters in cycle t leaves in cycle t + 12.
The node decrements the hop count of every frame, modulo 256. A frame that
arrives with hop count 0 is executed by this node, which writes the status
byte and, for a read that is done, the four data bytes. All other bytes are
forwarded unchanged. Bytes outside a frame are forwarded with
``ring_out_frame`` low.

A new ``ring_in_frame`` pulse in the place of any of bytes 1 to 7 of the
current frame starts a new frame. The cut frame is forwarded but not
executed.

4.3 Answer time
---------------

The node starts the access when byte 7 arrives without a new frame pulse,
and waits for it until the cycle in which byte 2 leaves the node. An access
that has not completed by then is answered busy. It then never takes effect
later, because the sample domain withdraws every request that it has not
started when it leaves reset (section 7.1). Without a reset, every access
completes in time, since the partition answers within 32 ``clk`` cycles.

An access that cannot be started is answered busy at once. This is the case
while the previous access of this node is still in flight, that is, while its
completion has not yet returned to the ring domain.

5. Register Map
===============

5.1 Chain registers
-------------------

Each chain has the registers below at target c. Addresses not listed answer
with error.

=======  ============  ======  =============================================================================
Address  Name          Access  Content
=======  ============  ======  =============================================================================
00h      CTRL          RW      Bit 0 enable, bit 1 adapt. Reset 0
01h      DELAY         RW      Bits 7:0 loop delay d in samples, 0 to 255. Reset 0
02h      STEP          RW      Bits 4:0 update shift. Reset 0
03h      CUT           RW      Bits 3:0 residual cut shift. Reset 0
04h      STATUS        R/W1C   Bit 0 ready, bit 1 CTRL.enable, bit 2 bank valid, bits 7:4 current bank
                               (while bit 2 is 0, the last current bank, or 0 after a memory clear),
                               bit 8 late, bit 9 overflow, bit 10 clipped (bits 8 to 10 sticky,
                               write 1 to clear)
05h      TAP_INDEX     RW      Bits 4:0 tap index i = 5 * LANES * p + k. Reset 0
06h      TAP_DATA      RW      Active tap at TAP_INDEX: bits 31:16 I, bits 15:0 Q
07h      BANK_ADDR     RW      Bits 7:0 tap memory word address. Reset 0
08h      BANK_LO       RW      Bits 31:0 of the tap memory word buffer
09h      BANK_HI       RW      Bits 63:32 of the tap memory word buffer
0Ah      BANK_CMD      W       Bit 0 write (1): buffer to word BANK_ADDR, or read (0): word to buffer.
                               Reads as 0
=======  ============  ======  =============================================================================

Unused bits read as 0 and are ignored on write. A TAP_DATA access with
TAP_INDEX of 5 * LANES * 2 or more answers error.

STATUS.overflow is set by a sample whose residual e(n) is changed in I or Q
by sat16, and STATUS.clipped by a sample whose cut e8(n) is changed in I or
Q by sat8 (Melfi-SIC Specification, sections 2.2 and 2.3). Both are
evaluated for every sample that the chain processes while CTRL.enable is 1,
whether CTRL.adapt is set or not, so that CUT can be checked before
adaptation starts. A sample counts when CTRL.enable is 1 as its residual and
its cut are formed. The comparison for clipped is made after the rounding,
so a residual that rounds to exactly -128 (e(n) = -257 at CUT = 1, for
example) does not set clipped. The residual leaves on ``out_residual``
already saturated, and the flags tell software that saturation happened,
which the saturated value alone does not show.

Bits 9 and 10 came with release 1.1 and read as 0 in release 1.0.

5.2 Global registers
--------------------

The global registers sit in the spine at target 4.

=======  ============  ======  =============================================================================
Address  Name          Access  Content
=======  ============  ======  =============================================================================
00h      BIST_CTRL     W       Bit 0 start. Reads as 0
01h      BIST_STATUS   R       Bit 0 running, bit 1 done, bit 2 passed, bits 15:8 fail, bit 8 + 2c
                               history memory of chain c, bit 9 + 2c its tap memory
02h      BIST_CYCLES   R       Bits 15:0 ``clk`` cycles from the accepted start to done. Reads 0 after
                               ``rst_n`` and counts while BIST runs
03h      SEQ_STATUS    R/W1C   Bit 0 late announcement seen, bit 1 short symbol seen (both sticky,
                               write 1 to clear), bits 31:16 symbol count
04h      REVISION      R       Bits 31:16 block code 051Ch, bits 15:8 major release number, bits 7:0
                               minor release number. Reads 051C0102h in release 1.2, 051C0103h in
                               release 1.3 and 051C0104h in release 1.4
=======  ============  ======  =============================================================================

BIST_STATUS.passed is 1 when done is 1 and all eight fail bits are 0, and
0 otherwise. It has no state of its own and follows done and the fail bits,
so it reads 0 while BIST runs, after ``rst_n`` until a BIST completes, and
after a BIST that found a fault, and it keeps its value through
``ring_rst_n`` as they do. Test software can read this one bit for the
result. Bits 7:3 read as 0. Bit 2 came with release 1.3 and reads as 0 in
releases 1.0 to 1.2. Like every read-only register, BIST_STATUS answers a
write with error and keeps its value.

REVISION came with release 1.2. In releases 1.0 and 1.1 address 04h of
target 4 is unmapped and answers error. Like every read-only register,
REVISION answers a write with error and keeps its value, also during a
memory clear. A read is answered like a read of any other global register:
busy while ``rst_n`` is low and until every chain is ready again after a
memory clear (after ``rst_n`` and at the end of BIST), and done at any other
time, while BIST runs included. Neither reset changes the value.

Bits 7:0 are built from tie cells in the layout, so that a later release
can raise the minor number by a change of metal layers only (Melfi-SIC
Integration Notes, section 12). Bits 31:8 change only with the base layers.

The BIST data backgrounds are all zeros (pattern 00), all ones (01), 55h in
every byte (10) and AAh in every byte (11). Every wrapper regenerates the
64-bit word from the pattern code.

6. Ready and Resets
===================

After ``rst_n`` rises, each chain clears both memories, which takes 256
cycles, and then reports ready. A strobe that comes less than 272 cycles
after ``rst_n`` rises may be ignored, and every strobe from then on is
accepted. Until the first accepted sample has passed through, ``out_strobe``
stays low. While BIST runs the chains are not ready either.

=================  ==================  ==================================================================
Reset              Minimum length      What it clears
=================  ==================  ==================================================================
``rst_n``          8 ``clk`` cycles    Every sample-domain register and both memories of every chain
                                       (by the clear that follows), the BIST result, the sequencer
``ring_rst_n``     4 ``ring_clk``      The ring node, its frame parser, its forwarding pipeline
                   cycles              and the ring side of the crossing
=================  ==================  ==================================================================

``rst_n`` clears STATUS.overflow and STATUS.clipped. No sample is processed
during the memory clear that follows, and a STATUS write is then answered
busy with no effect, so both flags read 0 when the clear ends.
``ring_rst_n`` leaves them as they are.

Each reset is asserted asynchronously at the pin and acts inside through a
synchronizer of its own domain. Its effect starts within 4 cycles of the
falling edge and ends within 4 cycles of the rising edge. In ``test_mode``
both synchronizers are bypassed, so that scan controls the resets directly.

7. Collisions and Outcomes
==========================

7.1 Resets during ring traffic
------------------------------

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Ring access whose byte 6 arrives while ``rst_n`` is    No effect. An access that answers error at any
low or at one of the first three ``ring_clk`` edges    time (next row) answers busy or error, and any
after it rises                                         other access answers busy
Ring access later in the memory clear                  Busy, no effect. An access that answers error at
                                                       any time (unknown target, reserved bits, an
                                                       unmapped global address, a write to a read-only
                                                       global register) answers error here too. Any
                                                       other access to a chain target answers busy, at
                                                       every address
Ring access in flight when ``rst_n`` falls             Busy, no effect. A write done before the reset is
                                                       cleared by it
Ring access in flight when ``rst_n`` rises             Busy, no effect. The sample side adopts the request
                                                       state it sees on leaving reset without executing it
First ring access after the clear                      Executed normally
Frame in progress when ``ring_rst_n`` falls            Lost. Its access, if started, may or may not take
                                                       effect, and no answer is given
Frame whose byte 0 is sampled at one of the first      Not executed and not forwarded as a frame. Frames
three ``ring_clk`` edges after ``ring_rst_n`` rises    from the fourth edge on are handled normally
Samples while ``ring_rst_n`` is low                    Processed normally
Ring frames while ``rst_n`` is low                     Forwarded normally
``rst_n`` with STATUS.overflow or clipped set          Both cleared, and both read 0 when the memory clear
                                                       ends
STATUS write during the memory clear                   Busy, no effect on late, overflow and clipped
``ring_rst_n`` with STATUS.overflow or clipped set     Both kept
=====================================================  ====================================================

7.2 Register and resource conflicts
-----------------------------------

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Write to DELAY, STEP or CUT while CTRL.enable is 1     Busy, no effect
Write to CTRL at any time                              Done. A change of enable or adapt takes effect at a
                                                       sample boundary, and which sample is the first
                                                       affected is not specified. The boundary is one
                                                       for the whole chain, so the first affected sample
                                                       takes the new value in its residual, its update,
                                                       the announcement count, the symbol start and the
                                                       swap
TAP_DATA read while the chain adapts                   Done. The value is that of the active tap in one
                                                       cycle of the access, and its order with respect to
                                                       the updates is free
TAP_DATA write while CTRL.enable is 1                  Busy, no effect
BANK_CMD while CTRL.enable is 1                        Busy, no effect
BIST start while a chain is enabled                    Busy, no effect
BIST start while BIST runs or a memory clear runs      Busy, no effect
Chain register access while BIST runs                  Busy, no effect. An access with nonzero reserved
                                                       bits answers error. Any other access to a chain
                                                       target answers busy, at every address
CTRL.enable write while BIST runs                      Busy (chain registers are busy during BIST)
Second frame to this node before the first completed   Busy, no effect
STATUS.overflow or clipped set in the cycle of a       Done. The flag stays set
STATUS write that clears it
Samples in the chain's pipeline when CTRL.enable       Whether they set overflow or clipped is not
changes                                                specified
=====================================================  ====================================================

As a known limitation of releases 1.0 to 1.3, a CTRL write in the cycle
after a sample enters the partition's input register can split that sample,
whose announcement count, symbol start and swap then take the old value while
its residual and update take the new one.

7.3 Beam and symbol rules
-------------------------

At the strobe s that carries ``in_symbol`` while the chain is enabled, the
announced bank B is the ``in_beam`` value at the strobe before. The
announcement is proper when ``in_beam`` equalled B at each of the three
strobes s-3, s-2 and s-1, and none of them carried ``in_symbol``. Only
strobes received since the chain was last enabled count.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Proper, B is the current bank                          The active taps carry on, and a copy of them is
                                                       written back to bank B
Proper, B differs or no bank is current                The active taps become bank B. The taps they
                                                       replace are written back to the old bank, if any
Not proper (``in_beam`` differed among s-3 to s-1,     No bank change and no write-back. The active taps
or one of them carried ``in_symbol`` or came before    carry on and STATUS.late is set
the last enable)
=====================================================  ====================================================

The sequencer in the spine also records the rules of section 3 in
SEQ_STATUS. A late announcement is an ``in_symbol`` strobe at which
``in_beam`` differed among the four strobes before it, and a short symbol is
an ``in_symbol`` strobe less than 8 strobes after the previous one. These
flags only report, and never change what a chain does. The sequencer sees
every strobe while ``rst_n`` is high, in the memory clear and in BIST too.
An ``in_symbol`` strobe with fewer than four strobes before it since
``rst_n`` counts as late, and the first ``in_symbol`` strobe after ``rst_n``
is never short.

7.4 Disable and enable
----------------------

When a chain is disabled it stops applying and updating its taps, and its
residual equals its received sample. It keeps its active taps, and no bank
is current any more, so the first symbol after the next enable writes
nothing back. STATUS bank valid reads 0 from the disable write on. A
write-back in progress completes.

The samples of a disabled chain set neither STATUS.overflow nor
STATUS.clipped, even where the cut would saturate them. Both flags keep
their values through a disable and an enable.

7.5 BIST
--------

BIST is started by one write of BIST_CTRL and runs on all eight memories at
once. While it runs the chains are not ready, accept no samples and answer
busy. It ends with both memories of every chain cleared, and each chain then
behaves as after its clear at reset: history, window and taps are zero and
no bank is current. CTRL, DELAY, STEP, CUT, TAP_INDEX, BANK_ADDR, BANK_LO
and BANK_HI keep their values.

The sticky flags of STATUS behave as below around BIST. BIST starts only
while every chain is disabled.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Late, overflow or clipped set when BIST starts         Held through BIST, and read with the value it had
                                                       at the start once BIST is done
Samples while BIST runs                                Not accepted, so no flag is set
STATUS write while BIST runs                           Busy, no flag is cleared
=====================================================  ====================================================

8. Three-Lane Derivative
========================

Melfi-SIC L3 has three lanes in each chain and 15 taps in each pair. Its
top level is ``melfi_sic_l3`` and its partition ``sic_chain_l3``, with the
ports of ``melfi_sic`` and ``sic_chain`` (sections 1 and 2). The ring
protocol, the sample interface timing, the resets and the outcome of every
conflict are those of release 1.4. The registers that differ are below.

==========================  ==========================  ==========================
Item                        Release 1.4                 Melfi-SIC L3
==========================  ==========================  ==========================
TAP_INDEX of a tap          i = 10p + k, 0 to 19        i = 15p + k, 0 to 29
TAP_DATA answers error at   TAP_INDEX 20 to 31          TAP_INDEX 30 and 31
Tap memory words of bank b  16b to 16b+9                16b to 16b+14
REVISION                    051C0104h                   051D0100h
==========================  ==========================  ==========================

A TAP_DATA access out of range answers error while the chain is enabled
as well, and TAP_INDEX itself takes any 5-bit value. Word 16b+7 of the tap
memory holds tap 14 of polarization 0 in bits 31:0 and tap 0 of
polarization 1 in bits 63:32 (Melfi-SIC Specification, section 13.5). The
chain never fetches or writes back word 16b+15, and BANK_CMD reads and
writes it like any other word. A bank command may wait for a write-back
of 15 words, and every request is still answered within 32 cycles.

REVISION's block code 051Dh marks the derivative, and its minor number
starts at 00h. Bits 7:0 are built from tie cells, as in releases 1.2 and
1.3, so that a later release can raise the minor number by a change of
metal layers only (Melfi-SIC Specification, section 13.6).
