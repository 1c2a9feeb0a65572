# ============================================================================
# reference.py : Python zlib as the reference inflater
# ============================================================================

import zlib


class Reference:
    """zlib's verdict on one object.

    ok is True when every member decodes and checks and the last trailer
    ends exactly at the object's end. truncated is True when zlib ran out of
    input inside a member. partial holds the bytes zlib produced before it
    stopped, fed one byte at a time so that its output reaches the fault.
    """

    def __init__(self):
        self.ok = False
        self.truncated = False
        self.message = ""
        self.output = b""
        self.partial = b""
        self.members = 0


def inflate(data, zlib_wrapper=False, dictionaries=None, partial=True):
    """Decode every member of an object with zlib.decompressobj.

    zlib.decompress stops at the first member's end and ignores what
    follows, so members are taken one at a time from unused_data, and input
    left after a member must start another.
    """
    ref = Reference()
    wbits = 15 if zlib_wrapper else 31
    remaining = bytes(data)
    output = bytearray()
    if not remaining:
        ref.truncated = True
        ref.message = "empty object"
        return ref
    while remaining:
        zdict = _find_dictionary(remaining, zlib_wrapper, dictionaries)
        engine = (zlib.decompressobj(wbits, zdict=zdict) if zdict is not None
                  else zlib.decompressobj(wbits))
        try:
            output += engine.decompress(remaining)
            output += engine.flush()
        except zlib.error as error:
            ref.message = str(error)
            ref.output = bytes(output)
            if partial:
                ref.partial = bytes(output) + _partial(remaining, wbits, zdict)
            return ref
        if not engine.eof:
            ref.truncated = True
            ref.message = "input ends inside a member"
            ref.output = bytes(output)
            ref.partial = bytes(output)
            return ref
        ref.members += 1
        remaining = engine.unused_data
    ref.ok = True
    ref.output = bytes(output)
    ref.partial = ref.output
    return ref


def _find_dictionary(stream, zlib_wrapper, dictionaries):
    if not zlib_wrapper or not dictionaries or len(stream) < 6:
        return None
    if not stream[1] & 0x20:
        return None
    return dictionaries.get(int.from_bytes(stream[2:6], "big"))


def _partial(stream, wbits, zdict):
    engine = (zlib.decompressobj(wbits, zdict=zdict) if zdict is not None
              else zlib.decompressobj(wbits))
    output = bytearray()
    for index in range(len(stream)):
        try:
            output += engine.decompress(stream[index:index + 1])
        except zlib.error:
            break
        if engine.eof:
            break
    return bytes(output)
