# ============================================================================
# casecheck.py : model against zlib and a case's JSON record
# ============================================================================

import json
import os
import zlib

from .card import ObjectIn, run_card
from .codes import SEG_MIN
from .reference import inflate


def load_case(folder, json_name):
    with open(os.path.join(folder, json_name)) as handle:
        expected = json.load(handle)
    with open(os.path.join(folder, expected["file"]), "rb") as handle:
        data = handle.read()
    dictionaries = None
    if expected.get("dictionary"):
        with open(os.path.join(folder, expected["dictionary"]), "rb") as handle:
            dictionary = handle.read()
        dictionaries = {zlib.adler32(dictionary): dictionary}
    return expected, data, dictionaries


def compare(expected, result, reference, trace_text=None, expected_trace=None):
    """Problems found, as a list of short strings (empty when all agree)."""
    problems = []
    for key, actual in (("status", result.status),
                        ("bytes_delivered", result.delivered),
                        ("error_bit_offset", result.error_offset),
                        ("output_crc32", zlib.crc32(result.output))):
        if key in expected and expected[key] != actual:
            problems.append("%s %r, JSON %r" % (key, actual, expected[key]))
    if "member_ends" in expected:
        ends = [end.as_dict() for end in result.member_ends]
        if ends != expected["member_ends"]:
            problems.append("member ends differ")
    if (result.status == 0) != reference.ok:
        problems.append("zlib %s" % ("accepts" if reference.ok
                                     else "rejects (%s)" % reference.message))
    elif reference.ok and result.output != reference.output:
        first = next((index for index, (a, b) in enumerate(
            zip(result.output, reference.output)) if a != b),
            min(len(result.output), len(reference.output)))
        problems.append("output differs from zlib at byte %d" % first)
    elif not reference.ok and reference.partial and \
            not result.output.startswith(reference.partial):
        problems.append("zlib's partial output is not a prefix of the model's")
    if expected_trace is not None and trace_text != expected_trace:
        problems.append("segment trace differs")
    return problems


def check_case(folder, json_name, seg_min=SEG_MIN, partial=True):
    expected, data, dictionaries = load_case(folder, json_name)
    zlib_wrapper = expected["wrapper"] == "zlib"
    card = run_card([ObjectIn(expected["object_id"], data, zlib_wrapper)],
                    expected.get("seg_min", seg_min), dictionaries)
    result = card.objects[0]
    reference = inflate(data, zlib_wrapper, dictionaries, partial=partial)
    trace_path = os.path.join(folder, json_name[:-5] + ".trace")
    expected_trace = None
    if os.path.exists(trace_path):
        with open(trace_path) as handle:
            expected_trace = handle.read()
    problems = compare(expected, result, reference, card.trace_text(), expected_trace)
    return result, problems
