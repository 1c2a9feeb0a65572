=======================================================
cheju-inflate Storage Decompression Card: Interface
=======================================================

Interface specification, release 1.0

1. Ports
========

The card has four external interfaces. The host bridge is a 32-bit
synchronous FIFO slave at 1.8 V on banks 2 and 3, clocked by the host at
100 MHz, and it carries both the decoded output and the register bus. The
storage network port is an RGMII link to a gigabit PHY, the staging memory is
a 256 Mbit x32 SDR SDRAM, and a 25 MHz oscillator, a board reset, the PHY's
management pins and four LEDs complete the list. Everything except the bridge
runs at 3.3 V. Every register that drives or samples a pin sits in the pin's
I/O cell.

1.1 Pin list
------------

The ball, bank, I/O standard and direction of each port are those of
``constr/cheju.lpf``, listed in ``constr/pins.csv`` and reproduced below.

.. csv-table:: Pin list
   :file: ../constr/pins.csv
   :header-rows: 1
   :widths: 20 10 8 14 12

1.2 Clocks
----------

The five clock domains and their constraints are listed in
``constr/clocks.csv`` and reproduced below. Every domain has a FREQUENCY
constraint in ``constr/cheju.lpf``.

.. csv-table:: Clock domains
   :file: ../constr/clocks.csv
   :header-rows: 1

1.3 Port timing
---------------

The following table gives the clock and timing of each port group. Figures
marked (A) are assumed board or part figures. The budgets of each
interface are given in Section 1.4.

===============  =====  =========  =====================================================================================================================================
Port             Dir    Clock      Timing
===============  =====  =========  =====================================================================================================================================
host_clk         in     own        100 MHz from the host, on a PCLK pin
host_data[31:0]  inout  host_clk   captured and launched at the rising edge by I/O flip-flops, output enable from an I/O flip-flop
host_rxf_n       out    host_clk   launched at the rising edge by an I/O flip-flop
host_txe_n       out    host_clk   launched at the rising edge by an I/O flip-flop
host_rd_n        in     host_clk   captured at the rising edge by an I/O flip-flop
host_wr_n        in     host_clk   captured at the rising edge by an I/O flip-flop
host_oe_n        in     host_clk   captured at the rising edge by an I/O flip-flop
host_rst_n       in     async      asserted asynchronously, released through a three-stage synchronizer on host_clk
rgmii_rxc        in     own        125 MHz from the PHY, on a PCLK pin, stops when the link is lost
rgmii_rxd[3:0]   in     rgmii_rxc  DDR, captured by IDDRX1F on both edges, PHY adds the clock delay (A)
rgmii_rx_ctl     in     rgmii_rxc  DDR as rgmii_rxd
rgmii_txc        out    tx_clk     125 MHz forwarded clock from ODDRX1F, edge-aligned with the data
rgmii_txd[3:0]   out    tx_clk     DDR from ODDRX1F, edge-aligned, PHY adds the clock delay (A)
rgmii_tx_ctl     out    tx_clk     DDR as rgmii_txd
phy_mdc          out    mem_clk    I/O flip-flop, mem_clk divided by 56 (2.381 MHz) during a management frame, low otherwise
phy_mdio         inout  mem_clk    output and output enable from I/O flip-flops, changed at the falling edge of phy_mdc, input sampled by an I/O flip-flop
phy_rst_n        out    mem_clk    I/O flip-flop, high, low while the board reset is asserted
osc_clk          in     own        25 MHz board oscillator, reference of PLLs A, B and C
sdram_clk        out    mem_clk    133.33 MHz, lags mem_clk by 2.625 ns (PLL B second output)
sdram commands   out    mem_clk    launched at the mem_clk rising edge by I/O flip-flops, sampled by the SDRAM at the sdram_clk rising edge 2.625 ns later
sdram_dq[31:0]   inout  mem_clk    write data launched as the commands, read data captured by I/O flip-flops at the mem_clk rising edge, CAS latency 3
board_rst_n      in     async      asserted asynchronously into each domain's reset synchronizer
led[3:0]         out    mem_clk    static indicators from I/O flip-flops
===============  =====  =========  =====================================================================================================================================

The SDRAM command pins are ``sdram_a[11:0]``, ``sdram_ba[1:0]``,
``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
``sdram_cke`` and ``sdram_dqm[3:0]``. The LEDs show link up (``led[0]``),
all three PLLs locked (``led[1]``), the PAUSE request (``led[2]``) and the
decode pipeline reset (``led[3]``). ``phy_rst_n`` follows the board reset
alone, so a reset of any one domain keeps the PHY and its link. The PHY
management pins are described in Section 7.2.

1.4 I/O timing budgets
----------------------

Each interface is budgeted at the FPGA pins from the assumed figures of
the parts and the board, marked (A), and from the figures of the routed
I/O cells and clock paths. The routed figures are those that nextpnr-ecp5
gives every I/O cell (register setup 0.10 ns, hold 0, pad to cell 0.05 ns,
cell to pad 0.05 to 0.10 ns) and the clock paths from a clock pin (0.25 ns)
or a PLL output (0.15 ns) to the global buffers. nextpnr models no delay
in the pad buffers, the global network or an output register's clock to
its pad, so each margin below is what those device delays may use.

For an input the setup needed at the pin is the register setup plus the
pad-to-cell delay less the clock path, and the hold needed is the register
hold less the pad-to-cell delay plus the clock path. The following table
gives the budgets (commit ``6a0f2a4``, seed 1, 2026-12-20).

==============================  ===============================================================================================================  ==============================  ======================
Interface                       Available at the pins                                                                                            Needed by the routed cells      Margin (ns)
==============================  ===============================================================================================================  ==============================  ======================
RGMII receive                   PHY data valid 1.2 ns either side of each ``rgmii_rxc`` edge (A), trace mismatch 0.1 ns (A)                      setup -0.20 ns, hold 0.20 ns    setup 1.30, hold 0.90
RGMII transmit                  PHY takes ``rgmii_txc`` to data skew within 0.5 ns (A), trace mismatch 0.1 ns (A)                                skew 0 between DDR output pins  skew 0.40
SDRAM commands and write data   ``sdram_clk`` 2.625 ns after the launch edge, tIS 1.5 ns, tIH 0.8 ns (A), trace mismatch 0.2 ns (A)              skew 0 between output pins      setup 0.93, hold 3.88
SDRAM read data                 tAC 5.4 ns, tOH 2.7 ns (A), clock out, traces and input buffer 3.0 to 6.0 ns (A), capture at the fourth edge     setup 0, hold 0.10 ns           setup 0.98, hold 0.73
Host inputs                     host outputs valid 1.0 to 6.0 ns after its clock edge (A), trace mismatch 0.2 ns (A)                             setup -0.10 ns, hold 0.20 ns    setup 3.90, hold 0.60
Host outputs                    host setup 3.0 ns and hold 0.5 ns (A), flight 0.3 to 1.0 ns each way (A)                                         clock to output 0.35 ns         setup 4.65, hold 0.45
==============================  ===============================================================================================================  ==============================  ======================

Where the clock enters on a pin (RGMII receive and the host inputs), the
clock pin's input buffer and the global network add to the hold needed at
the data pins one for one, so the device's pin-to-register hold figure may
exceed the routed 0.20 ns by at most 0.90 ns and 0.60 ns. Where data and
clock leave through output cells of one bank (RGMII transmit, SDRAM
commands), only the difference between two pins counts.

2. Host bridge protocol
=======================

The card is the FIFO slave, and each pin is registered at the rising edge of
``host_clk``. Edge numbers below count rising edges of ``host_clk``.

2.1 Card to host
----------------

If at edge t the card captured ``host_rd_n`` = 0 and ``host_oe_n`` = 0 and it
has a word to send, it loads that word onto ``host_data`` and
``host_rxf_n`` = 0 at edge t+1. Otherwise it loads ``host_rxf_n`` = 1 at edge
t+1 and ``host_data`` keeps its value. The host takes the word at edge t+2 if
``host_rxf_n`` is low there. The card drives ``host_data`` from edge t+1 when
it captured ``host_oe_n`` = 0 at edge t, and releases it from edge t+1 when it
captured ``host_oe_n`` = 1 at edge t. A host that holds ``host_rd_n`` and
``host_oe_n`` low receives one word each cycle while the card has words.
``host_rd_n`` is the only flow control in this direction, and it acts with two
cycles of latency.

The following table shows a read of words A, B and C with one cycle of
``host_rd_n`` stall. Signals in the captured rows are the values the card
sampled at that edge, and the driven rows are the pin values from that edge.

===================  =  =  =  =  =  =  =
Edge                 0  1  2  3  4  5  6
===================  =  =  =  =  =  =  =
host_oe_n, captured  0  0  0  0  0  0  1
host_rd_n, captured  0  0  1  0  0  0  1
host_rxf_n, driven   1  0  0  1  0  1  1
host_data, driven    x  A  B  B  C  C  C
host takes                 A  B     C
===================  =  =  =  =  =  =  =

In this example the card has only A, B and C to send. It loads C at edge 4,
after it captured ``host_rd_n`` = 0 at edge 3, and the word stays on the pins
after edge 5 because nothing new is loaded. ``host_data`` is released at edge
7 after ``host_oe_n`` = 1 was captured at edge 6.

2.2 Host to card
----------------

The host may launch a word with ``host_wr_n`` = 0 at edge t when it captured
``host_txe_n`` = 0 at edge t-1, and the card captures that word at edge t+1.
The card must capture ``host_oe_n`` = 1 at edges t-1, t and t+1. It captures
``host_oe_n`` at one edge and updates its registered output enable at the
next, so it has released the bus only from the second edge after the host
raised ``host_oe_n``.
The card samples ``host_data`` and ``host_wr_n`` in I/O flip-flops.
``host_txe_n`` goes high when 4 or fewer of the 8 command places are free.
A word launched at edge t reaches the count at edge t+2, and ``host_txe_n``
is loaded at the edge after the count changes, so a host that decides on the
level it captured at edge t-1 launches at most 4 words after the count that
raises ``host_txe_n``, and they fit.
The command buffer holds 8 words, and ``host_txe_n`` is high while the host
domain is in reset.

Asserting ``host_oe_n`` = 0 and ``host_wr_n`` = 0 at the same edge is a host
protocol error, and the card ignores that word.

Every command is answered by a REG_RESPONSE packet, and responses wait in the
card while the host is not reading. A host that keeps ``host_oe_n`` high while
``host_txe_n`` is high therefore waits for ever. The host must return to
reading whenever ``host_txe_n`` is high.

3. Commands and responses
=========================

A command is two words. The first is ``{opcode[31:28], 12'b0,
address[15:0]}`` and the second is the write data, which is ignored for a
read. Address bits [15:12] select the domain that serves the register and
bits [11:0] give its byte address in that domain. Register addresses are word
aligned, and address bits [1:0] are ignored. The following table gives the opcodes.

======  ========  ========================================
Opcode  Name      Action
======  ========  ========================================
0x1     OP_READ   read the register, answer with its value
0x2     OP_WRITE  write the register, answer with data 0
other   none      no access, answer with status 2
======  ========  ========================================

Each command gets one REG_RESPONSE, and responses come in command
order. The bridge executes one command at a time and starts the next only
after the previous response has been sent. The following table gives the
response statuses.

======  =========================================================================
Status  Meaning
======  =========================================================================
0       done (unknown addresses read 0 and ignore writes, with status 0)
1       the target domain is in reset or did not answer within 64 host_clk cycles
2       bad opcode
======  =========================================================================

A write answered with status 1 may or may not have taken effect when the
domain did not answer in time, and it has not when the domain was in reset.

4. Packets
==========

4.1 Format
----------

Everything the card sends to the host is a packet. A packet starts with a
header word ``{type[31:28], 12'b0, length[15:0]}``, where length is the
payload length in bytes. The payload follows in ceil(length / 4) words,
little-endian, with the first byte in bits [7:0] and unused bytes of the last
word at 0. A packet is at most 256 words. The following table gives the
packet types and their payload words in order.

====  ============  ======  ====================================================================
Type  Name          Length  Payload words
====  ============  ======  ====================================================================
0x1   DATA          1-1020  output bytes of the current object
0x2   MEMBER_END    20      computed check, expected check, computed size, expected size, status
0x3   OBJECT_END    16      object id, status, bytes delivered, error bit offset
0x4   REG_RESPONSE  8       ``{status[31:24], 8'b0, address[15:0]}``, data
0x5   EVENT         8       code in [7:0], object id
0x6   OBJECT_START  4       object id
====  ============  ======  ====================================================================

In MEMBER_END the check is CRC-32 for gzip and Adler-32 for zlib, the sizes
are byte counts modulo 2^32, and the status is 0, ``ST_BAD_CRC``,
``ST_BAD_ISIZE`` or ``ST_BAD_ADLER``. In OBJECT_END the bytes delivered count
all bytes of the object sent in DATA packets, and the error bit offset is the
offset of the fault from the object's first bit. A framing status that
replaces ``ST_TRUNCATED`` keeps the offset of the truncation. The offset is
0xFFFFFFFF when no fault position exists: for ``ST_OK``, for a framing status
on an object whose last trailer ended exactly at its end, for member check
failures, and for ``ST_DIST_TOO_FAR`` and ``ST_NO_DICT``.

4.2 Packet sequence of an object
--------------------------------

Each object produces OBJECT_START, then for each member its DATA packets
and a MEMBER_END, then OBJECT_END. An object that ends on an error has no
MEMBER_END for the member in which the error lies. Objects follow one another
in the order in which their first frames arrived, and packets of two objects
never interleave.

A DATA packet is assembled whole before its header is sent. It is closed when
it holds 1,020 bytes, at a member end, at an object end, or when the output
queue has been empty for 64 host_clk cycles. On a CRC-32 or ISIZE mismatch
the bridge sends MEMBER_END with the mismatch status, sends no further DATA or
MEMBER_END of the object, and sends OBJECT_END with ``ST_BAD_CRC`` or
``ST_BAD_ISIZE`` in place of the status that commit reported.

4.3 Order between packets
-------------------------

REG_RESPONSE and EVENT packets are sent between packets, not inside one,
and ahead of any waiting DATA, MEMBER_END or OBJECT_END packet. When several
are ready at once the order is REG_RESPONSE, then the flush event, then other
events, then object packets. A response therefore waits at most for one
packet of 256 words (2.56 us) once the host reads continuously.

5. Register map
===============

5.1 Registers
-------------

All registers are 32 bits wide. The following table lists the registers with
their reset values and the reset that returns them to those values (Section
5.2). Counters wrap at 2^32. Reserved bits read 0 and ignore writes.

=======  ======  =================  ======  ==========  ========  ========================================================================================================
Address  Domain  Name               Access  Reset       Reset by  Contents
=======  ======  =================  ======  ==========  ========  ========================================================================================================
0x0000   host    ID                 RO      0x43484A31  none
0x0004   host    VERSION            RO      0x00010000  none      release 1.0
0x0008   host    DOMAIN_RESET       RW      0           host      bit 0 rx, bit 1 tx, bit 2 mem, bit 3 dec, a domain is held in reset while its bit is 1
0x000C   host    STATUS             RO      none        none      bit 0 link up, bit 1 mem, bit 2 dec, bit 3 tx, bit 4 rx in reset
0x0010   host    OBJECTS_ENDED      RO      0           host      OBJECT_END packets sent
0x0014   host    CHECK_ERRORS       RO      0           host      member check mismatches
0x0018   host    EVENTS_SENT        RO      0           host      EVENT packets sent
0x1000   mem     MAC_ADDR_LO        RW      0x00000001  register  MAC bytes 2 to 5, byte 5 in [7:0]
0x1004   mem     MAC_ADDR_HI        RW      0x00000200  register  MAC bytes 0 and 1 in [15:0] (default 02:00:00:00:00:01)
0x1008   mem     OBJECT_TIMEOUT     RW      133,333     register  mem_clk cycles without a frame of the open object (1 ms)
0x100C   mem     RX_FRAMES          RO      0           pipeline  good storage frames
0x1010   mem     RX_FCS_ERRORS      RO      0           pipeline  frames with a bad FCS
0x1014   mem     RX_DROPPED         RO      0           pipeline  frames dropped for a full buffer, address, type, version or length
0x1018   mem     LINK               RO      none        pipeline  bit 0 link up, [31:16] link-down count (reset value 0)
0x101C   mem     OBJECTS_OPENED     RO      0           pipeline  objects opened by framing
0x1020   mem     OBJECTS_CUT        RO      0           pipeline  objects ended with ``ST_FRAME_LOSS`` or ``ST_LINK_DOWN``
0x1024   mem     FRAMES_DISCARDED   RO      0           pipeline  frames discarded silently by framing rules 6 and 7
0x1028   mem     MDIO_COMMAND       RW      0           register  management frame, written to start it (Section 7.2)
0x102C   mem     MDIO_STATUS        RO      0           register  busy, read data and flags of the management port (Section 7.2)
0x1100   mem     RING_LEVEL         RO      0           pipeline  bytes held in the ring
0x1104   mem     PAUSE_ON           RW      0x00C00000  pipeline  ring level that asserts PAUSE (12 MB), values below 4,096 are stored as 4,096
0x1108   mem     PAUSE_OFF          RW      0x00800000  pipeline  ring level that releases PAUSE (8 MB), values below 4,096 are stored as 4,096
0x110C   mem     READ_BYTES         RO      0           pipeline  bytes read by lanes
0x1110   mem     PAUSE_EVENTS       RO      0           pipeline  times PAUSE was asserted
0x2000   dec     SEG_MIN            RW      8,192       pipeline  [23:0] minimum bytes between segment starts, values below 128 are stored as 128, bits [31:24] reserved
0x2004   dec     SEGMENTS           RO      0           pipeline  segments created
0x2008   dec     HITS               RO      0           pipeline  segments committed by a hit
0x200C   dec     PASSES             RO      0           pipeline  segments squashed by a pass
0x2010   dec     SCAN_GAPS          RO      0           pipeline  candidates given up: queue or pass FIFO full, or over 4,064 bytes behind the input
0x2014   dec     PREFILTER_PASSES   RO      0           pipeline  passes of the modulo-256 prefilter test, including inexact sums
0x2018   dec     VALIDATED          RO      0           pipeline  candidates accepted by a validator
0x201C   dec     OBJECTS_COMMITTED  RO      0           pipeline  objects ended by commit
0x2020   dec     BYTES_COMMITTED    RO      0           pipeline  bytes written to the output queue
0x3000   tx      PAUSE_FRAMES       RO      0           tx        PAUSE frames sent
0x3004   tx      PAUSE_QUANTA       RW      0xFFFF      tx        pause time in each PAUSE frame, [15:0]
=======  ======  =================  ======  ==========  ========  ========================================================================================================

Any other address reads 0 and ignores writes, with status 0. Addresses with
bits [15:12] above 3 are unmapped in the same way.

5.2 Reset sources
-----------------

Each register returns to its reset value only at the reset named in the
table above. The following table gives the sources of each of these resets.

========  ===========================================================================================
Reset     Asserted by
========  ===========================================================================================
host      board reset, ``host_rst_n`` low
register  board reset, PLL B not locked
pipeline  any reset of ``mem_clk`` or ``dec_clk``: board reset, PLL B or PLL C not locked,
          ``DOMAIN_RESET`` bit 2 or bit 3
tx        board reset, PLL A not locked, ``DOMAIN_RESET`` bit 1
========  ===========================================================================================

The registers marked register therefore keep their values through a decode
pipeline flush, through a ``DOMAIN_RESET`` write to any bit, through a host
reset and through a link loss. The mem registers are still answered with
status 1 while the decode pipeline is in reset (a reset of ``mem_clk`` or
``dec_clk``, Section 9.1), because the register crossing into ``mem_clk`` is
held in reset with the DMA's registers. A value written
before such a reset is read back unchanged after it.

6. Codes
========

6.1 Status codes
----------------

The following table gives the status codes that OBJECT_END and MEMBER_END
carry. The specification gives the exact point at which each one stops the
object's output (Specification, Section 6).

====  ======================  =============================================================
Code  Name                    Meaning
====  ======================  =============================================================
0x00  ``ST_OK``               object decoded and checked
0x01  ``ST_FRAME_LOSS``       frame missing, out of order or timed out
0x02  ``ST_LINK_DOWN``        link lost while the object was open
0x10  ``ST_BAD_HEADER``       bad gzip or zlib header, or data after the last member
0x11  ``ST_BAD_HCRC``         header CRC mismatch
0x12  ``ST_BAD_BTYPE``        block type 3
0x13  ``ST_BAD_STORED_LEN``   stored block LEN and NLEN disagree
0x14  ``ST_BAD_CL_CODE``      code length code over-subscribed or incomplete
0x15  ``ST_BAD_REPEAT``       repeat with no previous length or past the end of the lengths
0x16  ``ST_BAD_LITLEN_CODE``  literal/length code bad, or no end-of-block code
0x17  ``ST_BAD_DIST_CODE``    distance code over-subscribed or incomplete
0x18  ``ST_BAD_SYMBOL``       symbol 286, 287, 30 or 31, or a pattern with no code
0x19  ``ST_TRUNCATED``        input ended inside a member
0x1A  ``ST_DIST_TOO_FAR``     distance before the start of the member's output
0x1B  ``ST_BAD_CRC``          CRC-32 mismatch at a member end
0x1C  ``ST_BAD_ISIZE``        ISIZE mismatch at a member end
0x1D  ``ST_BAD_COUNTS``       HLIT or HDIST above 29
0x20  ``ST_BAD_ADLER``        Adler-32 mismatch (second release)
0x21  ``ST_NO_DICT``          dictionary not stored (second release)
====  ======================  =============================================================

6.2 Event codes
---------------

The following table gives the event codes. An EVENT packet names an object,
or carries 0xFFFFFFFF when no object applies.

====  =================  =============================================================================================================================
Code  Name               Sent when
====  =================  =============================================================================================================================
0x01  ``EVT_LINK_DOWN``  link loss detected, naming the object that it ends (Specification, Section 7.1)
0x02  ``EVT_LINK_UP``    receive clock back for 1,024 cycles and the receive domain out of reset, or the link up at the end of a receive or decode pipeline reset
0x03  ``EVT_FLUSH``      decode pipeline reset, naming the object whose OBJECT_START was sent without an OBJECT_END
====  =================  =============================================================================================================================

An ``EVT_FLUSH`` ends all objects that have not had an OBJECT_END, including
objects staged in the card that the host never saw start. Sequence numbers
and stream positions start again from zero after it. After a board reset,
``EVT_LINK_UP`` naming no object follows once the receive link is up (about
9 us after the release), and an ``EVT_FLUSH`` naming no object may come first
when a PLL locks after the release.

7. Storage network port
=======================

7.1 Frames
----------

The card accepts storage frames as the specification defines them
(Specification, Section 3.2) and applies the object rules of its Section 5.
It sends only PAUSE frames: destination 01:80:C2:00:00:01, source the card's
MAC address, EtherType 0x8808, opcode 0x0001 and the pause time, padded to
the minimum frame with a valid FCS.

PAUSE is requested while the ring holds ``PAUSE_ON`` bytes or more, until it
falls to ``PAUSE_OFF``, and while the segment queue is 3/4 full. When the
request rises the card sends a PAUSE frame with ``PAUSE_QUANTA``. While it
stays high the card sends the frame again each time half of the requested
time has passed (``PAUSE_QUANTA`` x 32 cycles of ``tx_clk``). When the request
falls the card sends a PAUSE frame with a pause time of 0. The object timeout
is held at zero while the request is high.

7.2 PHY management
------------------

The card is the station management entity of the PHY. It sends clause 22
management frames on ``phy_mdc`` and ``phy_mdio`` as the IEEE 802.3
standard defines them (Clause 22, subclause 22.2.4.5), one frame for each
write to ``MDIO_COMMAND``. The port sits in the ``mem_clk`` register block of
the MAC and is reset only by the register reset (Section 5.2), so a decode
pipeline flush or a link loss does not disturb a frame in progress. The
following table gives the fields of ``MDIO_COMMAND``.

=======  =====  =====================================================================
Bits     Field  Contents
=======  =====  =====================================================================
[15:0]   DATA   data of a write frame, ignored for a read
[20:16]  REGAD  register address
[25:21]  PHYAD  PHY address
[26]     WRITE  1 for a write frame (OP 01), 0 for a read frame (OP 10)
[31:27]  none   reserved
=======  =====  =====================================================================

``MDIO_COMMAND`` reads back the command of the last frame that was started.
The following table gives the fields of ``MDIO_STATUS``.

=======  ========  ========================================================================================
Bits     Field     Contents
=======  ========  ========================================================================================
[15:0]   RDATA     data of the last completed read frame, 0 until one completes
[16]     NO_PHY    the last completed read frame found ``phy_mdio`` high in the second turnaround bit
[17]     REJECTED  a write to ``MDIO_COMMAND`` was ignored because BUSY was 1, cleared when a frame starts
[30:18]  none      reserved
[31]     BUSY      a frame is in progress
=======  ========  ========================================================================================

A write to ``MDIO_COMMAND`` while BUSY is 0 starts a frame. BUSY is 1 from
that write's acknowledgement in ``mem_clk``, so any access that the host
sends after the write's response sees it. A write to ``MDIO_COMMAND`` while
BUSY is 1 changes nothing except that it sets REJECTED, and the frame in
progress goes on. It is answered with status 0. Reads of both registers are
served at any time. RDATA and NO_PHY change only at the end of a read frame,
so while a read frame is in progress they still hold the previous result.

Each frame is 64 bit periods of ``phy_mdc``, listed below in the order sent.
The card drives ``phy_mdio`` in every bit marked card and releases it in the
bits marked PHY, where the board's pull-up holds it high unless the PHY
drives it.

=========  ====  ============  ============  =====================
Field      Bits  Write frame   Read frame    Driven by
=========  ====  ============  ============  =====================
PRE        32    all 1         all 1         card
ST         2     01            01            card
OP         2     01            10            card
PHYAD      5     PHYAD         PHYAD         card
REGAD      5     REGAD         REGAD         card
TA         2     10            Z0            card (write), PHY (read)
DATA       16    DATA          read data     card (write), PHY (read)
=========  ====  ============  ============  =====================

Addresses and data are sent most significant bit first. The preamble is
always 32 bits, and no preamble suppression is used.

``phy_mdc`` is ``mem_clk`` divided by 56. Each bit period begins with 28
cycles of ``mem_clk`` with ``phy_mdc`` low and ends with 28 cycles with it
high, which gives 420 ns (2.381 MHz) with 210 ns high and 210 ns low against
the standard's 400 ns, 160 ns and 160 ns. The card changes ``phy_mdio``, and
its output enable, at the falling edge of ``phy_mdc`` that begins a bit, so
the PHY sees 210 ns of setup and of hold around the rising edge. In the
bits that the PHY drives, the card samples ``phy_mdio`` in its input
flip-flop at the ``mem_clk`` edge that raises ``phy_mdc`` in the middle of
the bit. The standard lets the PHY change its output up to 300 ns after the
previous rising edge, which leaves 120 ns before that sample. A read takes
the bit sampled in the second TA bit as NO_PHY and the 16 bits sampled in
the DATA bits as RDATA.

Between frames ``phy_mdc`` is held low and ``phy_mdio`` is released. BUSY
rises at the edge of ``mem_clk`` that acknowledges the write, and the pins
show the first low half of ``phy_mdc``, with ``phy_mdio`` driven high, from
the next edge. The 64 bits are followed by one idle bit period
with ``phy_mdc`` low and ``phy_mdio`` released, because the PHY may drive
its last read bit until 300 ns after the last rising edge. BUSY falls at the
end of that idle period, exactly 65 x 56 = 3,640 cycles (27.3 us) after it
rose, so a frame started at once after it cannot drive against the PHY.

During the register reset ``phy_mdc`` is low and ``phy_mdio`` is released.
A frame in progress is then cut short, so a write frame may not take effect,
and the PHY finds the start of the next frame by its preamble.

8. SDRAM port
=============

The SDRAM is a 256 Mbit x32 part with 4 banks of 4,096 rows and 512
columns, run at CL3 from ``mem_clk``. The controller assumes the figures in
the following table, which are not checked against a particular datasheet.

=========  ======  ======
Parameter  Time    Cycles
=========  ======  ======
tRCD (A)   15 ns   2
tRP (A)    15 ns   2
tRAS (A)   42 ns   6
tRC (A)    60 ns   8
tRFC (A)   66 ns   9
tWR (A)    2 clk   2
tMRD (A)   2 clk   2
tREFI (A)  7.8 us  1,040
power-up   200 us  26,667
=========  ======  ======

Refresh is 8,192 rows every 64 ms. Reads are 16-word bursts (64 bytes).
Ring writes have strict priority over lane reads, with at least 125 MB/s for
writes whenever they wait, and among reads the head lane comes first. The
ring is SDRAM bytes 0 to 16 MB, and the dictionary region of the second
release starts at 16 MB.

9. Resets and concurrent requests
=================================

9.1 Resets
----------

No port accepts a transfer while the logic behind it is in reset. From the
first ``host_clk`` edge after the host domain enters reset until its reset
ends, ``host_txe_n`` and ``host_rxf_n`` are high and ``host_data`` is
released. The bridge pins have no reset of their own, because the I/O cell
shares one set/reset line, and they power up with both strobes high. A
register access to a domain in reset is answered at once with status 1.
The bridge sees the reset end about three domain cycles and six
``host_clk`` cycles after the domain's reset synchronizer releases, and every
access after that is served normally, including one that reaches the
domain in its first cycle out of reset. What a reset of each domain does to objects in flight is
given in the specification (Section 7.2). The reset that returns each
register to its reset value is given in Section 5.2. ``phy_mdc`` and
``phy_mdio`` follow the register reset alone, and ``phy_rst_n`` the board
reset alone.

9.2 Requests that meet
----------------------

The following table gives the outcome wherever two requests meet on one
address or resource, or states that their order is free.

======================================================  ============================================================================================================
Case                                                    Outcome
======================================================  ============================================================================================================
two register commands sent back to back                 executed in order, the second after the first's response has been sent, responses in command order
two writes to one register                              the later command's value remains
register read during object output                      the REG_RESPONSE goes out after the packet being sent and ahead of waiting data, data order is unchanged
register read of a counter that is counting             the value is one sampled between the request and the answer, order against the counted event is free
``DOMAIN_RESET`` write to a domain with an access open  the access in flight is answered with status 1
reset of a domain during its register access            answered with status 1 within 64 host_clk cycles, a write may or may not have taken effect
read of receive status with the cable out               served normally, because the receive registers are kept in mem_clk
setting written during traffic                          takes effect between the request and the answer, which frame, candidate or PAUSE frame sees it first is free
host reset during a command                             the command is lost with no response, the host must send it again
host reset during a packet                              the packet is cut, and after the reset the first object packet is an OBJECT_START
link loss during a frame                                the partial frame is dropped, checked frames are delivered, then the object ends with ``ST_LINK_DOWN``
link loss during a packet to the host                   the packet completes, ``EVT_LINK_DOWN`` follows it between packets
``EVT_LINK_DOWN`` and the OBJECT_END of its object      ``EVT_LINK_DOWN`` first, DATA packets of the object may come between them
``EVT_LINK_UP`` and the OBJECT_END of the cut object    order free, the OBJECT_END waits for commit to reach the object
``MDIO_COMMAND`` write during a management frame        ignored, REJECTED is set, the frame in progress goes on, answered with status 0
``MDIO_STATUS`` read during a management frame          BUSY reads 1, RDATA and NO_PHY hold the previous read's result
flush or link loss during a management frame            the frame goes on unchanged
``DOMAIN_RESET`` bit 2 or 3 during a management frame   the frame goes on, accesses to the mem registers are answered with status 1 until the reset ends
flush (mem or dec reset) during a DATA packet           the packet on the pins is completed, the packet being built and every packet not yet started are dropped, ``EVT_FLUSH`` goes out next
flush and a link event at once                          ``EVT_FLUSH`` goes out first
event and register response ready at once               the REG_RESPONSE goes out first
member check failure during a DATA packet               the failing member's packets already closed are sent, no later data of the object follows
PAUSE request rises during a PAUSE frame                the next frame goes out when the current one ends
======================================================  ============================================================================================================

The settings are ``MAC_ADDR_LO``, ``MAC_ADDR_HI``, ``OBJECT_TIMEOUT``,
``PAUSE_ON``, ``PAUSE_OFF``, ``SEG_MIN`` and ``PAUSE_QUANTA``. The two halves
of the MAC address are written by separate commands, so between them frames
are checked against a mix of the old and the new address. The receive side
also checks the address of each frame as it arrives, to name the object that
a link loss ends (Specification, Section 7.1). For frames that are still in
the frame buffer when the address changes, the name in ``EVT_LINK_DOWN`` can
therefore differ from the object that framing ends.

A packet that has started is always completed while the host domain stays out
of reset, so the host does not see a partial packet. DATA packets sent before
``EVT_FLUSH`` carry correct data of their object, but that object gets no
OBJECT_END, and the host must treat it as ended by the ``EVT_FLUSH``. No packet
of an object that entered before the flush follows the event.
