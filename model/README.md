# cheju_model

## 1. Design

`cheju_model` is the bit-exact model of the card's decode path in plain
Python (standard library and Python's zlib only). It scans each object for
dynamic block starts, numbers the segments, gives segment n to lane n mod 8,
decodes every lane into the 9-bit staging units the RTL writes, commits the
head lane's units in order with squash and drop, expands the tokens against
the window, and applies the host bridge's CRC-32, Adler-32 and ISIZE checks.
Python's zlib is the reference inflater, and every committed case is checked
against it.

The package is imported from `model/`, so commands run from the repository
root with `PYTHONPATH=model`.

```
PYTHONPATH=model python3 -m cheju_model decode tests/cases/text_l6_m8.gz --trace -
PYTHONPATH=model python3 -m cheju_model check tests/cases
python3 tests/gen/make_cases.py                       # rewrites tests/cases
python3 tests/gen/make_cases.py --large build/cases   # 8 MB corpora
PYTHONPATH=model python3 -m cheju_model report build/cases --out build/model/report.rst
python3 -m pytest -q tests/unit/model
```

## 2. Library entry points

The entry points below are exported by the package.

| Entry point | Returns |
|---|---|
| `run_card(objects, seg_min=8192, dictionaries=None)` | `CardResult`: `objects` (one `ObjectResult` each), `trace` (lines), `scan` |
| `decode(data, zlib=False, obj_id=0, status=ST_OK)` | `(ObjectResult, trace lines)` for one object |
| `ObjectIn(obj_id, data, zlib=False, status=ST_OK)` | one object as framing closed it |
| `run_lane(data, start, obj_start, zlib, targets, base, tokens=False)` | `LaneResult`: `units`, `terminal`, `error`, `hit_slot`, and with `tokens` one `(class, units so far, cycles, detail)` entry per token |
| `scan(list_of_object_bytes, seg_min)` | `ScanResult`: per object `candidates`, `validated`, `segments`, `gaps` |
| `prefilter_positions(data)`, `validate(data, position)` | prefilter passes, and `(accepted, symbols)` of one candidate |
| `object_packets(result)`, `packet_words(packet)` | host packets of one object, and their 32-bit words |
| `build_frames(objects, payload_size)`, `object_frames(...)` | Ethernet II frames, destination MAC to FCS |
| `parse_frame(raw, mac)` | `(StorageFrame, None)` or `(None, "fcs" or "dropped")` |
| `run_framing(items, mac, object_timeout)` | `FramingResult`: `objects`, `events`, `entries`, `counters` |
| `decode_stream(framing_result)` | one `CardResult` per flush epoch, sequence numbers and stream positions restarting at zero |
| `inflate(data, zlib_wrapper, dictionaries)` | zlib's verdict: `ok`, `truncated`, `output`, `partial` |

An `ObjectResult` carries what the host packets carry.

| Field | Meaning |
|---|---|
| `status` | OBJECT_END status code |
| `output`, `delivered` | bytes in the object's DATA packets, and their count |
| `error_offset` | bit offset of the fault from the object's first bit, or 0xFFFFFFFF |
| `member_ends` | computed and expected check and size, and status, per MEMBER_END packet |
| `segments` | `Segment` records: `seq`, `lane`, `slot`, `start`, `obj_start`, `outcome` |
| `queue` | output queue entries in order (`obj_start`, `member_start`, `data`, `member_end`, `obj_end`) |

## 3. Commands

Each command prints to standard output unless `--out` (or `--json`, `--trace`)
names a file.

| Command | Output |
|---|---|
| `decode FILES` | per-object JSON summary; `--trace`, `--output` write the trace and the delivered bytes |
| `trace FILES` | segment trace of the object stream |
| `packets FILES` | host packets of each object: type (hex), payload length, payload in hex |
| `scan FILES` | prefilter passes, validated candidates, scanner events and scan gaps, with object and stream bit positions |
| `lane FILE --start B [--obj-start] [--target B:SLOT ...] [--base B]` | one lane's units, three hex digits a line, or with `--blocks` the blocks it decoded |
| `frames FILES --payload N [--preamble]` | storage frames in hex, one a line |
| `framing SCRIPT.json` | objects, events and counters from a frame script |
| `check FOLDER` | every case in FOLDER against its JSON, its trace and zlib |
| `report FOLDER` | rate table of the large corpora (Section 7) |

Object ids default to the CRC-32 of the file name stem, which is also the id
in each case's JSON. Several files form one object stream in the order given,
each object starting at the next 4-byte aligned stream position, so sequence
numbers and lanes continue across them.

The framing script is JSON with `mac`, `object_timeout` and `items`. Each item
is one of `{"frame": HEX}` (add `"lost": true` for a frame that never
arrives), `{"idle": CYCLES}` (add `"paused": true` while the card's PAUSE is in
force), `{"link_down": true}`, `{"link_up": true}` and `{"flush": true}`
(add `"started": false` when the open object's OBJECT_START was not yet sent).

## 4. Scanner

The prefilter and validator apply the specification's acceptance rules
exactly, and the prefilter is evaluated at every bit position of the object.
Scan gaps come from the cycle model below. By default it assumes that input
is always waiting, which is the worst case, and the RTL then sees fewer gaps.
The segment trace can differ from the RTL's only where a gap was counted, and
none of the committed cases has one. The rate report also counts gaps with
input at 118 MB/s.

| Rule | Value |
|---|---|
| Scan rate | 2 bytes (16 bit positions) a cycle, so an object takes ceil(bytes / 2) cycles |
| Prefilter passes | code-length Kraft sum compared modulo 256, so a superset of the exact passes |
| Queue | 32 entries, 30 open to passes until they retire, one retire every other cycle; a pass that finds 30 taken is a scan gap |
| Setup | in queue order: parse, 15 cycles plus 2 per four code length lengths, rejects a code-length code that is not complete; then code assignment, 20 cycles |
| Decoder | two threads, the first free one takes the tables; 2 cycles per code-length symbol plus 12 per candidate |
| Early reject | as soon as a Kraft sum exceeds one or the literal/length code can no longer be completed |
| Overrun | a thread that would start more than 4 KB less 32 bytes behind the input gives its pass up as a gap |

## 5. Lane rules

The unit formats are those of `rtl/pkg/cheju_pkg.sv`. The rules below fix
the order and content of the units, and the RTL lane must follow them for its
units to match.

The hit test is made where a block header is about to be read: at the
lane's start for a speculative lane, after a member header, and after each
block that is not final. The pass test is made there and also where the
lane is about to read one of these fields:

- a literal/length symbol or a distance symbol (the length's extra bits
  belong to the length symbol)
- a code length or repeat code of a dynamic table header, and the position
  after the last of them, before the codes are checked
- a data byte of a stored block
- a byte of a member header's extra, name or comment field

At such a position q the lane writes PASS for every target below q, in
order, and at a block header it then writes HIT if the next target is at q.
The pass test is made once more before the terminal token, for every target
below the position of OBJECT_DONE or ERROR. A target at or past that
position that no earlier test has passed is dropped when the object ends. A
target inside the code lengths of a block whose literal/length or distance
code is then rejected is passed, although the error position lies before
it. HIT stops the lane at q, OBJECT_DONE is written where the last trailer
ends, and ERROR is written at the fault.

The error position is the start of the faulty field. The table below lists
the field for each code.

| Code | Position |
|---|---|
| ST_BAD_HEADER | the first wrong byte: ID1, ID2, CM or FLG (zlib: CMF) |
| ST_BAD_HCRC | the HCRC field |
| ST_BAD_BTYPE | the BTYPE field, one bit after the block header |
| ST_BAD_STORED_LEN | the LEN field, after the pad bits |
| ST_BAD_COUNTS | HLIT or HDIST |
| ST_BAD_CL_CODE | the first code-length code length (block header + 17) |
| ST_BAD_REPEAT | the repeat symbol |
| ST_BAD_LITLEN_CODE | the first code-length symbol |
| ST_BAD_DIST_CODE | the code-length symbol that supplies the first distance length |
| ST_BAD_SYMBOL | the literal/length symbol, or the distance symbol |
| ST_TRUNCATED | the field or symbol that needs bits at or past the object's end, with fields as Specification Section 6 defines them |

All code lengths are read before either code is checked, so a bad repeat
wins over a bad code. The missing end-of-block length is checked first, then
the literal/length code, then the distance code, as zlib does. Header fields
are single bytes except MTIME (4), XLEN (2), HCRC (2), the zlib CMF and FLG
pair (2) and DICTID (4), and the trailer fields are CRC-32 and ISIZE (4 each)
or ADLER32 (4). A Huffman symbol near the end is decoded from the bits that
remain, and it is a truncation when no code fits in them, unless at least the
table's longest code length remains, in which case it is ST_BAD_SYMBOL. A
symbol needs at least one bit, so an empty distance code at the object's end
is a truncation.

## 6. Commit and host rules

The head lane's units are committed in order. The per-member output count
saturates at 32,768, and a match whose distance exceeds it ends the object with
ST_DIST_TOO_FAR before any of its bytes. OBJECT_DONE ends the object with the
framing status, and ST_TRUNCATED in an object that framing cut
(ST_FRAME_LOSS, ST_LINK_DOWN or ST_FLUSH) reports the framing status with the
truncation's offset. The error offset is 0xFFFFFFFF for ST_DIST_TOO_FAR,
ST_NO_DICT and the check mismatches, because none of them has a bit position.
At a member end the bridge compares CRC-32 and then ISIZE (Adler-32 alone for
zlib, whose expected size is 0). After a mismatch it drops the object's
remaining data and member ends, and OBJECT_END carries the mismatch status.

The trace lists each segment once, in the order commit decides its fate, and
the drops of an object follow in sequence order when the object ends. The
model numbers segments without limit, while the RTL's trace port carries 16
bits, so long runs compare the sequence number modulo 65,536. An object that
framing cut with ST_FLUSH is listed with that status, but the card sends no
OBJECT_END for it, because EVT_FLUSH ends it.

A zlib object follows the gzip rules for what comes after a trailer: another
zlib header, or the object's end. A DICT token loads the dictionary whose
Adler-32 equals DICTID, and the object ends with ST_NO_DICT when none was
given. Framing ends an object that opens with a FIRST frame at a nonzero
offset at once with ST_FRAME_LOSS, and LINK_UP events carry the id
0xFFFFFFFF.

EVT_FLUSH names the object whose OBJECT_START the bridge has sent without an
OBJECT_END, as the bridge does, and 0xFFFFFFFF when there is none. The model
takes every object that framing closed before the flush to have left the
card, so the named object is the one that framing has open. A flush that
comes before the card has sent that object's OBJECT_START is written
`{"flush": true, "started": false}`, and its event then carries 0xFFFFFFFF.

The model and zlib agree on every committed case. They differ in the ways
below, which the reference wrapper and the checks allow for.

| Input | zlib | Model |
|---|---|---|
| data after a complete gzip member | `zlib.decompress` ignores it | another member must start there, else ST_BAD_HEADER (the reference wrapper takes members one at a time) |
| all-zero code-length code | decodes lengths of 0, then rejects the missing end-of-block code | ST_BAD_CL_CODE at the code-length code |
| output before an error | lost from the failing call | committed up to the faulty token (zlib is fed one byte at a time, and its output must be a prefix of the model's) |

## 7. Rate model

`report` runs each large corpus through the model and a timing estimate of
the eight lanes, and writes the table with the command and date that made it.
The cost assumptions are listed below.

| Item | Assumption |
|---|---|
| Lane symbols | Section 8 |
| Commit engine | four literals or one match a cycle, at most 8 bytes a cycle, one cycle a control token |
| Host bridge | 400 MB/s less one header word in 256 |
| Scanner and frontier | input at 2 bytes a cycle (or 118 MB/s), and a lane passes a position 600 bits and 60 cycles after it is scanned |
| Staging | a lane that is not at the head stops when it holds 28,672 units |
| Reads | each segment reads from its start, one burst past its stop for a committed lane, and its whole 2 KB buffer past its last position for a squashed one |

SDRAM latency and bandwidth do not slow the lanes, so the rates are upper
bounds, and the SDRAM column gives the load they would need.

## 8. Lane cycles

The lane's cycle costs are those of the RTL lane, measured by
`tests/unit/model/lane_cycles.py`. It builds the lane alone with Verilator,
returns read data four cycles after each request with no gaps, and drains
the staging every cycle, so that only the decoder's own cycles count. It
decodes nine streams, each built to exercise one token class (short and long
Huffman codes, fixed and dynamic blocks, stored data, many small blocks,
many members, header fields), checks that the RTL writes the model's units,
and then matches the cycle of each output unit to the model's tokens.
Symbol-loop tokens leave the lane four units at a time, so their costs are
fitted by least squares over runs of 48 tokens. Other tokens are timed
alone, and a token that writes no unit (a block header) is charged its
entry's cycles less the cost of the token that follows it.

```
python3 tests/unit/model/lane_cycles.py [--rtl rtl/lane] [--out build/model/lane_cycles]
```

It prints the RTL and model cycles of each class, the least-squares fit of
the table builds, and each stream's total against the model. It exits with 1
when a class, the table builds or a stream total differ from the model by more
than 10%, and with 2 when the bench did not finish or its units differ from
the model's. The costs below were measured on the reworked lane (lane sources
of 2026-12-20 at 23:54 UTC), where every stream's total is within 0.2% of the
model's. The specification (Section 8.4) lists the measured figures.

| Token | Cycles |
|---|---|
| Lane start | 15, with read data four cycles after the request |
| Member header | 1 plus 3 a header byte |
| Literal | 1 |
| Match | 2 |
| Code of 8 or 9 bits (second-level table) | 1 more for a literal, 1.1 for a length, 2 for a distance |
| Code of 10 to 15 bits (canonical search) | 12 more |
| End of block | 1.3, or 4.2 with a code over 7 bits |
| Stored block header | 13 |
| Stored data | 4 bytes a cycle |
| Fixed block header | 1,189 to build the fixed tables, 9 when they are kept |
| Dynamic block header | 563 plus 2.14 a code-length code length, 4.99 a code-length symbol, 3.13 a code length and 0.95 a nonzero code length |
| Trailer | 38 |
| OBJECT_DONE | 5 |
| PASS, HIT, ERROR, DICT | 1, not measured |

The fixed tables are kept from one fixed block to the next until a dynamic
block overwrites them. The RTL also keeps them from one segment of a lane to
the next, while the model builds them again in each segment, so it counts
1,180 cycles too many on a segment that follows a fixed block on its lane.
The lane start of 15 cycles holds for the bench's read latency, and the rate
model adds no SDRAM latency to it.
