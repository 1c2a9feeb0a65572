=======================================
cheju-inflate Design Review Record
=======================================

1. Review
=========

Before design work the architecture was reviewed against the requirements by
reviewers who had no part in writing it. Three passes each worked concrete
cases through it, one for ordinary operation (O), one for limits, errors and
mode changes (L) and one for budgets (B). A second review of the revised
architecture worked five further cases (S). The protocol models of the
ordering and replay rules then found the faults marked M (Specification,
Section 9), and deriving the specification's bounds found those marked D. Each
fault below was shown with a failing case. Severity is high when the case
loses or corrupts data, hangs the card or misses a stated rate, and medium
when it costs rate in a bounded case only.

Tests are named as the top-level testbench names its scenarios
(``tb/scenarios/make_scenarios.py``), and the commit arbiter's unit tests as
``tests/unit/arb`` names them (``arb16`` at 16 table entries, ``arb4`` cut
down to 4, built by ``tb/run_unit.sh`` as the suites ``arbseg`` and
``arbseg4``). A named scenario exercises the case but does not always measure the
figure in the finding. Each test was also run once on a copy of the RTL with
the fix taken out, and ``tb/README.md`` lists those runs. Tests that fail on
the present RTL are listed misses in ``tb/known_failures.txt``. Rate figures come from the model
run of Specification Section 8.4 (2026-12-20, 16:24 UTC).

2. Findings
===========

The following table lists the findings with their fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - 3 MB of changelog text at gzip level 1 (2.74:1, 32,700-symbol blocks).
       A lane off the head fills 4,096 tokens of staging at 14% of its
       segment, giving 112 MB/s in and 306 MB/s out.
     - high
     - Staging of 28,672 9-bit units in 14 EBR. The lane takes 17 EBR and the
       design 172. The external 320 MB/s is kept over the 16 KB estimate.
     - model rate table (text_l1_m9, text_l6_m9), full-length Verilator rate
       runs (not run)
   * - O2
     - The first block of a member follows its member header, where no hit
       test was made, so a true segment there was passed and squashed.
       Literal data in 16,000-byte members fell from 313 to 73 MB/s.
     - high
     - The hit test is made at every block header, including the first one
       after a member header.
     - model rate table (multi_member_literal, 179 MB/s eight-lane input),
       scenario false_headers_multi_member
   * - O3
     - ASCII text in stored blocks passes the prefilter at up to 24 positions
       in 10,000, needing up to 113 M code length symbols a second against
       one validator's 90 M.
     - medium
     - Two validators in turn, early rejection on a Kraft sum above one and
       on a literal/length code that can no longer complete, a 32-entry
       candidate queue, and a scan gap instead of a DMA stall. The scanner
       RTL makes no gap on stored_heavy or on 300 KB of stored hex text fed
       at 1.31 bytes a cycle (line rate), and 63 and 34 at 2 bytes a cycle
       (unit runs of 2026-12-20, runs/scan_ooc.md). The model's cycle view
       still uses the 16-entry queue and no early rejection, so its gap
       counts are pessimistic.
     - model rate table (scan gaps), ``SCAN_GAPS`` in the rate runs
   * - O4
     - 4 KB zlib objects with a 32 KB dictionary need 45.5 us of commit time
       each, about 10,700 objects a second.
     - medium
     - None possible within a tenth more window logic. The arithmetic and the
       dictionary-object rate are stated, and only the reachable dictionary
       tail is loaded.
     - rate run on small dictionary objects in the second release
   * - L1
     - The last frame of an object fails its FCS, the object stays open, and
       every later object waits behind it until the ring fills.
     - high
     - An open object ends with frame loss on a first frame, a frame of
       another object, a wrong offset or ``OBJECT_TIMEOUT``.
     - scenario dropped_frames, scenario idle_timeout
   * - L2
     - A speculative match reaches 8,000 bytes before its object's start and
       copies the previous object's bytes. A bad CRC in member 1 of 2 is
       followed by member 2's data and an OK object end.
     - high
     - Per-member output count with ``ST_DIST_TOO_FAR``. The bridge drops the
       rest of the object after a member check failure.
     - scenario corrupt_objects
   * - L3
     - A last frame of 20 payload bytes is padded to 60, and the pad bytes
       enter the stream of a legal empty-file object.
     - high
     - The storage header carries the payload length, and bytes past it are
       discarded.
     - scenario short_last_frame
   * - L4
     - The receive reset cleared the write pointer of the rx to mem FIFO while
       its read pointer stayed, and 19 stale words entered the ring after
       relink.
     - high
     - Either side's reset holds both sides of a crossing FIFO through a
       synchronized handshake, each side clears its own pointer while the
       other is held, and transfers resume with both sides out of reset. The watchdog toggle and relink
       counter run free on ``rgmii_rxc``.
     - scenario cable_pull, scenario reset_rx, scenarios
       reset_rx_first_cycle, reset_mem_first_cycle and
       reset_dec_first_cycle
   * - L5
     - With the cable out, a read of a receive counter never crosses into the
       stopped clock and every later command waits behind it.
     - high
     - Status 1 when the domain is in reset or does not answer within 64
       host_clk cycles. Receive status is read in ``mem_clk``.
     - scenario registers_in_reset
   * - B1
     - A hex dump at gzip level 6 (1.75:1) with 4,096 tokens of staging gives
       about 100 MB/s however many lanes run.
     - high
     - As O1. The lane budget row is the lane rate times T / (T - S).
     - model rate table (hexdump_l6_m9 145 MB/s, csv_l6_m9 143 MB/s
       eight-lane input)
   * - B2
     - The bare symbol loop reached 73.9 to 78.1 MHz on an empty device over
       four seeds, against 90 MHz.
     - high
     - The loop holds only the select, the table and the add, with a 7-bit
       root and all controls registered a cycle ahead. The lane is timed out
       of context near 120 MHz.
     - lane out-of-context run record in runs/, full-design runs on four
       seeds
   * - B3
     - With 40 KB of ring backlog a stored-heavy head lane reads at 360 MB/s,
       ring writes get 13 MB/s and the 12 KB frame buffer overflows in
       117 us.
     - high
     - Ring writes have strict priority over lane reads, with at least
       125 MB/s. Head priority applies among reads only.
     - scenario ring_backlog_stored
   * - B4
     - A .gz file stored inside gzip gives 51 false segments in 52, each
       reading about 11 KB, and SDRAM reaches 335 MB/s.
     - medium
     - The worst case of 354 MB/s (margin 1.05) is budgeted. A stalled lane
       stops fetching, and write priority turns a shortfall into slower
       decode.
     - model rate table (stored_gzip_inside, 54 of 55 segments missed, 31%
       reread, SDRAM margin 1.37), scenario stored_gzip_inside
   * - B5
     - 8 KB zlib objects with 32 KB dictionaries at 14,400 a second need
       472 MB/s of dictionary reads against 119 MB/s spare.
     - medium
     - As O4, with 118 x D / C MB/s in the SDRAM budget and the load time in
       the commit budget. The size below which such objects run under line
       rate is a known limit.
     - as O4
   * - S1
     - The host stops reading for 20 ms while 2.4 MB arrives, or 1 KB objects
       start 115 times a millisecond. Segments then far outnumber the
       16-entry table.
     - high
     - Fixed in the design. Segments beyond the table wait in a 1,024-word
       block-RAM queue in stream order, PAUSE is requested at 3/4 full or
       while 11 of the 16 object tags are live, and lanes are limited at the
       first queued segment of their object.
     - scenarios host_stall_small_objects (first PAUSE at 370 us) and
       host_stall_small_objects_20ms (``--long``)
   * - S2
     - The card's own PAUSE holds the sender past ``OBJECT_TIMEOUT`` and ends
       healthy objects with frame loss.
     - high
     - Fixed in the design. The timeout counter is held at zero while the
       card's PAUSE is in force.
     - scenario pause_hold_timeout
   * - S3
     - A pulled cable stops ``rgmii_rxc`` and destroys good frames still held
       in the receive-side buffer.
     - high
     - Fixed in the design. The buffer is read in ``mem_clk``, checked frames
       are drained first and then the open object ends with
       ``ST_LINK_DOWN``. The drain delays the link-down event past its
       10 us target when the buffer is full (row D1).
     - scenario cable_pull, scenario cable_pull_full_buffer
   * - S4
     - One lost frame turns every later frame of the same object into an
       error object of its own.
     - high
     - Fixed in the design. The id of the last object ended early is kept,
       and its later non-first frames are discarded silently.
     - scenario dropped_frames
   * - S5
     - A reset of ``dec_clk`` or ``mem_clk`` alone strands staged objects or
       leaves the head lane waiting.
     - high
     - Fixed in the design. Either reset flushes the whole decode pipeline in
       both domains, the host gets ``EVT_FLUSH``, and frames are discarded
       until the next first frame.
     - scenario reset_mem, scenario reset_dec
   * - M1
     - A table slot of n mod 16: the head and 15 false segments fill the
       table, the head squashes them, and the 17th segment stays queued while
       the head lane waits at its start.
     - high
     - Entries are freed on squash, retire and drop, and the slot is only a
       tag.
     - segment protocol model, scenario seg_false_run_table_full, unit
       test arb4
   * - M2
     - After the object's end is known the limit is the end, and a lane moves
       over a segment still in the queue.
     - high
     - The limit is also bounded by the first queued segment after the end,
       and ``limit_end`` is set only when the limit is the end.
     - segment protocol model, unit test arb4, scenario
       seg_queued_at_object_end (with 16 entries and 8 lanes a lane's next
       segment is always in the table, so only arb4 reaches the case)
   * - M3
     - A lane passes its target, commit squashes that segment before the
       arbiter sees ``tgt_next``, and the next target is skipped.
     - high
     - The presented target is a register, unchanged by a squash.
     - segment protocol model, unit tests arb and arb4, scenario
       seg_pass_squash_race
   * - M4
     - Commit ends an object on an error while the scanner still delivers its
       segments, including one in the same cycle, and they stay live.
     - high
     - Such segments are dropped, and later ones on arrival.
     - both models, scenario seg_error_late_segments, unit tests arb and
       arb4 (errors)
   * - M5
     - A lane reads a burst while the frontier is inside it and later uses
       its bytes past the frontier, which were not yet written.
     - high
     - A burst that straddles the limit is not read early. Because a lane
       then waits at that burst, ``SEG_MIN`` has a floor of 128 bytes, or
       else the lane reads the burst and treats the bytes past the limit as
       absent.
     - segment protocol model, scenario lane_read_at_frontier
   * - M6
     - The scanner copy runs ahead of the ring write, so the frontier passes
       bytes that a lane then reads stale from SDRAM.
     - high
     - A word goes to the scanner only after its ring write was issued.
     - segment protocol model, scenario dma_scan_after_write (check
       scan_order in every scenario)
   * - M7
     - The target search gets one more register stage than the limit, and a
       lane moves over a segment it was not told of.
     - high
     - Target and limit come from the same table state and frontier sample.
     - arbiter pipeline model, unit tests arb and arb4, scenario
       seg_adjacent_targets
   * - M8
     - The first queued start is read back from block RAM a cycle late, and
       the limit runs past that segment.
     - high
     - The start is a register loaded with the queue.
     - arbiter pipeline model, scenario seg_queue_first_entry, unit test
       arb (queue_at_frontier); neither failed with the fix taken out
   * - M9
     - After ``tgt_next`` the lane decodes on with the passed target and
       moves over the next one.
     - high
     - The arbiter keeps the passed target presented until its search ends,
       and the lane holds until ``tgt_pos`` changes or ``tgt_valid`` falls. A
       fixed wait fails against a search of several cycles.
     - arbiter pipeline model, scenario seg_adjacent_targets
   * - M10
     - A segment is assigned in the cycle in which commit squashes it, and
       its lane runs a dead segment with no squash to come.
     - high
     - No assignment of a segment squashed in the same cycle.
     - arbiter pipeline model, unit tests arb and arb4, scenario
       seg_squash_on_assign
   * - D1
     - The cable is pulled with 12 KB of checked frames in the buffer. They
       are drained first, which takes 46 us, so ``EVT_LINK_DOWN`` cannot
       follow the last receive edge within 10 us.
     - medium
     - Fixed. The event is sent at detection, naming the object left open,
       and the checked frames still drain (Specification, Section 7.1).
     - scenario cable_pull_full_buffer (3.44 us with the buffer full),
       scenario cable_pull (1.17 us)
   * - D2
     - ``DOMAIN_RESET`` bit 2 resets ``mem_clk``, and ``phy_rst_n`` follows
       that reset, so the PHY is reset and the link drops as well.
     - medium
     - Fixed. ``phy_rst_n`` follows the board reset alone, so a mem reset
       keeps the link (Specification, Section 7.2).
     - top-level scenarios reset_mem and registers_in_reset
   * - D3
     - A host reset clears the output queue in the middle of an object, and
       the rest of that object reaches the host with no OBJECT_START.
     - medium
     - After a host reset the bridge discards output queue entries up to the
       next ``OQ_OBJ_START`` (Specification, Section 7.2).
     - scenario reset_host
   * - D4
     - A reset of ``dec_clk`` alone also resets framing, whose registers hold
       the MAC address, so the card returns to the default address and drops
       frames sent to the configured one until the host writes it again.
     - medium
     - Fixed. ``MAC_ADDR_LO``, ``MAC_ADDR_HI``, ``OBJECT_TIMEOUT`` and the
       MDIO registers take a reset of their own, the board reset or PLL B
       losing lock (Interface, Section 5.2).
     - scenario reset_dec, scenario registers_keep_settings

3. Runs
=======

The model results above come from ``formal/run.sh`` on 2026-12-20 at
17:24 UTC, where both models pass, and from ``formal/variants.sh`` at
17:27 UTC, where every copy with one rule switched off fails as the
Specification lists in Section 9.3. The testbench tests were run between
22:00 on 2026-12-20 and 00:20 on 2026-12-21 UTC on the working tree of commit
``84980b1`` with the tests added, and each once on a copy with its fix taken
out (``tb/README.md``, Section 4.2).

4. Review of the rebuilt scanner
================================

The rebuilt block-start scanner (modulo-256 prefilter, one setup unit, one
decoder shared by two threads, 32-entry queue, 4 KB stream buffer, no skip
near an object start) was read against the requirements, the architecture
and Specification Sections 4.1 and 8, in its RTL, its model cycle view and
its out-of-context record. The model's ``scan()`` was run again on the ten
rate-table corpora of ``make_cases.py --large``, and the scanner testbench
was run on its own cases and on two added streams, all from the working tree
of the rebuilt scanner on 2026-12-21 between 00:05 and 00:28 UTC. Severity
follows Section 1, and low means that only a register or a document differs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Object 1 (6,000 bytes) ends with a prefilter pass at bit 47,971
       whose code length lengths run past its end. The setup unit reads the
       words past the end as they are, finds a Kraft sum of 253 and rejects
       it, and ``scaled`` keeps that sum because it is not cleared when a
       parse starts. The next candidate, the true dynamic header of object 2
       at bit 1,720 (``SEG_MIN`` 128), is then rejected, so its
       ``EV_SEGMENT`` is missing and the event trace differs from the model.
     - high
     - Fixed. ``scaled`` is cleared when a parse starts, and the setup unit
       reads bits past the object end as zero, as the prefilter does. A mask
       is formed from the object end for each word it requests.
     - scanner testbench, cases end_crossing_bad (failed before the fix
       with the segment of object 61 at bit 574,008 missing) and
       end_crossing_good, the same streams without the crossing pass
   * - V2
     - The lost-word test takes ``filled_word - next_word`` in 12 bits
       (16 KB) and treats a top bit as not yet written. Stored data carrying
       back-to-back dynamic headers of 316 code length symbols each costs
       644 thread cycles a candidate, so the 30th queued candidate starts
       about 9,300 cycles after it arrived, 12 KB behind the input at line
       rate and 19 KB at 2 bytes a cycle. The word then reads as unwritten
       until the object ends, or wraps and is read stale, with no scan gap.
     - medium
     - Fixed by bounding the wait. The entry that waits for the setup unit
       is compared with the input every cycle, and one more than 4,064 bytes
       behind starts as a gap. Note that the setup unit's own test already
       gives up a candidate 4,064 bytes behind at its first word, and that
       successive starts are at most one thread candidate and one
       assignment apart (about 700 cycles), so the wait stays below about
       7 KB and the 9,300 cycles of the finding do not build up. The bound
       no longer depends on that argument.
     - scanner testbench, case queue_wait (60 headers of 316 code length
       symbols in one stored block at 2 bytes a cycle, 93 gaps, the true
       header after them found). It also passes without the bound, so the
       wrap itself is covered by the argument only.
   * - V3
     - Stored hex-like text needs 70 M code length symbols a second, and the
       thread cycle margin is 1.18 against the 1.6 of Specification
       Section 8. stored_heavy keeps a cycle margin of 1.90 but loses 104
       passes at line rate and 1,587 at 2 bytes a cycle, where the rule of
       O3 asks for no scan gap in a rate run. The rebuilt budget row quotes
       only the rate-table corpora.
     - medium
     - Open. A faster thread or a lower cost per candidate is needed, or
       the margin becomes a listed miss with its figure. None of the lost
       passes would have validated, so no segment is lost on these corpora.
       The model run on stored_heavy after the fixes of V1, V2 and V5 gives
       the same 104 and 1,587 lost passes.
     - model cycle view (stored_heavy rerun, the stored hex-like figure
       taken from the scanner's run record), ``SCAN_GAPS`` in the rate runs
       (not run)
   * - V4
     - The cycle view's constants (12 thread cycles a candidate, a parse of
       15 cycles plus 2 per four lengths, 20 for the assignment) were
       estimated from the RTL, and it has no pass FIFO, which drops whole
       chunks when full. Gaps in the RTL and the model can therefore fall on
       different candidates, and the traces match only while no lost pass
       would validate.
     - medium
     - Accepted until measured. Count thread and setup cycles per candidate
       in the scanner testbench and set the constants from them.
     - scanner testbench on stored_heavy at line rate (not run)
   * - V5
     - ``PREFILTER_PASSES`` counts the modulo-256 passes in the RTL (6% more
       on stored_heavy, 16% on csv_l6_m9), while the model and the rate
       table count exact passes, so the register and the model differ on
       every corpus.
     - low
     - Fixed. The register counts every modulo-256 pass that reaches the
       serializer, and the model's ``prefilter_passes`` now counts the same
       passes. The exact count is kept apart for the rate table. A chunk
       dropped at a full pass FIFO is not counted, and the model has no
       pass FIFO.
     - scanner testbench, pass count of every case against the model
       (fails on every case when the exact count is expected)
   * - V6
     - Without the skip, a pass in the first ``SEG_MIN`` bytes of an object
       holds a queue entry and the frontier until its verdict, although it
       can never be a segment. The object-start lane waits for it, small
       objects of stored text now load the threads, and the rate model's
       frontier is a fixed 130 cycles that does not see this.
     - medium
     - Accepted. The segments are unchanged, and ``VALIDATED`` now counts
       these candidates as the model does. In the model a pass waited up to
       3.5 KB of input for the setup unit on stored_heavy at 2 bytes a
       cycle.
     - rate run on many small stored-text objects (not run)
   * - V7
     - The scanner packs into 6,600 ``TRELLIS_COMB`` cells (run 34),
       above the 6,000 that R1 set.
     - medium
     - Closed. The fixes of V1, V2 and V5 added 78 cells (6,678, run 36).
       The decoder's bit offset is now the low bits of its stream position,
       the prefilter's compares are built from two-bit compares, and small
       counters and compares are gates, so the scanner packs into 5,926 out
       of context (run 41) and 5,940 in the design of ``db6bed5``, with the
       same plan, ports, rates and events.
     - scanner out-of-context record, runs 36 to 42

Some checks found no fault. The code length Kraft sum is at most
19 x 64 = 1,216, so the modulo-256 test passes 128, 384, 640, 896 and 1,152
and keeps every exact pass. On the ten corpora every exact pass was also a
modulo-256 pass, and the model's bit-sliced test agreed with a bit-by-bit
one on about 20,000 positions of each. The RTL forms the sum as
S(p+14+3n) - S(p+14) of running sums, which is exact modulo 256.
stored_gzip_inside gives the passes of the stream it carries, with no scan
gap and at most 0.9 KB of queue lag at line rate. The frontier is the
pending event, the queue head, its last value while passes are on their way,
or the oldest chunk not yet tested, and no event fell below an earlier
frontier in the passing testbench runs above. The mem-side stall at object ends,
hold time and the full-length Verilator runs were not checked.

5. Review of the area and floorplan plan
========================================

A review of the revised architecture's area budgets and floorplan, made by
reading and arithmetic only, found the five faults below. Each is covered by
the run or test named in the last column, and the figures come from the run
records named there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The scanner's rate-setting parts (prefilter about 2,200 LUT4, two
       validators about 2,100 each) exceed its budget, and it reached only
       88 to 91 MHz out of context, below its own clock.
     - high
     - The scanner is rebuilt: modulo-256 Kraft prefilter at 16 positions a
       cycle, one setup unit, one decoder shared by two threads, chosen with
       the model after early rejection cut the load to 22 to 38 symbols a
       candidate. It closes 121.9 to 142.6 MHz out of context on four seeds
       and 134.6 to 137.7 MHz in its rectangle. Its area came to 5,926
       cells against 6,000 (V7).
     - scanner out-of-context record (runs 36 and 37), model margins in
       Specification Section 8, review section 4
   * - R2
     - The second release did not fit the budgets: the window had no room
       for its tenth, and the total left about 1,000 cells.
     - high
     - The budget table carries a second-release column (63,160 cells).
       The first release packed into 63,101 cells at commit ``b2c4202``.
       The scanner, the bridge and the MAC were brought to their budgets,
       and the first release packed into 61,934 cells at ``db6bed5``. The
       mends of ``c6d8128`` (ring release, lane pass tests, crossings) and
       of ``8e921eb`` (read data by burst count, stale link requests) and
       the registered command handshake of ``3ce9e1f`` bring it to 63,215,
       1,215 over the plan and 55 over the second-release column (open).
     - ``make floorplan`` region counts of each full-device run
   * - R3
     - EBR row 46 was full, and its lanes ran into the edge strips.
     - medium
     - The window takes the 8 middle EBR of rows 46 and 70, the lane
       rectangles (x 23 to 60 and 81 to 118) stop short of the left strip
       (x 2 to 22) and the host strip (x 119 to 124), and the edge units'
       EBR use the edge sites.
     - ``flow/floorplan.csv``, the placement picture of the full-device run
   * - R4
     - Only the lane-to-centre buses were pipelined.
     - high
     - Every long bus has stages (Specification Sections 2.1 and 4.7), the
       crossing FIFOs sit beside the DMA and the bridge, and the crossing
       check bounds the skew of each Gray pointer. The first floorplanned
       run showed that synthesis merged the equal stage flip-flops of the
       eight lanes; the stages now keep their hierarchy.
     - full-device runs (``runs/full_design.md``), ``scripts/check_timing.py``
   * - R5
     - A 40-column lane rectangle at 74% fill does not by itself hold the
       symbol loop together.
     - medium
     - Each lane was timed out of context in each of its rectangles, with
       the loop in a box of its own: 93.9 to 103.1 MHz against 120,
       because the loop had about ten LUT levels and 70 to 80% routing.
       With its wide selects built from the slice multiplexers, and the
       loop box found on the netlist and sized from the loop's cells, the
       lane reaches 106.6 to 118.4 MHz (still short of 120, listed). The
       full device meets ``dec_clk`` on every seed of ``3ce9e1f`` (103.06
       to 108.18 MHz), where paths inside a lane and the scanner copy's
       stage are the worst.
     - lane out-of-context record, Sections 8 and 12; full-device runs
