# ============================================================================
# codes.py : token, status and event codes of the card
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
LANES        = 8
SEG_SLOTS    = 16
STAGE_UNITS  = 28672
WINDOW_BYTES = 32768
SEG_MIN      = 8192
NO_OFFSET    = 0xFFFFFFFF
NO_OBJECT    = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Control tokens
# ----------------------------------------------------------------------------
CTL_EOB          = 0
CTL_HIT          = 1
CTL_PASS         = 2
CTL_MEMBER_START = 3
CTL_MEMBER_END   = 4
CTL_OBJECT_DONE  = 5
CTL_ERROR        = 6
CTL_DICT         = 7

CTL_PAYLOAD = {
    CTL_EOB:          0,
    CTL_HIT:          1,
    CTL_PASS:         1,
    CTL_MEMBER_START: 0,
    CTL_MEMBER_END:   8,
    CTL_OBJECT_DONE:  0,
    CTL_ERROR:        5,
    CTL_DICT:         4,
}

CTL_NAMES = {
    CTL_EOB:          "EOB",
    CTL_HIT:          "HIT",
    CTL_PASS:         "PASS",
    CTL_MEMBER_START: "MEMBER_START",
    CTL_MEMBER_END:   "MEMBER_END",
    CTL_OBJECT_DONE:  "OBJECT_DONE",
    CTL_ERROR:        "ERROR",
    CTL_DICT:         "DICT",
}


def unit_ctl(kind):
    return 0x180 | (kind << 3)


# ----------------------------------------------------------------------------
# Status codes
# ----------------------------------------------------------------------------
ST_OK              = 0x00
ST_FRAME_LOSS      = 0x01
ST_LINK_DOWN       = 0x02
ST_FLUSH           = 0x03
ST_BAD_HEADER      = 0x10
ST_BAD_HCRC        = 0x11
ST_BAD_BTYPE       = 0x12
ST_BAD_STORED_LEN  = 0x13
ST_BAD_CL_CODE     = 0x14
ST_BAD_REPEAT      = 0x15
ST_BAD_LITLEN_CODE = 0x16
ST_BAD_DIST_CODE   = 0x17
ST_BAD_SYMBOL      = 0x18
ST_TRUNCATED       = 0x19
ST_DIST_TOO_FAR    = 0x1A
ST_BAD_CRC         = 0x1B
ST_BAD_ISIZE       = 0x1C
ST_BAD_COUNTS      = 0x1D
ST_BAD_ADLER       = 0x20
ST_NO_DICT         = 0x21

STATUS_NAMES = {value: name for name, value in list(globals().items())
                if name.startswith("ST_")}
STATUS_CODES = {name: value for value, name in STATUS_NAMES.items()}

FRAMING_CUTS = (ST_FRAME_LOSS, ST_LINK_DOWN, ST_FLUSH)

# ----------------------------------------------------------------------------
# Segment trace outcomes
# ----------------------------------------------------------------------------
TR_START = "start"
TR_HIT   = "hit"
TR_PASS  = "pass"
TR_DROP  = "drop"

# ----------------------------------------------------------------------------
# Host packets and events
# ----------------------------------------------------------------------------
PK_DATA         = 0x1
PK_MEMBER_END   = 0x2
PK_OBJECT_END   = 0x3
PK_REG_RESPONSE = 0x4
PK_EVENT        = 0x5
PK_OBJECT_START = 0x6

EVT_LINK_DOWN = 0x01
EVT_LINK_UP   = 0x02
EVT_FLUSH     = 0x03

DATA_PACKET_BYTES = 1020

# ----------------------------------------------------------------------------
# Storage framing
# ----------------------------------------------------------------------------
ETHERTYPE_STORAGE = 0x88B5
STORAGE_VERSION   = 1
STORAGE_HEADER    = 16
MAX_PAYLOAD       = 1484
MIN_FRAME         = 60
FLAG_FIRST        = 0x01
FLAG_LAST         = 0x02
WRAP_GZIP         = 0
WRAP_ZLIB         = 1
DEFAULT_MAC       = bytes.fromhex("020000000001")
DEFAULT_SOURCE    = bytes.fromhex("020000000002")
OBJECT_TIMEOUT    = 133333
