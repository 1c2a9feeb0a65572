==========================================
cheju-inflate Storage Decompression Card
==========================================

Specification, release 1.0

1. Design
=========

The card receives gzip-wrapped objects from a gigabit storage network on one
RGMII port, stages the compressed bytes in a 32 MB SDR SDRAM, decodes them
with eight speculative Deflate lanes and delivers byte-exact, CRC-checked
output to the host SoC over a 32-bit synchronous FIFO bridge. The device is an
LFE5U-85F, speed grade 8, in the CABGA381 package (83,640 LUT4, 208 EBR of
18 Kb, 4 PLLs).

Data moves in one direction. The MAC checks the FCS of each frame in a
store-and-forward buffer. Storage framing turns good storage frames into
objects and passes their payload to the staging DMA, which writes it into a
16 MB ring in SDRAM and copies the same words to the block-start scanner. The
scanner marks bit positions that carry a valid dynamic-block header, and the
commit arbiter turns those positions into segments. Segment n is decoded by
lane n mod 8, which reads its bytes back from the ring and writes LZ77 tokens
into its own staging memory. The arbiter commits the lanes strictly in segment
order, the window expands the tokens against the 32 KB history, and the host
bridge checks CRC-32 and ISIZE on each member before it ends the object.

A lane only resolves Huffman codes, and these depend on nothing before the
start of its block. Copies are expanded in commit order against the true
history, so a wrong speculative start costs lane time and SDRAM rereads,
never a wrong byte.

1.1 Units and budgets
---------------------

The seven units below make up the whole design. The LUT figures are the
requirements' estimates. The EBR figures are the requirements' except for the
lane, whose staging is sized by the rate (Section 8.2).

========================  =====  ======  ==========  =======  =======================================================================
Unit                      Count  Domain  LUTs        EBR      Contents
========================  =====  ======  ==========  =======  =======================================================================
Decode lane               8      dec     3,400 each  17 each  bit reader, header and trailer parse, table build, symbol loop, staging
Block-start scanner       1      dec     2,400       2        prefilter at 16 bit positions a cycle, setup unit, two decoder threads, queue
Window and copy crossbar  1      dec     3,600       16       32 KB window as 16 banks of 2,048 x 9, copy engine, output packing
Commit arbiter            1      dec     2,200       2        segment table and queue, assignment, targets and limits, commit
RGMII MAC and framing     1      rx, tx  2,800       6        RGMII cells, FCS, 12 KB frame buffer, framing, PAUSE transmit
SDRAM controller and DMA  1      mem     2,600       4        SDRAM controller, ring write, lane read arbitration, object table
Host bridge               1      host    3,200       6        FIFO-slave pins, packets, registers, CRC-32
Total                                    44,000      172
========================  =====  ======  ==========  =======  =======================================================================

The units are ``inflate_lane``, ``block_scanner``, ``window_copy``,
``commit_arbiter``, ``mac_rx_unit`` with ``mac_tx_unit``, ``sdram_ctrl`` with
``staging_dma``, and ``host_bridge``. The totals are 52.6% of the device's
LUTs and 82.7% of its EBR. The three block-RAM crossing FIFOs (2 EBR each) are
counted in the scanner (scanner copy), the SDRAM unit (read data) and the host
bridge (output queue). The arbiter's queue is 1,024 words of 36 bits in its
2 EBR (Section 3.6).

Packed in the whole design, the scanner takes 5,918 TRELLIS_COMB cells
against its area budget of 6,000. The host bridge with the output queue FIFO
and its two skid stages takes 2,893 against 2,800, of which the FIFO and the
stages take 253 (``make floorplan``, working tree of commit ``17ab5ca``,
2026-12-21).

Packed in the whole design, the MAC and framing (``u_mac_rx`` and
``u_mac_tx``) take 2,586 TRELLIS_COMB cells against their area budget of
2,600, of which the receive unit takes 2,272 and the transmit unit 314
(``make synth`` and ``nextpnr-ecp5 --pack-only``, working tree of commit
``575e051``, 2026-12-21).

1.2 Floorplan
-------------

Every unit is placed in a rectangle of logic tiles listed in
``flow/floorplan.csv``. ``flow/floorplan.py`` applies the rectangles before
placement, and ``scripts/check_regions.py`` checks them on every routed
seed. Each region is sized for about 75% of its logic sites at the unit's
budget. A lane rectangle is 38 columns wide and 21 to 24 logic rows high and
holds exactly the 17 EBR sites of its lane in one EBR row. Rows 70 and 82
are only 12 rows apart, so the lane bands are cut at equal heights rather
than around their EBR rows. Lane l is placed in band l / 2, on the left for
even l and on the right for odd l, with its link (``g_lane[l].u_link``) and
its last read-data stage. The following table lists the regions in
inclusive tile coordinates, with y = 0 at the top edge.

=========================  ===================  ========  ===  =================================================
Region                     x                    y         EBR  Contents
=========================  ===================  ========  ===  =================================================
lane_a_left, lane_a_right  23 to 60, 81 to 118  2 to 24   17   lanes 0 (left) and 1 (right)
lane_b_left, lane_b_right  23 to 60, 81 to 118  25 to 47  17   lanes 2 and 3
lane_c_left, lane_c_right  23 to 60, 81 to 118  48 to 71  17   lanes 4 and 5
lane_d_left, lane_d_right  23 to 60, 81 to 118  72 to 93  17   lanes 6 and 7
mac                        61 to 80             2 to 13   0    RGMII receive and transmit sides
arbiter                    61 to 80             14 to 44  8    commit arbiter, its queue in row 22
window                     61 to 80             45 to 93  24   8 banks in row 46 and 8 in row 70
scanner                    2 to 22              2 to 52   18   block-start scanner
memory                     2 to 22              53 to 93  18   framing, frame buffer, SDRAM, DMA, crossing FIFOs
host                       119 to 124           2 to 93   4    host bridge, output queue FIFO
=========================  ===================  ========  ===  =================================================

Every placed cell gets a region. A flip-flop that the packer pairs with the
LUT feeding its DI input follows that LUT's region, a carry cell without a
path follows its chain, and a cell that no row names (the stages between
regions of Section 2.1 and the top-level glue) takes the region of the cells
it shares nets with. The root of each carry chain is held inside its region
by the chain's extent. A region whose flip-flops need more tiles by control
set (clock, LSR and CE) than it has stops the flow. The arbiter region
carried the most routed wires per tile, so the window region runs to the
bottom edge and the arbiter takes the rows it gave up. The MAC region holds
rows 12 and 13, so that its flip-flops with private resets find whole
tiles.

2. Clocks and crossings
=======================

The design has five clock domains. Three of them come from PLLs fed by the
25 MHz board oscillator (``osc_clk``), and the fourth PLL is unused. The
following table lists the domains.

========  ==========  ======================================  =======================================================
Domain    Frequency   Source                                  Contents
========  ==========  ======================================  =======================================================
rx_clk    125 MHz     ``rgmii_rxc`` pin (PCLK)                RGMII input cells, receive MAC, frame buffer write side
tx_clk    125 MHz     PLL A, 25 MHz x 5 (VCO 625 MHz)         transmit MAC (PAUSE frames), RGMII output cells
mem_clk   133.33 MHz  PLL B, 25 MHz x 16 / 3 (VCO 666.7 MHz)  framing, SDRAM controller, DMA, object table, watchdog
dec_clk   90 MHz      PLL C, 25 MHz x 18 / 5 (VCO 630 MHz)    scanner, lanes, arbiter, window
host_clk  100 MHz     ``host_clk`` pin (PCLK)                 host bridge, registers, CRC-32, status
========  ==========  ======================================  =======================================================

PLL B has a second output that lags ``mem_clk`` by 2.625 ns (126 degrees)
and drives the ``sdram_clk`` pin. That lag centres read capture at the
fourth ``mem_clk`` edge after the read command over the assumed 3 to 6 ns of
board delay and SDRAM access time. The PHY adds the RGMII clock delay in both directions, so
transmit data leaves edge-aligned and receive data is captured with the
unshifted ``rgmii_rxc``. This delay is an assumed board figure.

Each crossing is one instance of a cell in ``rtl/common``. A crossing FIFO
is placed beside the unit with the tighter clock, and the bus on its other
side is staged (Section 2.1). The following table lists all crossings with the
instance that the floorplan places.

====================  =================================================  ===============================  ==============================================
From and to           Signal                                             Cell                             Instance, placed beside
====================  =================================================  ===============================  ==============================================
rx to mem             frame buffer committed pointer                     Gray pointer in ``mac_rx_unit``  ``u_mac_rx``, MAC
rx to mem             link toggle and relink toggle                      ``bit_sync``                     ``u_mac_rx``, MAC
rx to mem             open-object record (open, id, frame count)         watchdog sample, clock stopped   ``u_mac_rx``, MAC
mem to rx             MAC address (quasi-static)                         ``word_cdc``                     ``u_mac_rx``, MAC
mem to rx             relink count restart, watchdog hold                ``reset_sync``                   ``u_mac_rx``, MAC
rx to mem             receive reset, for the link-up event at its end    ``bit_sync``                     ``u_mac_rx``, MAC
mem to rx             pipeline reset of buffer positions and receive     ``reset_sync`` + ``bit_sync``    ``u_mac_rx``, MAC
mem to dec            scanner copy (stream entries, 64 bits)             ``async_fifo``, block RAM, 512   ``u_dma_crossings.u_scan_fifo``, DMA
dec to mem            lane read requests (id 4, generation 4, burst 19)  ``async_fifo``, LUT RAM, 16      ``u_dma_crossings.u_rdreq_fifo``, DMA
mem to dec            read data (id 4, generation 4, last, data 32)      ``async_fifo``, block RAM, 512   ``u_dma_crossings.u_rddata_fifo``, DMA
mem to host           events (code 8, object id 32)                      ``async_fifo``, LUT RAM, 16      ``u_dma_crossings.u_event_fifo``, DMA
dec to mem            ring release byte position                         ``word_cdc``                     ``u_release_to_mem``
dec to mem            segment queue 3/4 full                             ``bit_sync``                     ``u_queue_high_to_mem``
mem to tx             PAUSE request                                      ``bit_sync``                     ``u_pause_to_tx``
mem to tx             MAC address (quasi-static)                         ``word_cdc``                     ``u_mac_addr_to_tx``
dec to host           output queue entries (72 bits)                     ``async_fifo``, block RAM, 512   ``u_host_crossings.u_out_fifo``, bridge
host to mem, dec, tx  register requests and answers                      ``reg_cdc``, one each            ``g_reg_cdc[0..2].u_reg_cdc``
host to all           soft resets                                        ``reset_sync`` inputs            ``u_rst_*``
mem, dec to host      decode pipeline reset seen                         ``bit_sync``                     ``u_status_to_host``
PLLs to mem           lock indicator for ``led[1]``                      ``bit_sync``                     ``u_locks_to_mem``
====================  =================================================  ===============================  ==============================================

The write side of a crossing FIFO judges its full and almost-full flags on
the count before the current write and registers them, so that the write
enable and the writer's room logic start from flip-flops. A FIFO of 2^n
entries therefore holds at most 2^n - 1. While the almost-full flag of a FIFO
with space S is low, at least S entries are free. The read data FIFO uses
S = 17, one 16-word burst and the word that the DMA's registered room flag
can miss. Lanes take read data in every cycle, so the stages after its read
port hold nothing that the FIFO counts.

A reset of either side of a crossing cell reaches the other side only
through a synchronizer (``reset_link``). Both sides are then held, each side
clears its own pointers or toggles while the other is held, and the cell
transfers again once both sides are out of reset and the handshake has
ended. A side stops within four of its own clock edges of the other side's
reset, and what it wrote meanwhile is dropped. A register
stage takes the reset of its own clock domain. A skid stage whose FIFO is in
reset keeps its entries and hands them on when the reset ends, as the unit
before it would have done.

The open-object record has no synchronizer. The watchdog copies it only after
134 ``mem_clk`` cycles without an edge of ``rgmii_rxc``, and the record
changes only at such an edge (Section 7.1).

Every register input that is reached from a register of another clock, a
pin or a PLL lock output must be captured by one of the crossing cells and
meet its bound in the routed delays. The following table gives the classes
and their bounds, in which T is the period of the capturing clock.

========================  ===============================================================================================  ===========================================
Class                     Capturing register                                                                               Bound
========================  ===============================================================================================  ===========================================
Synchronizer first stage  ``meta`` of ``bit_sync``                                                                         path within T
Gray pointer              first stage of a pointer in ``async_fifo`` or the frame buffer, fed with no logic between        bit skew within the shorter of both periods
FIFO storage              register behind the LUT RAM of an ``async_fifo``, or block RAM of a FIFO or frame buffer         read path within T
Handshake data            ``d_we``, ``d_addr``, ``d_wdata``, tag and answer of ``reg_cdc``, ``h_rdata``, ``dst_value``     settled within T
Reset synchronizer        reset input of the ``reset_sync`` chain                                                          none, assertion is asynchronous
Reset assertion           ``meta`` of ``bit_sync`` fed from a register that another clock's reset or a PLL lock sets       path within T
Stopped-clock record      ``name_record`` and ``down_id`` of the link watchdog, from the open-object record                none, read 134 cycles after rx_clk stops
========================  ===============================================================================================  ===========================================

Handshake data and FIFO storage are captured two edges of the capturing
clock after the first edge that can see the toggle or the pointer, so data
that settles within T leaves a whole period spare. Arrival times include
the launch clock's insertion and are taken with the minimum figures of the
speed grade for the earliest and the maximum figures for the latest. The
skew of a Gray pointer is the spread of its bits' arrivals at the first
stage, less the capture clock's insertion. A path from a pin or a PLL lock
output has no launch edge and is classified but not bounded. Any other
path from a register whose set or reset another clock's reset synchronizer
or a PLL lock asserts must end in a register of that reset's own clock or
in one that takes the same reset. Within one
clock every register input must meet hold in both corners.

2.1 Register stages on long buses
---------------------------------

Every bus that crosses more than about a quarter of the die has a register
stage at least every quarter. The DMA, the SDRAM controller, framing and the
scanner sit at the left edge, the bridge at the right edge, the arbiter and
the window in the middle, and lanes 2r and 2r+1 in EBR row r (rows 22, 46, 70
and 82), the even lane in the left half. The DMA and its FIFOs are in the
lower half of the left edge. Three kinds of stage are used. A skid stage is
a valid/ready slice with a skid register, whose ready is a register of its
own, and it passes a word every cycle. A hold stage is a valid/ready slice
with one register and no multiplexer, which passes a word at most every
other cycle, and it serves buses that are never faster (one read request per
64-byte burst, events). A pipe stage is a valid and data register with no
back-pressure, used only where the receiver takes every cycle. The following table lists the stages of each bus from source to
destination.

=============  ======  =======================================  ====  ===============================
Bus            Domain  Stage                                    Kind  Placed
=============  ======  =======================================  ====  ===============================
read requests  dec     ``u_rdreq_stage_mid``                    hold  halfway from the arbiter
read requests  dec     ``u_dma_crossings.u_rdreq_stage_dma``    hold  at the FIFO
read data      dec     ``u_dma_crossings.u_rddata_at_fifo``     pipe  at the FIFO
read data      dec     ``u_rddata_upper``                       pipe  left edge, rows 0 and 1 only
read data      dec     ``g_rddata_row[r].u_rddata_row``         pipe  left end of row r
read data      dec     ``g_rddata_row[r].u_rddata_centre``      pipe  middle of row r, odd lanes only
read data      dec     ``g_rddata_lane[l].u_rddata_lane``       pipe  in lane l's region
scanner copy   dec     ``u_dma_crossings.u_scan_stage_dec``     skid  at the FIFO
output queue   dec     ``u_oq_stage_mid``                       skid  halfway from the window
output queue   dec     ``u_host_crossings.u_oq_stage_bridge``   skid  at the FIFO
output queue   host    ``u_host_crossings.u_oq_stage_host``     skid  at the FIFO
events         host    ``u_dma_crossings.u_evt_stage_fifo``     hold  at the FIFO
events         host    ``u_evt_stage_mid``                      hold  halfway to the bridge
events         host    ``u_host_crossings.u_evt_stage_bridge``  hold  at the bridge
=============  ======  =======================================  ====  ===============================

The read data reaches lanes 4 and 6 three cycles after it leaves the FIFO,
lanes 0, 2, 5 and 7 four cycles after, and lanes 1 and 3 five cycles after. The read requests and the output queue between the
window and the FIFO gain 2 cycles each, the scanner copy and the output queue
on the host side 1 cycle each, and the events 3 host cycles. The scanner copy
keeps a skid stage, because behind a hold stage the scanner could take an
entry only every third cycle, below its two bytes a cycle. The output queue
keeps skid stages, because the window can write an entry every cycle.

The lane stage passes on only the words whose id names its lane, so the id
that reaches a lane is a constant. The scanner copy and the output queue
leave their block RAM through a register, because the block RAM output takes
4.3 ns from the clock. The added latency changes no output byte and no packet
order.

3. Data formats
===============

3.1 Stream positions
--------------------

Each compressed byte that enters the card gets a 29-bit stream byte position,
counted by the DMA as it writes the ring. A bit position is the byte position
followed by the bit index (bits [2:0]), 32 bits in all, modulo 2^32. Positions
are compared by modular subtraction, so ``a`` is before ``b`` when
``$signed(a - b) < 0``.

Objects start at stream positions that are multiples of 4. The DMA
skips up to three pad positions before the first byte of an object. The end
position of an object is one past its last byte and is not rounded. The ring
occupies the first 16 MB of the SDRAM, so the ring byte address is the byte
position bits [23:0]. Read requests carry a 19-bit burst index of 64-byte
bursts over the whole 32 MB part (byte address bits [24:6]), so ring bursts
have bit 18 clear. After a decode pipeline reset the stream positions and the
segment sequence numbers start again from zero.

Bits are read from each byte starting at the least significant bit, as the
DEFLATE Compressed Data Format Specification version 1.3, section 3.1.1,
defines.

3.2 Storage frame
-----------------

A storage frame is an Ethernet II frame with EtherType 0x88B5 sent to the
card's unicast MAC address. Broadcast and multicast frames are not accepted.
A 16-byte storage header follows the 14-byte Ethernet header. The following
table gives its fields, all big-endian.

======  ====  ==============  =============================================================================
Offset  Size  Field           Value
======  ====  ==============  =============================================================================
0       1     version         1
1       1     flags           bit 0 FIRST, bit 1 LAST, bits [3:2] wrapper (0 gzip, 1 zlib), bits [7:4] zero
2       2     payload length  0 to 1,484 bytes
4       4     object id       any value except 0xFFFFFFFF
8       4     offset          byte offset of this payload in the object
12      4     reserved        0
======  ====  ==============  =============================================================================

The payload follows the header. Bytes after the payload and before the FCS
are Ethernet padding and are discarded. A frame with a bad FCS, another
destination, another EtherType, a version other than 1, or a payload length
that does not fit in the frame is dropped and counted, and it does not reach
the object rules. The object id 0xFFFFFFFF is reserved because events use it
to name no object.

3.3 Stream entries
------------------

Framing passes objects to the DMA, and the DMA passes them to the scanner, as
64-bit stream entries ``{tag[63:61], aux[60:32], data[31:0]}``. Framing leaves
the positions in ``aux`` at zero and the DMA fills them in. The following
table gives the entry types.

===  ===============  ====================================  =============================================================
Tag  Name             aux                                   data
===  ===============  ====================================  =============================================================
0    ``SE_DATA``      [1:0] number of valid bytes minus 1   bytes, lowest position in [7:0]
1    ``SE_OBJ_GZIP``  byte position of the first byte       object id
2    ``SE_OBJ_ZLIB``  byte position of the first byte       object id
3    ``SE_OBJ_END``   byte position one past the last byte  [7:0] status (``ST_OK``, ``ST_FRAME_LOSS``, ``ST_LINK_DOWN``)
4    ``SE_FLUSH``     0                                     0
===  ===============  ====================================  =============================================================

Only the last ``SE_DATA`` entry of an object can hold fewer than 4 bytes, and
no ``SE_DATA`` entry holds bytes of two objects.

3.4 Staging units and control tokens
------------------------------------

A lane writes its output as 9-bit units into a staging memory of 28,672 units
held in 14 EBR of 512 x 36, four units to a word. The following table gives
the encodings.

=======  ======================================================================  ============
Token    Units                                                                   Size
=======  ======================================================================  ============
literal  ``{0, byte}``                                                           1 unit
match    ``{1, 0, dist_m1[14:8]}``, ``{0, dist_m1[7:0]}``, ``{0, len_m3[7:0]}``  3 units
control  ``{1, 1, type[3:0], 000}`` then the payload as ``{0, byte}``            1 to 9 units
=======  ======================================================================  ============

Here ``dist_m1`` is the distance minus 1 (0 to 32,767) and ``len_m3`` the
length minus 3 (0 to 255). The following table gives the control types and
their payloads.

====  ====================  =======  =======================================================================================
Type  Name                  Payload  Contents
====  ====================  =======  =======================================================================================
0     ``CTL_EOB``           0        end of a block
1     ``CTL_HIT``           1        table slot of the segment reached
2     ``CTL_PASS``          1        table slot of the segment passed
3     ``CTL_MEMBER_START``  0        a good member header was read
4     ``CTL_MEMBER_END``    8        CRC-32 then ISIZE, each little-endian (zlib: Adler-32 as 4 bytes little-endian, then 0)
5     ``CTL_OBJECT_DONE``   0        the last trailer ended exactly at the object end
6     ``CTL_ERROR``         5        status code, then the bit position of the fault, little-endian
7     ``CTL_DICT``          4        DICTID as sent (second release)
====  ====================  =======  =======================================================================================

A lane that starts an object writes ``CTL_MEMBER_START`` after a good member
header, then the literals and matches of the blocks with ``CTL_EOB`` after
each block, then ``CTL_MEMBER_END`` after the trailer. After a trailer it
writes ``CTL_MEMBER_START`` of the next member, ``CTL_OBJECT_DONE`` or
``CTL_ERROR``. A speculative lane starts directly with the block at its
start. A lane stops after ``CTL_HIT``, ``CTL_OBJECT_DONE`` or ``CTL_ERROR``.

3.5 Scan events
---------------

The scanner gives the arbiter one 75-bit event ``scan_event_t`` per segment
or object end, in stream order. The following table gives its fields from
the most significant bit down.

=======  ======  ===========================================================
Bits     Field   Contents
=======  ======  ===========================================================
[74:73]  kind    0 ``EV_SEGMENT``, 1 ``EV_OBJ_START``, 2 ``EV_OBJ_END``
[72:41]  pos     bit position of the block start, object start or object end
[40]     zlib    wrapper of the object (``EV_OBJ_START``)
[39:8]   obj_id  object id (``EV_OBJ_START``)
[7:0]    status  framing status (``EV_OBJ_END``)
=======  ======  ===========================================================

3.6 Segment entries
-------------------

The arbiter keeps the 16 oldest live segments in a register table and the
rest, in stream order, in a queue of 1,024 words of 36 bits in block RAM. The
following table gives one register entry.

=========  =====  ======================================================
Field      Width  Contents
=========  =====  ======================================================
valid      1      entry holds a live segment
seq        16     sequence number, which sets the order among entries
start      32     bit position of the segment start
obj_start  1      1 for the object start segment
zlib       1      wrapper of the object
object     4      index of the entry's object in the object register set
assigned   1      the segment has been given to lane ``seq mod 8``
=========  =====  ======================================================

The slot number of an entry (0 to 15) is only a tag. It is carried by
``tgt_slot`` and by the ``CTL_HIT`` and ``CTL_PASS`` payloads, and it is not
derived from the sequence number (Section 4.2). Object ids, ends and statuses
are held beside the table in an object register set of 16 entries, indexed by
a 4-bit tag. An object holds its tag from its ``EV_OBJ_START`` until it has
been committed and the scanner has closed it, and no object start is taken
while 15 objects are live. Objects start, end and are released in order, so
the live objects are a run of tags that ends at the current one.

A queue word is ``{object[35:32], start[31:0]}``, one word for each segment.
A word whose object differs from the word before it is an object start.
Object ids, ends and statuses never enter the queue. The output
``seg_queue_high`` is a register. It is asserted while the block RAM part of
the queue holds 768 words or more, which leaves out at most three words held
in registers, or while 11 or more objects are live (Section 8.3).

3.7 Commit commands and output queue entries
--------------------------------------------

The arbiter drives the window with 74-bit commands ``commit_cmd_t``
``{op[73:71], count[70:68], mark[67:64], data[63:0]}``, and the window drives
the output queue toward the host with 72-bit entries ``out_entry_t``
``{tag[71:68], count[67:64], data[63:0]}``. The following table gives both.

=====  ===================  =========================================================================================
Code   Name                 Fields
=====  ===================  =========================================================================================
op 0   ``CMD_LIT``          data[31:0] bytes, first in [7:0], count 1 to 4
op 1   ``CMD_MATCH``        data[8:0] length 3 to 258, data[31:16] distance 1 to 32,768
op 2   ``CMD_MARK``         mark is the output queue tag to forward, data as in that entry
op 3   ``CMD_DICT``         data[31:0] SDRAM byte address, length in data[63:32] (second release)
tag 0  ``OQ_DATA``          count 1 to 8 bytes, first in data[7:0]
tag 1  ``OQ_OBJ_START``     data[31:0] object id, data[32] zlib
tag 2  ``OQ_MEMBER_START``  none
tag 3  ``OQ_MEMBER_END``    data[31:0] expected CRC-32 or Adler-32, data[63:32] expected ISIZE
tag 4  ``OQ_OBJ_END``       data[7:0] status, data[63:32] error bit offset from the object's first bit, or 0xFFFFFFFF
tag 5  ``OQ_FLUSH``         none
=====  ===================  =========================================================================================

3.8 Segment trace
-----------------

The arbiter reports the fate of each segment on its trace port, and the
bit-exact model writes the same record. Both produce one text line per
segment, in the order in which commit decides the fates::

  seg <seq> lane <lane> obj <object id, hex8> start <bit offset from the object's first bit> kind <O|S> <start|hit|pass|drop>

Kind ``O`` is an object start and ``S`` a speculative segment. An object
start that commit reaches is ``start``, a segment reached by a hit is
``hit``, a segment passed by the head is ``pass`` and a segment that its
object's end leaves unreached is ``drop``. Drops of one object come in
sequence order, and a segment that arrives after its object has ended is
dropped on arrival (Section 4.5).

4. Speculation and commit
=========================

4.1 Scanner
-----------

The scanner reads the scanner copy of the stream at up to 16 bit positions
(2 bytes) a cycle and never holds the DMA below 180 MB/s. A bit position p
inside an object is a candidate when BTYPE (bits p+1 and p+2) is 2, HLIT (5
bits from p+3) and HDIST (5 bits from p+8) are at most 29, the HCLEN+4 code
length code lengths (3 bits each from p+17) form a complete code, so that the
sum of 2^(7-L) over the nonzero lengths L is 128, and all these bits lie
before the object end. BFINAL can take either value. The fields are those of
the DEFLATE Compressed Data Format Specification version 1.3, section 3.2.7.
A candidate is validated when, decoding the HLIT+257 literal/length and
HDIST+1 distance code lengths, no repeat code 16 starts the list, no repeat
overruns the list, the literal/length code is complete, the distance code is
complete or is a single code of length 1, symbol 256 has a nonzero length and
all bits lie before the object end.

The prefilter tests 16 positions a cycle. It checks BTYPE, HLIT and HDIST,
and it compares the code-length Kraft sum with 128 modulo 256, from running
sums along the stream, without the end test. Every pass of this test is
counted in ``PREFILTER_PASSES``, including the passes whose exact sum is
384, 640, 896 or 1,152, and enters a 32-entry candidate queue in stream
order, which keeps two entries for object markers.

A setup unit takes queued passes in order. It reads HLIT, HDIST, HCLEN and
the code length code lengths from the 4 KB stream buffer, with bits past
the object end read as zero as in the prefilter, rejects a code length code
whose exact Kraft sum is not 128, and assigns the canonical codes,
one symbol a cycle. It hands the tables to one of two decoder threads, which
share one decoder and each decode one code length symbol every two cycles. A
thread rejects as soon as a running Kraft sum exceeds one, or as soon as the
literal/length code can no longer be completed by the lengths still to come,
which are necessary conditions for acceptance and change no verdict. A header
that crosses the object end is rejected at its first symbol. Accepted
candidates are counted in ``VALIDATED``. Results are used in candidate
order.

A pass that finds 30 queue entries taken is dropped and counted as a scan gap
(register ``SCAN_GAPS``), and so is a candidate whose setup or thread would
read a word that the input has overwritten, more than 4,064 bytes behind it.
The candidate waiting for the setup unit is tested on every cycle in the same
way, so a long wait in the queue also ends as a gap. Passes of a prefilter
chunk that finds the 8-entry pass FIFO full are dropped together and counted
as one scan gap. A missed candidate costs only parallelism.

Every object start is a segment (``EV_OBJ_START``, at the object's first bit).
A validated candidate at bit position p becomes a segment (``EV_SEGMENT``)
when p is at least the previous segment start of the same object plus 8 x
``SEG_MIN`` bits. ``SEG_MIN`` is a 24-bit count of bytes with a default of
8,192, and values below 128 are stored as 128 so that a lane never passes
two segment starts in one step
and never needs the burst of the next segment to pass the one before it
(Section 4.6). ``EV_OBJ_END`` follows the last segment of its object.

The scanner also drives ``frontier``, a bit position F such that all events
with ``pos`` below F has been accepted by the arbiter in an earlier cycle and
no such event will follow. F does not decrease.

4.2 Segments, table and lanes
-----------------------------

Segments are numbered n = 0, 1, 2 and so on from reset, and segment n is
always decoded by lane n mod 8. Every segment enters the queue, and the
oldest queued segment moves into the register table when an entry is free.
A segment is assigned to its lane when the lane is idle. Two segments of one
lane can be in the table at once, and the older is always assigned first. A
lane is idle after reset, after its terminal token has been consumed by
commit, and from the cycle after a squash. A segment that commit squashes in
a cycle is not assigned in that cycle. The lane generation (4 bits)
increments at each assignment and each squash.

The arbiter sees a lane's idle flag through the lane link (Section 4.7), so
the flag shows an assignment or a squash only five cycles after the arbiter
issued it. A lane is therefore not offered again for six cycles after its
assignment or squash. The sixth cycle covers a ``tgt_next`` that the lane
sent just before its squash reached it, which then arrives while the lane is
inactive and is ignored.

A table entry is freed when its segment is squashed by a pass, retired when
the head moves on by a hit, or dropped at its object's end. The oldest queued
segment then takes any free slot. The table is therefore not a window of 16
sequence numbers. With slot n mod 16, a head followed by 15 false segments
would leave the 17th queued for ever while the head lane waits at its start
(Section 9.3).

The start of the first queued segment is held in a register. It is loaded in
the cycle in which a segment enters an empty queue, and it is reloaded from
the next queue word in the cycle in which the queue's oldest word moves into
the table. A segment thus reaches the table no earlier than the cycle after
the arbiter takes its event.

4.3 Targets and the hit test
----------------------------

Each lane is given a target: the first live table entry of the same object
whose start lies after the lane's own start and which the lane has not yet
passed (``tgt_valid``, ``tgt_pos``, ``tgt_slot``). The target is held in a
register in the lane's link. It changes only at an assignment, on
``tgt_next``, and, while ``tgt_valid`` is 0, when such an entry enters the
table. A squash of the presented segment does not change it. The arbiter
drives one target bus for all lanes with a load strobe for each, and keeps
each lane's target sequence number and valid flag for its own searches.
Sequence numbers are compared modulo 2^16. The head segment keeps its number
while the head lane passes any count of later segments, so the searches
leave it out, because it is never a target.

Whenever a lane is about to read a block header (BFINAL and BTYPE) at
position q, and ``tgt_valid`` is 1 with ``tgt_pos`` equal to q, the lane
writes ``CTL_HIT`` with the target's slot and stops. A block header follows an
end-of-block code, the data of a stored block and a member header, so the
first block of a member can be a hit. The position after the final block of
a member holds the trailer, which is not a block header, so it cannot be a
hit.

When a lane's position has moved beyond ``tgt_pos`` without reading a block
header exactly there, the lane writes ``CTL_PASS`` with the target's slot and
pulses ``tgt_next`` for one cycle. The test is made at each block header,
before each symbol of a Huffman block, each code length of a dynamic block
header, each byte of a stored block's data and each byte of a member
header's extra, name and comment fields, and once more before the terminal
token for every target below the position of ``CTL_OBJECT_DONE`` or
``CTL_ERROR``. A target at or past an error is dropped, except one inside the
code lengths of a block whose literal/length or distance code is then
rejected, which has already been passed. The symbol loop runs only while the
target lies at least 64 bits ahead, and stored words only while it lies 128
bits ahead, so ``CTL_PASS`` follows exactly the output of the fields that
start at or before ``tgt_pos``. The arbiter keeps presenting the passed target
until its search has found the next one, which can take several cycles, and
then presents it, or sets ``tgt_valid`` to 0 when there is none. A search
for a lane starts from the target that the lane passed, and no other search
for the same lane is started before its result has been loaded, because
that search would find the passed target again. The lane
reads no further field or symbol until ``tgt_pos`` changes or ``tgt_valid``
falls, and then uses only compares registered from the new target, two
cycles later at a block header or before the terminal token and one cycle
later inside a block or member header. A lane that resumes after a fixed
number of cycles is correct only if
the search always ends within them, and otherwise it goes on with the passed
target and can move over the next one.

4.4 Frontier and limit
----------------------

A lane never starts to read a field or a symbol at a bit position at or past
its ``limit_pos``. The arbiter sets ``limit_pos`` to the smaller of two
positions: the object end if ``EV_OBJ_END`` has been accepted, otherwise
``frontier``, and the start of the first queued segment of the same object.
``limit_end`` is 1 only when ``limit_pos`` is the object end. With
``limit_end`` at 0 the lane waits at the limit. With ``limit_end`` at 1 a
field that needs bits at or past the limit is a truncation
(``ST_TRUNCATED``).

The limit keeps each lane behind the segments it has been told of. The
frontier rule ensures that all segment starts below ``limit_pos`` are in the
table or the queue, and the queue bound ensures that it is in the table, so a
lane never moves over a segment start without a hit or a pass. The target
and the limit are computed from the same table contents and the same
frontier sample and are registered together. A register stage added to one
of them must be added to the other, and both pass the same two link stages
(Section 4.7).

The frontier reaches the arbiter two cycles late. An event that the scanner
has handed over is held in one register until the arbiter takes it, and the
frontier may already count it, so the limit of the current object also stops
at the held event. The arbiter forms every limit from two shared buses. The
first carries the limit of the open object. The second carries a segment
start at an assignment, else an object end for one waiting lane, else the
start of the first queued segment. A lane loads from one of them on its own
strobe. When an object's end is taken, its lanes keep their last limit with
``limit_end`` at 0, which is never past the end, until the end is read from
the object registers for them one lane at a time. A lane that misses its
value for a cycle keeps an older, lower limit and only waits longer.

4.5 Commit
----------

Commit acts only on the head segment's lane and takes one token a cycle: up
to four literals (``CMD_LIT``) or one match (``CMD_MATCH``). Control tokens can
take several cycles. A hit makes the named segment the new head. A pass
squashes the named segment, frees its entry and idles its lane. Tokens of a
lane that is not at the head stay in its staging until it becomes the head,
because its own start can still prove wrong.

Only the head lane's link is enabled to send units. It takes every unit its
lane shows, up to four, and sends them as one group for each credit. The
arbiter keeps the groups in a receive queue of 16 places and returns a
credit whenever a group moves into its 8-unit buffer, whose four oldest
units the token decode reads. With 8 credits and a loop of 5 cycles a group
can arrive every cycle. A group moves as a whole, using the places that the
same cycle's take frees, so runs of four literals and runs of matches both
commit one token a cycle. Nothing follows a hit or a terminal token in a
lane's units, and after a match that reaches too far the rest of the squashed
head lane's units arrive while no head runs and are dropped.

Commit keeps a per-member output count that saturates at 32,768, resets at
``CTL_MEMBER_START`` and, in the second release, is preset to the dictionary
length at ``CTL_DICT``. A match whose distance exceeds the count ends the
object with ``ST_DIST_TOO_FAR`` before any byte of that match is written.

When the head is an object start, ``OQ_OBJ_START`` goes out first.
``CTL_MEMBER_START`` and ``CTL_MEMBER_END`` become ``OQ_MEMBER_START`` and
``OQ_MEMBER_END``. ``CTL_OBJECT_DONE`` becomes ``OQ_OBJ_END`` with the
object's framing status, and ``CTL_ERROR`` becomes ``OQ_OBJ_END`` with its
code, except that ``ST_TRUNCATED`` in an object that framing closed with
``ST_FRAME_LOSS`` or ``ST_LINK_DOWN`` reports the framing status. The object's
other segments are then dropped, including one accepted in the same cycle,
and later segments of that object are dropped when they arrive, up to its
``EV_OBJ_END``.

4.6 Lane reads
--------------

A lane reads 64-byte bursts into a 2 KB input buffer. It requests a burst
only when the buffer has room for it and the whole burst lies below
``limit_pos``, or when ``limit_end`` is 1 and the burst starts before the
object end. Bytes at or past ``limit_pos`` may not yet be in SDRAM, so a
burst that straddles the limit is not read early. The DMA forwards a word to
the scanner copy only after it has issued the ring write of that word, so the
frontier never runs ahead of the SDRAM contents.

A lane therefore waits at the start of the burst that holds its limit. When
the limit is the start of the first queued segment, the head lane must still
pass its last table segment before that burst, or the queued segment never
enters the table. A target is passed at most 25 bytes beyond its start (an
end-of-block code, the trailer and a member header with FEXTRA and FHCRC
lie between two pass tests), and the next segment's burst starts at least ``SEG_MIN`` - 63 bytes
after it, so the ``SEG_MIN`` floor of 128 bytes keeps the two apart. The
protocol model, whose segments are closer than a burst, deadlocks with this
rule. It passes when a lane may also read the burst that holds its limit and
treats the bytes at or past the limit seen at the request as absent, reading
that burst again when it needs them. Either rule is allowed.

Read data is broadcast to all lanes, 16 words a burst. The DMA serves each
lane's requests in order, so stale data for a lane always arrives before the
data of its next generation. A lane counts the bursts that it has handed to
its link and whose last word has not arrived. At each assignment and squash
all of them become stale, and the lane drops the words of its id until that
many bursts have ended. It takes the words after them. The generation that
travels with a burst is not used to select words, because a request can wait
in the link, the read request FIFO or the DMA for longer than the 4-bit
generation takes to wrap. Ring writes have strict priority over
lane reads, with at least 125 MB/s for writes whenever they wait, and among
reads the head lane comes first. The DMA issues a read only when the read data
FIFO has room for all 16 words. A lane stalled on full staging stops
fetching, and once it knows its stop point it fetches at most one burst past
it.

The arbiter releases ring space in whole bursts and only forward
(``ring_release``). The release jumps to the burst that holds the start of
each new head segment, and then steps one burst a cycle while it lies more
than 34 bursts behind the latest read that the head lane made in its present
generation. The link marks a request that it held across a step of the lane's
generation as stale, and such a request is served but never counts as a
lane's latest read. A lane holds at most 2 KB of requested and unread input, so every
burst that the head lane still needs, in flight or not, lies above the
release, and every segment that can still commit starts at or after the head
lane's decode position. A lane whose segment the head lane has moved past may
read released bytes, because that segment is passed or dropped before any of
its units commits. While the head lane waits for input the ring therefore
still holds up to 35 bursts behind its latest read, the part of a burst
below the frontier and the bytes that the scanner holds behind the frontier,
at most about 2.6 KB in all (2,176, 127 and 294 bytes). ``PAUSE_ON`` and ``PAUSE_OFF`` values below 4,096 are stored as 4,096, so
that PAUSE is released once the head lane waits for input, whatever the
registers were written with (Interface Section 5.1).

The lane's read requests pass its link. The link holds one request and
raises a want, the arbiter grants one lane at a time, head lane first and
then round robin, and the granted link sends the burst and generation for
one cycle, which the arbiter passes to the read request FIFO. A grant waits
until the previous request has arrived and left, about six cycles, far
below one burst of read data.

4.7 Lane links and input stages
-------------------------------

Each lane reaches the arbiter through a link (``arb_lane_link``, instance
``g_lane[l].u_link`` beside ``g_lane[l].u_lane``) that is placed in the
lane's rectangle. Every signal between a lane and the arbiter leaves a
register on one side, crosses the die and lands in a register on the other,
with no logic between. The scanner's outputs land in registers at the
arbiter in the same way. The following table gives the stages and the cycles
that each adds over a direct connection.

==============================================  ==========  ===================  =====
Bus                                             Direction   Registers            Added
==============================================  ==========  ===================  =====
assignment, squash, target, limit               to lane     arbiter, 2 in link   2
unit enable, unit credit, read grant            to link     arbiter, 1 in link   1
idle, ``tgt_next``, unit groups, read request   to arbiter  1 in link, arbiter   2
``ev``, ``ev_valid``, statistics pulses         to arbiter  arbiter              1
``frontier``                                    to arbiter  2 at arbiter         2
``ev_ready``                                    to scanner  arbiter              0
==============================================  ==========  ===================  =====

``ev_ready`` is a register that is high for one cycle at a time, and only
while the arbiter holds no event, so an event handed over in that cycle
always finds the holding register free when it lands in the next. The
scanner can hand over at most one event in four cycles. The window and the
commit arbiter share the middle of the die, so the commit commands are not
staged. The read data to the lanes, the read requests to the DMA and the
output queue to the host are staged at the top level.

5. Objects and framing
======================

Framing applies the rules below in ``mem_clk``, in this order of precedence,
to each storage frame that passed the checks of Section 3.2.

1. A FIRST frame with offset 0 opens an object (``SE_OBJ_GZIP`` or
   ``SE_OBJ_ZLIB``). An object that is still open is first ended with
   ``ST_FRAME_LOSS``.
2. A frame of the open object whose offset equals the bytes received so far
   appends its payload. Any other offset ends the object with
   ``ST_FRAME_LOSS``, and that frame is discarded and counted in
   ``FRAMES_DISCARDED``.
3. A LAST frame ends the object with ``ST_OK`` after its payload. FIRST and
   LAST together make a one-frame object.
4. A non-FIRST frame of another object ends the open object with
   ``ST_FRAME_LOSS`` and is then handled by rule 6.
5. When no frame of the open object arrives for ``OBJECT_TIMEOUT`` cycles of
   ``mem_clk``, the object ends with ``ST_FRAME_LOSS``. The counter is held at
   zero while the card's own PAUSE is in force and restarts from zero when it
   ends.
6. A non-FIRST frame of an object that is not open is discarded silently
   (``FRAMES_DISCARDED``) when its id equals the id of the last object that
   was ended early (``ST_FRAME_LOSS`` or ``ST_LINK_DOWN``). Otherwise it
   opens that object and ends it at once with ``ST_FRAME_LOSS``, with no data,
   and its id becomes the remembered id.
7. After a decode pipeline flush, non-FIRST frames are discarded silently
   until the next FIRST frame.

Objects arrive one after another and are not interleaved. An object's
stream ends at its end position, which is the end of input for the scanner
and the lanes. A FIRST frame with a nonzero offset ends an open object as
in rule 1 and is then handled by rule 6.

6. Errors
=========

An error ends its object. Nothing of the object past the fault reaches the
host, and the following objects continue. The table below gives each status
code, where it is found and the exact point at which the object's output
stops. A bit position is that of the first bit of the faulty field or symbol,
and the OBJECT_END packet reports it as an offset from the object's first
bit.

====  ======================  ========  ============================================================================================================================
Code  Name                    Found by  Output stops
====  ======================  ========  ============================================================================================================================
0x00  ``ST_OK``               none      after the last member
0x01  ``ST_FRAME_LOSS``       framing   after the last symbol that lies wholly before the received end
0x02  ``ST_LINK_DOWN``        framing   after the last symbol that lies wholly before the received end
0x03  ``ST_FLUSH``            framing   at the flush, and the host sees ``EVT_FLUSH``, not an OBJECT_END
0x10  ``ST_BAD_HEADER``       lane      at the member header (ID1, ID2, CM, reserved FLG bits, zlib CMF/FLG) or at input after a trailer that is not a member header
0x11  ``ST_BAD_HCRC``         lane      at the member header
0x12  ``ST_BAD_BTYPE``        lane      at the block header with BTYPE 3
0x13  ``ST_BAD_STORED_LEN``   lane      at the LEN field of the stored block
0x14  ``ST_BAD_CL_CODE``      lane      at the block header
0x15  ``ST_BAD_REPEAT``       lane      at the repeat code
0x16  ``ST_BAD_LITLEN_CODE``  lane      at the block header
0x17  ``ST_BAD_DIST_CODE``    lane      at the block header
0x18  ``ST_BAD_SYMBOL``       lane      at the symbol
0x19  ``ST_TRUNCATED``        lane      at the field that needs bits at or past the object end
0x1A  ``ST_DIST_TOO_FAR``     commit    before the first byte of the match
0x1B  ``ST_BAD_CRC``          bridge    at the member end, and no later data of the object is sent
0x1C  ``ST_BAD_ISIZE``        bridge    at the member end, and no later data of the object is sent
0x1D  ``ST_BAD_COUNTS``       lane      at the block header (HLIT or HDIST above 29)
0x20  ``ST_BAD_ADLER``        bridge    at the member end (second release)
0x21  ``ST_NO_DICT``          commit    at the dictionary token (second release)
====  ======================  ========  ============================================================================================================================

Inside a block, a length or distance symbol with its extra bits, BFINAL with
BTYPE (3 bits), and LEN with NLEN (32 bits) are each one field. HLIT, HDIST
and HCLEN are three fields, read in that order, and each count is checked
before the next field is read, so a truncation inside extra bits is reported
at the symbol and ``ST_BAD_COUNTS`` at HLIT wins over a truncation at HCLEN.

The lane reports the first fault it meets. A stream that zlib rejects is an
error in the lane and in the model, and a stream that zlib accepts decodes.
After the last member's trailer, input that remains must begin a valid member
header, and trailing zero bytes are an ``ST_BAD_HEADER``. The distance code
rules follow zlib: a block whose distance lengths are all zero is legal, and
any distance symbol in it is ``ST_BAD_SYMBOL``, and one that would start at
the object end is ``ST_TRUNCATED``, because every symbol needs at least one
bit.

A CRC-32 or ISIZE mismatch is found only when the member's data has already
been sent. The bridge then sends MEMBER_END with the mismatch status, drops
all further DATA and MEMBER_END packets of the object, and sends OBJECT_END with
``ST_BAD_CRC`` or ``ST_BAD_ISIZE`` in place of the status from commit.
CRC-32 is the one of the GZIP file format specification version 4.3,
section 8.

7. Link loss and domain resets
==============================

7.1 Link loss and relink
------------------------

A pulled cable stops ``rgmii_rxc``. A toggle flip-flop on ``rgmii_rxc``, free
running and outside the receive reset, is sampled in ``mem_clk`` by the link
watchdog. When the watchdog sees no edge for 134 ``mem_clk`` cycles it holds
the ``rx_clk`` domain in reset and starts the sequence below.

1. ``EVT_LINK_DOWN`` goes to the host at once. It names the object that
   framing will have open once it has applied every frame already checked
   and committed to the frame buffer, or 0xFFFFFFFF when that leaves no
   object open. A frame is committed at the sixth rising edge of
   ``rgmii_rxc`` after the edge that sampled its last byte. A frame whose
   clock stops within two rising edges of that edge is the partial frame
   being received, and it is dropped. One whose clock stops at the third to
   fifth edge is committed at the sixth edge counted after the clock
   returns, so its object can start before ``EVT_LINK_UP``.
2. Framing drains the checked frames from the buffer and applies the rules
   of Section 5 to them as usual, so their payload is delivered. The
   timeout of rule 5 does not act from the detection until step 3.
3. Once framing has applied the last frame committed before the loss, the
   open object, which is the one named in step 1, ends with
   ``ST_LINK_DOWN``.
4. A counter on ``rgmii_rxc`` is held at zero while the watchdog sees the
   clock as lost and counts from zero once it sees edges again. When it
   has counted 1,024 cycles the watchdog releases the receive reset and
   sends ``EVT_LINK_UP``. This does not wait for steps 2 and 3, because
   framing counts the frames committed before the loss and ends the object
   after exactly those, ahead of any frame received after the relink. No
   other domain is reset.
5. Frames of the object ended by link loss are discarded by rule 6 of
   Section 5, and the next FIRST frame starts a new object.

A frame that starts on the line before the receive reset is released is
lost, so a sender that resumes within about 8.3 us of the clock's return
can lose its first frame. A second loss that is detected before step 3 of
the first has been reached is handled once step 3 is done, so its
``EVT_LINK_DOWN`` is delayed by the rest of that drain.

The receive side can name the object before the drain, because it applies
the open and end part of the object rules to each storage frame that it
commits, with the same checks of address, type, version and length that
framing makes. It records the open object's id and the number of frames
committed since that object's first frame. The record is kept through a
receive reset and cleared by the decode pipeline reset and while the
watchdog holds the receive side. Only framing's timeout can end an object
without a frame, and the receive side cannot see it. The watchdog therefore
names the recorded object only when framing holds an object open after the
frames that it has applied so far, or when the recorded object's first frame
is among the frames that framing has not yet applied. It reads the record
only after the clock has been stopped for 1 us, so the record is stable. The
setting of ``MAC_ADDR_LO`` and ``MAC_ADDR_HI`` reaches the receive side a
few cycles after framing, and a change made while checked frames wait in
the buffer can make the two disagree for those frames.

The host sees the following, in this order:

1. ``EVT_LINK_DOWN`` naming object X, between two packets.
2. The remaining packets of objects received whole before the loss, and any
   DATA packets and MEMBER_END packets of X that its drained frames
   complete, as commit reaches them.
3. The OBJECT_END of X with ``ST_LINK_DOWN``, or with the status of an
   error that commit finds earlier in X (Section 4.5).

``EVT_LINK_UP`` can come anywhere after ``EVT_LINK_DOWN``, also before
items 2 and 3. ``EVT_LINK_DOWN`` always precedes the OBJECT_END of X,
because the event is queued toward the host before framing writes the end
of X, and the bridge sends a waiting event ahead of every object packet.

The bounds of the sequence are derived in the following table for the host
reading continuously. The drain assumes that framing reads one two-byte word
of the frame buffer a ``mem_clk`` cycle and that ring writes are not held by
a full ring.

=========================================  ==================================  ===========
Step                                       Arithmetic                          Bound
=========================================  ==================================  ===========
detection                                  (134 + 3) cycles x 7.5 ns           1.03 us
naming and event into its crossing         5 cycles x 7.5 ns                   0.04 us
event crossing to the host                 16-entry FIFO, a few cycles         0.1 us
event waits for the packet being sent      256 words x 10 ns                   2.6 us
EVT_LINK_DOWN after the last receive edge  sum                                 3.8 us
drain of the frame buffer                  bytes held / 2 bytes x 7.5 ns       0 to 46.1 us
end of X after the last receive edge       detection and drain                 1.0 to 47.1 us
receive reset released after the return    (1,024 + 8) x 8 ns + 10 x 7.5 ns    8.3 us
=========================================  ==================================  ===========

The return counts from the first edge of ``rgmii_rxc``. The 8 receive
cycles and 10 memory cycles are the synchronizers and registers between the
clock's return and the release. ``EVT_LINK_UP`` follows the release by the
event crossing and at most one packet (2.7 us). The target for
``EVT_LINK_DOWN`` is 10 us after the last receive edge, and it is met
whatever the frame buffer holds.

The watchdog's clock detection, the relink count, the hold and the link
flag take the register reset of Section 7.2 and not the decode pipeline
reset. A flush therefore neither holds the receive side nor starts a new
relink count, and a loss detected just before a flush is still reported,
naming no object. The relink toggle has no reset, so the watchdog ignores
its edges for three ``mem_clk`` cycles after the register reset, until the
synchronizer and the previous value both hold it.

7.2 Reset of one domain alone
-----------------------------

Each domain has one reset synchronizer with asynchronous assertion and
synchronous release. The following table gives the sources.

========  =====================================================
Domain    Reset sources
========  =====================================================
rx_clk    board reset, ``DOMAIN_RESET`` bit 0, link watchdog
tx_clk    board reset, PLL A not locked, ``DOMAIN_RESET`` bit 1
mem_clk   board reset, PLL B not locked, ``DOMAIN_RESET`` bit 2
dec_clk   board reset, PLL C not locked, ``DOMAIN_RESET`` bit 3
host_clk  board reset, ``host_rst_n`` low
========  =====================================================

The MAC's register block in ``mem_clk`` (``MAC_ADDR_LO``, ``MAC_ADDR_HI``,
``OBJECT_TIMEOUT`` and the PHY management port) has a reset of its own,
asserted by the board reset and by PLL B losing lock and by nothing else. It
is separate from the framing state, so these settings survive a decode
pipeline flush and a reset of any single domain. The interface specification
gives the reset of every register (Section 5.2).

A reset of ``mem_clk`` or ``dec_clk`` is a decode pipeline reset, which is
synchronized separately into framing, the DMA and the ring (``mem_clk``) and
into the scanner, arbiter, lanes and window (``dec_clk``). The SDRAM
controller itself is reset by ``mem_clk``'s reset only. The following table
gives what a reset of each domain alone does to objects in flight.

========  ======================================================================================
Domain    Effect
========  ======================================================================================
rx_clk    The frame being received is lost, and committed frames are delivered. The receive
          clock keeps running, so there is no ``EVT_LINK_DOWN``. ``EVT_LINK_UP`` is sent when
          the watchdog sees the reset end, four ``mem_clk`` cycles after ``rx_clk`` leaves it.
          A later frame of the open object arrives at an unexpected offset and ends it with
          ``ST_FRAME_LOSS`` by rule 2 of Section 5.
tx_clk    PAUSE frames stop, and a PAUSE frame being sent is cut short (the partner drops it for
          its FCS). The PAUSE request is sent again after the reset when it is still asserted.
          No data is lost.
mem_clk   Decode pipeline flush. Every object without an OBJECT_END is ended by ``EVT_FLUSH``,
          a partly built DATA packet and every packet not yet started are dropped, objects
          staged in the ring are discarded, and
          framing discards non-FIRST frames until a FIRST frame. The SDRAM keeps its
          initialization and CKE stays high; the controller repeats only the precharge, two
          refreshes and the mode register. The mem counters and the DMA's settings return to
          their reset values. ``MAC_ADDR_LO``, ``MAC_ADDR_HI``, ``OBJECT_TIMEOUT`` and the PHY
          management port keep their state. ``phy_rst_n`` follows the board reset alone, so the
          PHY and its link stay up. The receive side leaves reset four ``rx_clk`` cycles after
          the pipeline, so a frame whose preamble starts in the first receive cycle after the
          reset is received. ``EVT_LINK_UP`` is sent as the reset ends when the link is up.
dec_clk   Decode pipeline flush as for ``mem_clk``, without the SDRAM power-up. ``SEG_MIN``
          and the dec counters return to their reset values. Framing is part of the decode
          pipeline, so the receive counters return to 0 too, while ``MAC_ADDR_LO``,
          ``MAC_ADDR_HI``, ``OBJECT_TIMEOUT`` and the PHY management port keep their state.
          The receive side and ``EVT_LINK_UP`` behave as for ``mem_clk``.
host_clk  The bridge and its packet output restart. The output queue is cleared, and the bridge
          discards output queue entries up to the next ``OQ_OBJ_START``, so the object in
          progress gets no OBJECT_END. While the host domain is in reset the queue accepts no
          entry, so the decode pipeline waits on it.
          Events queued from ``mem_clk`` are lost. ``DOMAIN_RESET`` returns to 0, which releases
          any domain held in reset by it.
========  ======================================================================================

No port accepts a transfer while the logic behind it is in reset. Register
accesses during and after a domain reset are answered as Interface Section
9.1 gives.

8. Budgets
==========

8.1 Rates
---------

The input rate is the requirements' 118 MB/s. A full storage frame carries
1,484 payload bytes in 1,538 bytes on the wire (preamble 8, Ethernet header
14, storage header 16, FCS 4, gap 12), which gives at most 120.6 MB/s at
125 MB/s. The following table derives the main margins again.

===================  ===========================================  ============================================  ======
Resource             Capacity                                     Load                                          Margin
===================  ===========================================  ============================================  ======
SDRAM                32 bits x 133.33 MHz = 533 MB/s, 373 at 70%  118 write + 118 read + 18 reread = 254 MB/s   1.47
SDRAM, worst reread  373 MB/s                                     118 + 118 + 118 = 354 MB/s                    1.05
Host bridge          32 bits x 100 MHz = 400 MB/s                 320 MB/s plus one header in 256 words (0.4%)  1.25
Commit               90 M tokens/s, 8 bytes a cycle = 720 MB/s    64 M tokens/s at 320 MB/s (5 bytes a token)   1.4
Scanner              2 bytes x 90 MHz = 180 MB/s                  125 MB/s at line rate                         1.44
Validator symbols    2 threads x 45 M code length symbols/s       up to 37 M symbols/s on stored text           2.41
Validator cycles     2 threads x 90 MHz = 180 M cycles/s          up to 95 M cycles/s on stored text            1.90
===================  ===========================================  ============================================  ======

The validator rows come from the model's scanner cycle view (``scan()`` in
``model/cheju_model/scanner.py``) on the corpora of Section 8.4 at 118 MB/s,
working tree of 2026-12-20, 22:40 UTC. Early rejection leaves 22 to 38 code
length symbols per decoded candidate, and stored_heavy is the heaviest load.
A thread cycle count adds 12 cycles per candidate to two cycles per symbol.
On the other corpora the cycle margin is 2.35 (fixed_only) to 2.79, and the
setup unit's margin is 2.43 (stored_heavy) to 4.49. Stored hex-like text,
which the rate table does not contain, needs 70 M symbols/s (a 4 MB hexdump
stored by gzip at level 0), and its cycle margin of 1.18 is below 1.6.

The reread load of 18 MB/s is 15% of the input, an estimate that covers
squashed segments and one burst past each stop point. The model measures 0.2%
to 1.1% on compressed corpora and 29% when a gzip file is stored inside gzip
(Section 8.4). In the worst case each false segment reads its whole staging
and rereads approach the input rate, which is the second SDRAM row. Ring
writes come first, so such data decodes more slowly and no input is lost.

The lanes set the rate on large blocks. A lane that is not at the head stops
when its staging is full, and the head lane then decodes the rest of its
segment alone. For segments of T units and S units of staging, eight lanes
are limited to about the single-lane rate times T / (T - S). The following table
applies this bound with S = 28,672 to the units per block and single-lane
rates that the model measures with the RTL lane's cycle costs (Section 8.4),
against the model's own eight-lane figure.

=============  ======  ===========  ==================  =====  =====
Corpus         T       T / (T - S)  One lane in (MB/s)  Bound  Model
=============  ======  ===========  ==================  =====  =====
text_l1_m9     88,764  1.48         79                  116    119
text_l6_m9     71,259  1.67         87                  145    146
csv_l6_m9      75,107  1.62         85                  138    140
hexdump_l6_m9  68,988  1.71         79                  135    137
=============  ======  ===========  ==================  =====  =====

The model lies 1% to 3% above the bound, because the block size and the
single-lane rate vary from block to block and the bound takes their averages.

8.2 Staging depth
-----------------

The requirements give each lane 13 EBR and 16 KB of staging, and they also
require 320 MB/s of output at 2.7:1, which is 118 MB/s of input. The two
figures contradict each other, and the external rate is kept. With 16,384
units the bound of Section 8.1 gives 79 x 88,764 / 72,380 = 97 MB/s on
text_l1_m9 and 87 x 71,259 / 54,875 = 113 MB/s on text_l6_m9, so both miss
the line rate. With 28,672 units the bounds are 116 and 145 MB/s, and the
model gives 119 and 146 MB/s, so text_l1_m9 keeps up with a margin of only
1.01 before any SDRAM latency. The staging therefore holds 28,672 units of
9 bits, which is 258,048 bits or exactly 14 EBR of 512 x 36. The lane keeps 3 EBR for its input buffer and tables, so
it takes 17 EBR instead of 13, and the design takes 172 EBR instead of 140.

8.3 Segment queue and PAUSE
---------------------------

The 16-entry table cannot hold a large backlog. When the host stops reading
for 20 ms, 2.4 MB arrives, and with 1 KB objects 115 objects start every
millisecond, each taking one queue word for its start segment. The queue
asserts ``seg_queue_high`` at 768 words, which is about 6.7 ms of 1 KB
objects, and the DMA then requests PAUSE. A PAUSE takes effect within about
30 us (one frame being sent by each side and the crossings), during which
about 3.5 KB arrives, or 4 objects (4 words), well inside the 256 words
left. Lanes are limited at the first queued segment of their object
(Section 4.4).

Small objects reach the object limit of Section 3.6 long before the queue
fills. Every object holds a tag until it has been committed, so while the
host stops reading, 15 objects of 1 KB are live after about 15 KB and the
arbiter stops taking scanner events with the queue nearly empty. Without a
PAUSE the scanner would then hold the staging DMA until the frame buffer
overflows, so ``seg_queue_high`` is also asserted while 11 or more objects are
live. The four tags left take the 4 objects of 1 KB that arrive before the
PAUSE takes effect. Smaller objects stop the scanner for the rest of that
time, and the frames that arrive meanwhile wait in the 12 KB frame buffer,
which holds the 3.5 KB. The mark can also be reached while the host reads at
full rate and many small objects are in flight, and PAUSE then slows the
sender. How often that happens has not been measured.

The object timeout counter is held at zero while the card's own PAUSE is in
force, so a PAUSE cannot end a healthy object.

8.4 Measured rates
------------------

The model's lane costs are those of the RTL lane. The script
``tests/unit/model/lane_cycles.py`` builds the lane alone with Verilator,
returns its read data four cycles after each request with no gaps and drains
its staging every cycle, so that only the decoder's own cycles count. It
decodes nine streams built to isolate the token classes, checks that the lane
writes the model's units, and matches the cycle of each output unit to the
model's tokens. Symbol-loop tokens leave the lane four units at a time, so
their costs are fitted by least squares over runs of 48 tokens, and the other
tokens are timed alone. The table below gives the cycles measured on the
reworked lane (``python3 tests/unit/model/lane_cycles.py --rtl`` with the
lane sources of 2026-12-20 at 23:54 UTC, run at 23:58 UTC) and the costs that
the model uses. Added cycles are those of a longer code over the same token
with root codes.

=====================================  =======  ============  =======
Token                                  Count    RTL (cycles)  Model
=====================================  =======  ============  =======
literal, code of 7 bits or less        125,208  1.00          1
literal, code of 8 or 9 bits           27,052   2.00          2
literal, code of 10 to 15 bits         1,335    12.88         13
match, codes of 7 bits or less         27,365   2.00          2
length code of 8 or 9 bits, added      821      1.12          1.1
distance code of 8 or 9 bits, added    241      1.96          2
length code of 10 to 15 bits, added    41       11.57         12
distance code of 10 to 15 bits, added  63       11.84         12
end of block                           72       1.29          1.3
end of block, code over 7 bits         58       4.17          4.2
stored data, a byte                    29,952   0.25          0.25
stored block header                    41       12.82         13
fixed block header, tables built       3        1,189.6       1,189
fixed block header, tables kept        39       9.00          9
dynamic block header                   89       1,740.8       1,740.3
member header of 10 bytes              25       31.00         31
trailer                                51       37.84         38
OBJECT_DONE                            9        5.00          5
lane start                             9        15.00         15
=====================================  =======  ============  =======

Codes of 8 and 9 bits are read from the lane's second-level table, and longer
codes are found by a canonical search. A member header takes one cycle plus
three a byte on every measured header of 10 to 119 bytes. The dynamic block
header is the table build, which fits 563 cycles plus 2.14 a code-length code
length, 4.99 a code-length symbol, 3.13 a code length and 0.95 a nonzero code
length with a mean error of 0.1% over the 89 blocks, and the model charges
that formula. Every stream's total is within 0.2% of the model's. PASS, HIT,
ERROR and DICT tokens were not measured and are charged one cycle. The lane
start depends on the read latency, and the SDRAM latency is not modelled. The
same script run on the lane before the rework fails, with 10.6 cycles for a
literal of 8 or 9 bits and 5.2 times the model's cycles on the fixed-Huffman
stream.

With these costs the model gives the rates below at a 90 MHz decode clock
(``python3 -m cheju_model report build/cases --jobs 3 --out
build/model/report.rst``, working tree of 2026-12-20 at 23:49 UTC). Eight
lanes take input as fast as the scanner, and the line columns take it at
118 MB/s. Rates are in MB/s, and the limit is the input port where eight
lanes keep up with the line.

====================  =====  ===========  ========  =========  =======  ========  ============  =====
Corpus                Ratio  One lane in  Eight in  Eight out  Line in  Line out  SDRAM margin  Limit
====================  =====  ===========  ========  =========  =======  ========  ============  =====
csv_l6_m9             2.66   85           140       372        117      313       1.58          port
hexdump_l6_m9         2.14   79           137       294        117      251       1.58          port
literal_l6_m9         1.32   66           179       235        118      155       1.58          port
multi_member_literal  1.31   61           179       236        118      155       1.57          port
stored_gzip_inside    1.00   360          180       180        118      118       1.38          port
stored_heavy          1.00   360          180       180        118      118       1.58          port
fixed_only            2.20   96           96        212        96       212       1.58          lanes
text_l1_m9            2.30   79           119       274        117      270       1.58          port
text_l6_m9            2.69   87           146       393        117      316       1.58          port
text_l9_m9            2.70   86           145       393        117      317       1.58          port
====================  =====  ===========  ========  =========  =======  ========  ============  =====

The previous table (2026-12-20 at 16:24 UTC) came from costs that were
assumed, not measured. A table build took 256 cycles plus one for each
code-length code length, code-length symbol and code over 7 bits, a symbol
took one cycle more for each code over 7 bits, and a header or trailer took
one cycle a byte. The following table lists the rates that changed by more
than 1 MB/s.

====================  ===================  ===================
Corpus                One lane in, before  Eight in, before
                      and after            and after
====================  ===================  ===================
csv_l6_m9             89, 85               143, 140
hexdump_l6_m9         85, 79               145, 137
literal_l6_m9         69, 66               179, 179
multi_member_literal  67, 61               179, 179
text_l1_m9            86, 79               127, 119
text_l6_m9            95, 87               146, 146
text_l9_m9            95, 86               146, 145
====================  ===================  ===================

Most of the loss is the table build, which takes about 1,740 cycles instead of
about 325, so corpora with small blocks lose the most in one lane. The
distance codes of 8 and 9 bits and the codes of 10 bits and more add to it on
hexdump_l6_m9. Eight lanes lose 8 MB/s on text_l1_m9 and hexdump_l6_m9, whose
lanes wait at full staging, and little elsewhere. fixed_only is unchanged,
because its literal codes of 8 and 9 bits cost two cycles in both models. The
reread on stored_gzip_inside falls from 31.0% to 29.1% of the input, because
false segments reach less of their data before they are squashed.

On the literal-heavy corpus the input port is still the limit, as required,
and so it is on every corpus except fixed-only streams, which give no
candidates and run at one lane's rate with PAUSE holding the sender.
text_l1_m9 keeps up with the line with a margin of only 1.01 at eight lanes.
The scanner's cycle view of the working tree of 2026-12-20, 22:40 UTC,
counts 1,587 scan gaps on stored-heavy data when the scanner runs at 2 bytes
a cycle and 104 at line rate, and none on the other corpora. Every one of
them is a false candidate, because stored text carries no block header. The
model's rates have no SDRAM latency, so they are upper bounds, and
full-length Verilator runs of the RTL have not been made with the reworked
lane.

8.5 Lane cycles and size
------------------------

A lane decodes one symbol a cycle while its code and extra bits fit the
7-bit root table. Its table read, the shift of its bit window and the
position update all take place in that cycle. The following table gives the
cycles of each step, counted from the RTL (working tree of 2026-12-20). The
working tree of 2026-12-21 takes the same cycles in every class of the
measurement of Section 8.4.

======================================================  ================================
Step                                                    Cycles
======================================================  ================================
literal, length or distance with a code of 1 to 7 bits  1
code of 8 or 9 bits without extra bits                  2
code of 8 or 9 bits with extra bits                     3
code of L = 10 to 15 bits                               about L + 2
stored block data                                       1 for each 4 bytes
unit of a control token                                 1
byte of a member header or trailer                      3
======================================================  ================================

A fixed-Huffman literal of 8 bits therefore takes two cycles. A Verilator
run of one lane on 20,000 such literals took 41,216 cycles, where the lane of
commit ``84980b1`` took 205,692. The model charges the cycles measured on
this lane by ``tests/unit/model/lane_cycles.py`` (Section 8.4).

Out of context a lane packs into 5,027 TRELLIS_COMB cells (3,945 LUT4,
255 carry cells and 67 LUT RAM blocks of 16 x 4, with 737 PFUMX and
52 L6MUX21), 1,565 flip-flops and 17 EBR, 27 cells over its budget of 5,000
(``flow/ooc/lane_synth.ys``, lane RTL of commit ``8e921eb``). The selects of
the symbol loop use the slice multiplexers. With the loop in a box of its
own, found on the netlist by ``flow/ooc/lane_region.py``, the lane reaches
106.6 to 118.4 MHz in three of its rectangles on seeds 1 to 4 (commit
``b3dc0ba``), short of the 120 MHz asked of a unit. Within 64 bits before
the limit or a target the symbols are taken one at a time, and within 128
bits before a target the stored bytes, one every three cycles. Every
output except the three statistics outputs comes straight from a flip-flop.

9. Protocol models
==================

9.1 Models
----------

The ordering and replay rules were model-checked in Murphi before the
arbiter RTL was written. ``formal/run.sh`` builds both models with rumur,
compiles them with ``cc -O2 -mcx16`` and fails on any error, on a run longer
than 5 minutes or on a missing tool. The segment protocol model
(``formal/segment_protocol.m``) has framing and the DMA, the scanner, the
arbiter, the lanes and commit exchange messages in any interleaving, and a
message that a state does not expect is an error. The arbiter pipeline model
(``formal/arbiter_pipeline.m``) steps the arbiter's tables, the lanes and
commit one ``dec_clk`` cycle at a time with registered outputs, and with only
the stalls that this specification states. It has the lane links with one
register stage each way, the event that the arbiter holds before taking it,
and a queue that every segment passes.

The first object of both models has eight units: a wrapper header, three
block headers, three data units and a trailer. Its candidates are the object
start, two true block starts and one false start at a data unit, so two lanes
share four segments. The protocol model adds a second object of four units
whose start is a fifth segment. The segment table is reduced to 2 entries in
the protocol model and 3 in the pipeline model, with a queue of 1, so that
segments wait in the queue and two segments of one lane meet in the table.
Reads are bursts of two units. A lane that starts at the false position may
emit garbage, stop on an error or report a hit at any target. In the
pipeline model the arbiter's search for a lane's next target ends in any
later cycle, and an input that cannot change the next state is tried only
at its idle value. Each model
runs four streams, with the false start at either data unit and with or
without a bad symbol in the first object.

9.2 Checks and results
----------------------

Both models check that each committed token equals the sequential decode of
the same units, so each unit is committed once and in order. They also check
that each hit and pass names a live segment of the head's object and skips
none, that no lane moves over a live segment start of its object that it was
not given as its target, that one lane holds a segment, and that an object's
end leaves no live segment of it. The pipeline model checks that the object
can complete from any reachable state. The protocol model checks that no
state other than the final one is stuck, and because each of its rules
advances a counter, a position or the state of a segment, lane or read, its
state graph has no cycle, so this is also a full deadlock check. The results
below come from ``formal/run.sh`` on 2026-12-20 at 17:24 UTC for the
segment protocol and at 23:33 UTC, with ``RUMUR_THREADS=3``, for the arbiter
pipeline.

================  ==========  ===========  =====
Model             States      Rules fired  Time
================  ==========  ===========  =====
segment protocol  10,277,889  50,535,424   91 s
arbiter pipeline  119,256     1,673,242    179 s
================  ==========  ===========  =====

9.3 Rules found
---------------

Each rule in the table below was written because a model failed without it.
``formal/variants.sh`` builds one copy of a model for each row, with that
rule switched off by one of the model's constants (the generation check by
editing its condition), runs the copies through ``formal/run.sh`` and fails
unless all of them fail. The results below come from its run on 2026-12-20
at 17:27 UTC, and for the arbiter pipeline rows from the same copies run
through ``formal/run.sh`` between 23:33 and 23:45 UTC.

=========================================  =======  ==============================================
Rule                                       Section  Result without it
=========================================  =======  ==============================================
table entries freed on squash              4.2      deadlock, head lane waits at a queued start
limit bounded by a queued start after end  4.4      lane moves over a segment it was never told of
target held across a squash                4.3      ``tgt_next`` with no target presented
late segments of an ended object dropped   4.5      segment left live after its object's end
same-cycle segment dropped at object end   4.5      segment left live after its object's end
burst bytes used only below the limit      4.6      committed data differs from sequential decode
scanner copy only after the ring write     4.6      committed data differs from sequential decode
read data checked by generation            4.6      read data out of order
target and limit through the same stages   4.4      lane moves over a segment it was never told of
limit stops at the held event              4.4      lane moves over a segment it was never told of
first queued start loaded with the queue   4.2      lane moves over a segment it was never told of
lane holds until the target changes        4.3      lane moves over a segment it was never told of
no assignment of a segment squashed now    4.2      lane runs a squashed segment with no squash
=========================================  =======  ==============================================

The script also runs two further copies. One lets a lane resume a fixed
cycle after ``tgt_next`` while the arbiter's search takes longer, and it
fails as Section 4.3 states. The other lets lanes read only bursts that lie
wholly below the limit. It deadlocks because the model's segments are closer
than a burst, which is the case that the ``SEG_MIN`` floor of Section 4.6
excludes. A copy of the one-object protocol model with its candidates two
bursts apart and the same read rule passes (5,792,304 states, 2026-12-20 at
16:47 UTC), and with two candidates in one burst it deadlocks. That copy is
not kept in the repository.

The arbiter pipeline model also passes with a squash one link stage behind
the assignments (140,955 states) and with ``tgt_next`` one stage behind the
idle flag (138,181 states), because at this size no squash follows its own
assignment within a round trip. The RTL sends both pairs through equal
stages all the same, and it also keeps a lane from being offered for six
cycles after its assignment or squash (Section 4.2), which the model passes
without. Three further rules are kept although the models do not show them
necessary. Targets
and the queue bound of the limit are confined to the lane's own object, but
at this size a lane of the first object stops at its end before any effect.
Two segments of one lane are assigned in sequence order, but a lane is not
busy with an older segment while two of its later ones wait.

9.4 Not covered
---------------

The models leave out the following: more than two objects, more than one
object in the pipeline model, a second register stage in each direction of
the lane links (the RTL has two, and with two the model ran past five
minutes), the two frontier registers at the arbiter (a late frontier is one
the scanner could have sent, so the model's free frontier covers it), the
unit stream through the links and the receive queue, member boundaries inside a segment, more than
one read in flight per lane, lanes that move more than one unit a cycle,
segments a burst or more apart, the 1,024-entry queue's mark and PAUSE, and
the output side of commit. The ``SEG_MIN`` floor of 128 bytes covers the
faster lanes and the wider spacing by the argument of Section 4.6, which is
model-checked only on the one-object copy of Section 9.3. Generation wrap is not modelled. The RTL does not depend on
it, because lanes drop stale read data by count and links mark stale
requests (Section 4.6).

Three decisions were taken to write the models. The frontier counts only
events accepted in earlier cycles, the DMA serves each lane's reads in order,
and the arbiter's search for the next target may take any number of cycles.
The pipeline model also shows that a lane that waits a fixed cycle count
after ``tgt_next`` fails against such a search (lane moves over a segment it
was never told of) and passes against a search that always ends in one cycle
(35,749 states, ``formal/run.sh`` on a copy, 2026-12-20 at 17:33 UTC).

10. Second release
==================

The field upgrade accepts zlib-wrapped objects with preset dictionaries,
checked by Adler-32 and loaded into the window from SDRAM before the first
block. The host stores dictionaries in a 2 MB region at SDRAM byte address
16 MB through the bridge. The lane that parses an FDICT header writes
``CTL_DICT``, commit loads the dictionary into the window, and the member's
output count starts from the dictionary length (ZLIB Compressed Data Format
Specification version 3.3, section 2.2). A DICTID with no stored dictionary
ends the object with ``ST_NO_DICT``.

A full 32 KB dictionary takes 4,096 ``dec_clk`` cycles (45.5 us) of commit
time and 32 KB of SDRAM reads per object, which adds 118 x D / C MB/s of reads
for a dictionary of D bytes and objects of C compressed bytes. Small
dictionary objects are therefore bound by SDRAM at 372 MB/s / (D + 2C). For
1 KB objects and a 32 KB dictionary this is 372 x 10^6 / (32,768 + 2,048),
or 10,700 objects a second and 11 MB/s of input, which is the dictionary
object rate of the second release. Only the part of the dictionary that the
object's deepest copy reaches must be loaded. The window, framing, SDRAM and
host bridge units grow by a tenth at most, and the design closes again on the
same device, pins, clocks and floorplan.
