# ============================================================================
# corpora.py : synthetic text, log, hex-dump and CSV data
# ============================================================================

import base64
import random

ONSETS = ["b", "c", "d", "f", "g", "h", "k", "l", "m", "n", "p", "r", "s", "t",
          "v", "w", "br", "ch", "cl", "dr", "fl", "gr", "pl", "pr", "sh", "sl",
          "st", "th", "tr", ""]
VOWELS = ["a", "e", "i", "o", "u", "ai", "ea", "io", "ou", "y"]
CODAS = ["", "", "n", "r", "s", "t", "l", "ck", "ng", "nd", "st", "rt", "m"]
LEVELS = ["INFO", "INFO", "INFO", "DEBUG", "WARN", "ERROR"]


class WordGenerator:
    """Pronounceable words with a Zipf-like frequency over a vocabulary."""

    def __init__(self, rng, vocabulary=30000, exponent=0.8):
        self.rng = rng
        self.words = []
        seen = set()
        while len(self.words) < vocabulary:
            syllables = rng.choice([1, 1, 2, 2, 2, 3, 3, 4])
            word = "".join(rng.choice(ONSETS) + rng.choice(VOWELS) + rng.choice(CODAS)
                           for _ in range(syllables))
            if word not in seen:
                seen.add(word)
                self.words.append(word)
        self.weights = [1.0 / (rank + 1) ** exponent for rank in range(vocabulary)]
        self.cumulative = []
        total = 0.0
        for weight in self.weights:
            total += weight
            self.cumulative.append(total)

    def word(self):
        return self.rng.choices(self.words, cum_weights=self.cumulative)[0]

    def phrase(self, low, high):
        return " ".join(self.word() for _ in range(self.rng.randint(low, high)))


def text_corpus(size, seed=1):
    """Changelog entries and service log lines, about 2.7:1 under gzip -6."""
    rng = random.Random(seed)
    words = WordGenerator(rng)
    hosts = ["node%02d" % index for index in range(24)]
    services = [words.word() + "d" for _ in range(12)]
    out = []
    total = 0
    version = [1, 0, 0]
    second = 0
    while total < size:
        if rng.random() < 0.08:
            version[2] += 1
            if rng.random() < 0.2:
                version[1] += 1
                version[2] = 0
            lines = ["", "%s (%d.%d.%d) stable; urgency=%s" % (
                words.word(), version[0], version[1], version[2],
                rng.choice(["low", "medium", "high"])), ""]
            for _ in range(rng.randint(2, 7)):
                lines.append("  * %s %s (#%d)" % (
                    rng.choice(["Fix", "Add", "Remove", "Update", "Handle"]),
                    words.phrase(3, 12), rng.randint(100, 9999)))
            lines.append(" -- %s %s <%s@%s.org>  %s" % (
                words.word().title(), words.word().title(), words.word(),
                words.word(), "Mon, %02d Jan 2026 %02d:%02d:%02d +0000" % (
                    rng.randint(1, 28), rng.randint(0, 23), rng.randint(0, 59),
                    rng.randint(0, 59))))
            block = "\n".join(lines) + "\n"
        else:
            second += rng.randint(0, 3)
            block = "2026-01-%02d %02d:%02d:%02d.%03d %-5s %s.%s[%d]: %s %s=%d %s\n" % (
                1 + (second // 86400) % 28, (second // 3600) % 24,
                (second // 60) % 60, second % 60, rng.randint(0, 999),
                rng.choice(LEVELS), rng.choice(hosts), rng.choice(services),
                rng.randint(1000, 1200), words.phrase(2, 8), words.word(),
                rng.randint(0, 100000), words.phrase(0, 4))
        out.append(block)
        total += len(block)
    return "".join(out).encode()[:size]


def literal_corpus(size, seed=2):
    """Base64 lines of random bytes: nearly every symbol is a literal."""
    rng = random.Random(seed)
    raw = rng.randbytes(size * 3 // 4 + 64)
    encoded = base64.encodebytes(raw)
    return encoded[:size]


def hexdump_corpus(size, seed=3):
    """Canonical hex dump of random bytes."""
    rng = random.Random(seed)
    out = []
    total = 0
    offset = 0
    while total < size:
        chunk = rng.randbytes(16)
        hex_part = " ".join("%02x" % byte for byte in chunk[:8]) + "  " + \
            " ".join("%02x" % byte for byte in chunk[8:])
        text = "".join(chr(byte) if 32 <= byte < 127 else "." for byte in chunk)
        line = "%08x  %s  |%s|\n" % (offset, hex_part, text)
        out.append(line)
        total += len(line)
        offset += 16
    return "".join(out).encode()[:size]


def csv_corpus(size, seed=4):
    """CSV rows of random readings."""
    rng = random.Random(seed)
    out = ["id,timestamp,sensor,value,delta,flag\n"]
    total = len(out[0])
    row = 0
    stamp = 1767225600
    while total < size:
        stamp += rng.randint(1, 5)
        line = "%d,%d,s%03d,%.4f,%+.3f,%s\n" % (
            row, stamp, rng.randint(0, 255), rng.uniform(-500, 500),
            rng.gauss(0, 3), rng.choice("ABCDX"))
        out.append(line)
        total += len(line)
        row += 1
    return "".join(out).encode()[:size]
