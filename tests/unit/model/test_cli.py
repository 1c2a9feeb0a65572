# ============================================================================
# test_cli.py : command line and rate model smoke tests
# ============================================================================

import json
import os
import subprocess
import sys

from conftest import CASES, ROOT
from cheju_model.card import ObjectIn, run_card
from cheju_model.rates import SCAN_BYTES, simulate


def run(*args):
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    return subprocess.run([sys.executable, "-m", "cheju_model"] + list(args),
                          cwd=ROOT, env=env, capture_output=True, text=True)


def test_decode_and_trace():
    path = os.path.join(CASES, "multi_member.gz")
    done = run("decode", path, "--trace", "-", "--json", os.devnull)
    assert done.returncode == 0, done.stderr
    with open(os.path.join(CASES, "multi_member.trace")) as handle:
        assert done.stdout == handle.read()


def test_frames_and_framing(tmp_path):
    path = os.path.join(CASES, "one_byte.gz")
    done = run("frames", path, "--payload", "8", "--id", "0x55")
    assert done.returncode == 0, done.stderr
    frames = done.stdout.split()
    assert len(frames) == 3
    items = [{"frame": frame} for frame in frames]
    items[1]["lost"] = True
    script = tmp_path / "script.json"
    script.write_text(json.dumps({"items": items}))
    done = run("framing", str(script))
    assert done.returncode == 0, done.stderr
    out = json.loads(done.stdout)
    assert [(o["id"], o["status_name"]) for o in out["objects"]] == [(0x55, "ST_FRAME_LOSS")]


def test_framing_flush_event(tmp_path):
    path = os.path.join(CASES, "one_byte.gz")
    done = run("frames", path, "--payload", "8", "--id", "0x56")
    assert done.returncode == 0, done.stderr
    frames = done.stdout.split()
    items = [{"frame": frames[0]}, {"flush": True}, {"frame": frames[1]}]
    script = tmp_path / "script.json"
    script.write_text(json.dumps({"items": items}))
    done = run("framing", str(script))
    assert done.returncode == 0, done.stderr
    out = json.loads(done.stdout)
    assert out["events"] == [{"code": 3, "id": 0x56}]
    assert [(o["id"], o["status_name"]) for o in out["objects"]] == [(0x56, "ST_FLUSH")]
    assert out["counters"]["FRAMES_DISCARDED"] == 1


def test_lane_command():
    path = os.path.join(CASES, "one_byte.gz")
    done = run("lane", path, "--obj-start")
    assert done.stdout.split()[:2] == ["198", "041"]


def test_rate_model_runs():
    with open(os.path.join(CASES, "text_l6_m8.gz"), "rb") as handle:
        data = handle.read()
    obj = ObjectIn(1, data)
    card = run_card([obj], stats=True, speculative=True)
    timing = simulate(obj, card.objects[0], SCAN_BYTES)
    assert timing.cycles >= len(data) / SCAN_BYTES
    assert timing.reads >= len(data)
    assert timing.lane_cycles > timing.cycles
