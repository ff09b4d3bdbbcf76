.. ===========================================================================
.. interface.rst : Yucamane-IRC ports, registers and handshake
.. ===========================================================================

====================================
Yucamane-IRC interface specification
====================================

1. Ports
========

The block has the ports below. Every input is sampled and every output is
driven by a register on the rising edge of its clock. The port budgets are
those of the constraints.

===============  =====  ======  =========  ============================================
Port             Dir    Width   Clock      Function
===============  =====  ======  =========  ============================================
pix_clk          in     1                  pixel clock, 78.4 MHz
pix_rst_n        in     1       async      pixel-side reset, active low
vin_de           in     1       pix_clk    input data enable
vin_hs           in     1       pix_clk    input horizontal sync, carried through
vin_vs           in     1       pix_clk    input vertical sync, active high
vin_data         in     60      pix_clk    input pixel pair
vout_de          out    1       pix_clk    vin_de delayed by 10 clocks
vout_hs          out    1       pix_clk    vin_hs delayed by 10 clocks
vout_vs          out    1       pix_clk    vin_vs delayed by 10 clocks
vout_data        out    60      pix_clk    compensated pixel pair, 0 while vout_de is low
reg_clk          in     1                  register clock, 40 MHz
reg_rst_n        in     1       async      register-port reset, active low
reg_req          in     1       reg_clk    request, held until reg_ack
reg_we           in     1       reg_clk    1 for a write, 0 for a read
reg_addr         in     16      reg_clk    word address
reg_wdata        in     32      reg_clk    write data
reg_ack          out    1       reg_clk    one-cycle acknowledge
reg_rdata        out    32      reg_clk    read data while reg_ack is high, else 0
test_mode        in     1       static     bypasses the reset synchronizers
scan_en          in     1       static     scan shift enable
scan_in          in     8       both       scan chain inputs
scan_out         out    8       both       scan chain outputs
===============  =====  ======  =========  ============================================

The video format, the frame counting and the compensation are given in the
specification, sections 2 to 6.

2. Register port
================

2.1 Protocol
------------

The requester drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until ``reg_ack`` is high. ``reg_ack`` is
high for exactly one ``reg_clk`` cycle, and ``reg_rdata`` carries the read
data in that cycle (0 for a write). The request is taken as finished in
that cycle, so ``reg_req`` high in the next cycle starts a new access,
whose address and data may change in the same cycle. Every address is
acknowledged. Unmapped reads return 0, and writes to unmapped or read-only
addresses are ignored.

Inside the block the request crosses to ``pix_clk`` as a four-phase
handshake. The reg_clk side copies the address, write enable and write data
into holders and raises a request level. The pixel side sees it through a
two-flop synchronizer, performs the access, writes the read data into its
holder and raises an acknowledge level. The reg_clk side sees that through
its own synchronizer, asserts ``reg_ack`` and lowers the request. The
pixel side then lowers the acknowledge, and the reg_clk side starts no new
access until it has seen the acknowledge low.

2.2 Acknowledge latency
-----------------------

Latency is counted in ``reg_clk`` cycles from the first rising edge at
which ``reg_req`` is sampled high to the edge at which ``reg_ack`` is
sampled high, at the nominal clocks, with both sides out of reset.

===================================  =================
Access                               Worst case
===================================  =================
register or table                    8 cycles
memory window (grid or accumulator)  12 cycles
===================================  =================

These hold when the previous access was acknowledged at least 6 cycles
earlier. A request that follows sooner waits for the return of the
previous handshake, at most 6 more cycles.

A memory-window read is performed in the first clock in which the addressed
macro's port 0 is free. The pipeline never uses slot 1 of a window
(specification, section 5.5), so the wait is at most 4 clocks, in active
video, in blanking and with no video at all.

2.3 Register map
----------------

Addresses are word addresses. Bits not listed read 0 and are ignored on
write. The scalars (CONTROL.ENABLE, SCALE, FEED and COUPLING) take their
programmed value at the next frame boundary and hold it for that frame. A
read returns the programmed value, FEED and COUPLING above 256 included.
Tables take effect as section 2.4 states.

===============  ===========  ======  ======  ===============================================
Address          Name         Bits    Access  Function
===============  ===========  ======  ======  ===============================================
0x0000           ID           31:0    RO      0x5943_0001
0x0001           CONTROL      0       RW      ENABLE, compensation on (reset 0)
0x0002           STATUS       4:0     RW1C    sticky geometry errors, write 1 to clear
                              11:8    RO      SYNCED, PREV_VALID, GRID_VALID, BANK
0x0003           SCALE        15:0    RW      drop scale (reset 0)
0x0004           FEED         8:0     RW      bottom feed ratio, 256 = 1.0 (reset 0)
0x0005           COUPLING     8:0     RW      relaxation weight, 256 = 1.0 (reset 0)
0x0100 + i       PRED_R[i]    8:0     RW      red predictor point i (reset 0)
0x0140 + i       PRED_G[i]    8:0     RW      green predictor point i (reset 0)
0x0180 + i       PRED_B[i]    8:0     RW      blue predictor point i (reset 0)
0x0200 + i       GAIN_R[i]    11:0    RW      red gain entry i, i < 64 (reset 2048)
0x0240 + i       GAIN_G[i]    11:0    RW      green gain entry i (reset 2048)
0x0280 + i       GAIN_B[i]    11:0    RW      blue gain entry i (reset 2048)
0x1000 + 512m+w  GRID[m][w]   31:0    RO      word w of macro u_grid_m, m < 4
0x2000 + w       ACC_A_LO[w]  31:0    RO      word w of u_acc_a_lo
0x2200 + w       ACC_A_HI[w]  31:0    RO      word w of u_acc_a_hi
0x2400 + w       ACC_B_LO[w]  31:0    RO      word w of u_acc_b_lo
0x2600 + w       ACC_B_HI[w]  31:0    RO      word w of u_acc_b_hi
===============  ===========  ======  ======  ===============================================

Predictor points exist for i < PRED_POINTS. The addresses of higher points
are unmapped. The memory windows cover all 512 words of each macro and
return its raw content. Words that the block never writes (accumulator
words 320 to 511, grid words 480 to 511) and every word before the first
frame hold unspecified values.

The STATUS bits are listed in the next table.

====  ===========  =========================================================
Bit   Name         Set when
====  ===========  =========================================================
0     LONG_LINE    DE stays high for more than 1280 clocks
1     SHORT_LINE   DE falls before 1280 clocks
2     EXTRA_LINE   a 961st line starts before the next VS event
3     EARLY_VS     a VS event comes before the 960th line has ended
4     SHORT_BLANK  DE is low for fewer than 16 clocks between two lines,
                   also across a VS event, or a frame boundary comes after
                   the 960th line has ended and before its band-23 pass has
                   ended (an extra line abandons the pass)
8     SYNCED       a VS event has been seen since the pixel reset
9     PREV_VALID   as in the specification, section 3
10    GRID_VALID   as in the specification, section 3
11    BANK         1 when bank B is the current bank
====  ===========  =========================================================

The error bits are counted only after the first frame boundary that
follows a pixel reset. A write of 1 clears a bit, and an error in the same
clock sets it again.

2.4 Requests that meet
----------------------

In the rules below, a request rises at the first ``reg_clk`` edge that
samples ``reg_req`` high, a write is acknowledged at the ``reg_clk`` edge
after which ``reg_ack`` is high, and a pixel pair or a DE rise enters at the
``pix_clk`` edge that samples it. The cases where two requests can meet on
one resource are resolved as follows.

- A table write during active video. The pixel side applies the write in
  one clock. A pixel pair that enters ``vin_data`` after ``reg_ack`` uses
  the new value, and one that entered more than 10 clocks before
  ``reg_req`` was first sampled high uses the old value. Pairs in between
  may use either, and each pair uses one value for its subpixels of one
  color.
- A scalar write. It takes effect at the next frame boundary. A write
  acknowledged before the clock of the boundary's DE rise takes effect
  there; one whose request rises after it takes effect at the following
  boundary. Between the two the order is free.
- A read of a memory window against the pipeline. The read takes the
  first clock in which the macro has no pipeline access, and the pipeline
  leaves slot 1 free, so the pipeline is never delayed. It returns
  the content of the word at that clock, and the order against the
  pipeline's writes of the same word is free within the acknowledge
  latency.
- A write to STATUS in the clock of a new error. The error wins.
- A transfer in flight at a reset: section 3.

3. Resets
=========

3.1 Minimum length
------------------

Each reset must stay low for at least 8 ``pix_clk`` cycles and 4
``reg_clk`` cycles (102 ns at the nominal clocks). The length covers the
handshake's round trip in the other domain. After a register-port reset
the pixel side needs up to 3 ``pix_clk`` cycles (38.3 ns) to see the
request low and lower its acknowledge, so that the reg_clk side, whose
acknowledge synchronizer restarts at 0, never takes a stale acknowledge for
a new one. After a pixel reset the reg_clk side needs up to 3 ``reg_clk``
cycles (75 ns) to finish a transfer whose acknowledge it had already
sampled and to lower its request, so that the pixel side never repeats an
access while the reg_clk side captures its read data.

Both resets are released through two-flop synchronizers. When a reset port
rises away from a rising edge of its clock, the logic behind it stays in
reset through the second rising edge after the port rises and runs from the
third on, which is the first edge at which the pixel side samples ``vin_*``.
A port that rises close to an edge can add one cycle. With ``test_mode``
high the reset ports act on the logic directly (specification, section
7.3), so it runs from the first rising edge after the port rises.

3.2 Transfer in flight at a register-port reset
-----------------------------------------------

A register-port reset lowers the request level at once and clears
``reg_ack``. The outcome depends on the phase of the handshake.

===============================================  ==========================================
Phase when ``reg_rst_n`` falls                   Outcome
===============================================  ==========================================
no request raised                                nothing happens
request raised, not yet seen by the pixel side   dropped, or performed once (the pixel
                                                 side may have sampled it)
request seen, acknowledge not yet seen           performed once, not acknowledged
acknowledge seen, ``reg_ack`` being driven       completed once, ``reg_ack`` may be cut
request lowered, waiting for acknowledge low     completed once
===============================================  ==========================================

An access is never performed with the address or data of another access,
because the holders are not reset. After the reset ends, the port raises a
new request only once its synchronized acknowledge is low. A request on
``reg_req`` in the first cycle after the reset ends waits for the reset
synchronizer and is then served.

3.3 Transfer in flight at a pixel reset
---------------------------------------

A pixel reset lowers the acknowledge level and restores every register and
table to its reset value. The pixel side performs no access while it is in
reset, and the reg_clk side keeps waiting.

===============================================  ==========================================
Phase when ``pix_rst_n`` falls                   Outcome
===============================================  ==========================================
no request raised                                nothing happens
request raised, not yet performed                performed after the pixel reset ends
performed, acknowledge not yet seen              performed again after the reset ends and
                                                 acknowledged once, so a write lands after
                                                 the reset; or, where the reg_clk side had
                                                 sampled the acknowledge before it fell,
                                                 completed once and a write is undone
acknowledge seen by the reg_clk side             completed once; a write is then undone by
                                                 the reset
request lowered, waiting for acknowledge low     completed once
===============================================  ==========================================

A read returns the value of the register at the access that is
acknowledged. A request raised in the first cycle after the pixel reset
ends is served once the pixel side has left reset. The video outputs
during and after a pixel reset are given in the specification, section 2.4.
