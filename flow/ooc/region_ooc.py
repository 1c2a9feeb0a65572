# ============================================================================
# region_ooc.py : one unit placed inside its floorplan rectangle
# ============================================================================
# Run as nextpnr --pre-place with FLOORPLAN_REGION naming a row of the region
# table (for example lane_c_left). Every cell of the out-of-context netlist is
# constrained to that region, because the unit's instance path is absent.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan  # noqa: E402

table = floorplan.default_table()
name = os.environ.get("FLOORPLAN_REGION", "")
floorplan.apply(ctx, floorplan.whole_region(floorplan.read_regions(table), name),  # noqa: F821
                f"{table}, region {name}")
