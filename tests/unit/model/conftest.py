# ============================================================================
# conftest.py : import paths for the model tests
# ============================================================================

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")

for path in (os.path.join(ROOT, "model"), os.path.join(ROOT, "tests", "gen")):
    if path not in sys.path:
        sys.path.insert(0, path)
