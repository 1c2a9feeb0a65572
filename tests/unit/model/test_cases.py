# ============================================================================
# test_cases.py : model against zlib and the committed cases
# ============================================================================

import json
import os

import pytest

from conftest import CASES
from cheju_model import card as card_module
from cheju_model.casecheck import check_case
from cheju_model.codes import STATUS_CODES

NAMES = sorted(name for name in os.listdir(CASES) if name.endswith(".json"))


def test_cases_present():
    assert len(NAMES) >= 60


@pytest.mark.parametrize("name", NAMES)
def test_case(name):
    result, problems = check_case(CASES, name)
    assert not problems, "; ".join(problems)


@pytest.mark.parametrize("name", [name for name in NAMES
                                  if not name.startswith(("text_", "literal_", "hexdump_", "csv_"))])
def test_intended_status(name):
    with open(os.path.join(CASES, name)) as handle:
        record = json.load(handle)
    assert record["status"] == STATUS_CODES[record["expected_status"]]
    assert record["zlib"]["agrees"]


def test_planted_wrong_byte(monkeypatch):
    """A check that cannot see one wrong output byte is no check."""
    original = card_module._Commit.flush_member

    def planted(self):
        if self.member is not None and len(self.member) > self.preset + 100:
            self.member[self.preset + 100] ^= 0x01
        original(self)

    monkeypatch.setattr(card_module._Commit, "flush_member", planted)
    result, problems = check_case(CASES, "text_l6_m8.json")
    assert result.status == 0x1B
    assert any(problem.startswith("output_crc32") for problem in problems)
    assert any(problem.startswith("zlib accepts") for problem in problems)
