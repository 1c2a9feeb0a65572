# Test objects

Every file in this folder is written by `tests/gen/make_cases.py` and is
rewritten whole when it runs. Each object (`.gz`, or `.zz` for zlib) has a
JSON record with the model's expected results, cross-checked against
Python's zlib, and a `.trace` file with the segment trace at the default
`seg_min` of 8,192 bytes. The trace files hold nothing but trace lines, so
that a testbench can compare them as text.

The JSON fields that a testbench checks are listed below.

| Field | Meaning |
|---|---|
| `object_id` | id the trace and the packets carry (CRC-32 of the file name stem) |
| `status` | OBJECT_END status code (`status_name` spells it) |
| `bytes_delivered` | bytes in the object's DATA packets |
| `error_bit_offset` | fault position from the object's first bit, or 4294967295 |
| `output_crc32` | CRC-32 of the delivered bytes |
| `member_ends` | each MEMBER_END packet's computed and expected check and size, and status |
| `lane_error` | the ERROR token the head lane wrote (code and bit offset), or null |
| `expected_status` | the code the generator meant the object to produce |
| `zlib` | zlib's verdict and whether it agrees with the model |
