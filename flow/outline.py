#!/usr/bin/env python3
"""Lane and top outline from the lane's standard-cell area at 52% utilization.

The area is read from the lane's floorplan log (synthesis with scan flops swapped in) unless given.
Heights are whole rows of 3.78 um and widths whole sites of 0.48 um, so that the lane's pins stay on
the top's tracks in either orientation.
"""

import argparse
import math
import re
from pathlib import Path

ROW = 3.78
SITE = 0.48
FLOW_DIR = Path(__file__).resolve().parent
LOG = FLOW_DIR.parent / "build/flow/logs/ihp-sg13g2/csc_lane/base/2_3_floorplan_tapcell.log"


def settings():
    values = {}
    for path in (FLOW_DIR / "sizes.mk", FLOW_DIR / "csc_lane/config.mk"):
        for name, value in re.findall(r"^export (CSC_\w+) = ([0-9.]+)$", path.read_text(), re.M):
            values[name] = float(value)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--area", type=float, help="standard-cell area in um2")
    parser.add_argument("--utilization", type=float, default=0.52)
    args = parser.parse_args()
    size = settings()
    width = size["CSC_LANE_WIDTH"]

    area = args.area
    if area is None:
        match = re.search(r"Standard-cell area (\d+) um2", LOG.read_text())
        area = float(match.group(1))

    # Rows run from one row above the lane's south edge to the SRAM keep-out below the macro row.
    core_width = width - 2 * 2.88
    keepout = 191.34 + size["CSC_MACRO_HALO"]
    rows = round(area / args.utilization / core_width / ROW)
    height = ROW * math.ceil((ROW + rows * ROW + keepout) / ROW)
    rows = math.floor((height - keepout - ROW) / ROW)
    utilization = area / (rows * ROW * core_width)

    # Lower leg and die, with the lower leg at 0.65 of the height and the notch 0.4 of the width
    die_width = size["CSC_WEST_COLUMN"] + width + size["CSC_EAST_COLUMN"]
    lower_leg = (size["CSC_SOUTH_MARGIN"] + 4 * height + 3 * size["CSC_CHANNEL"]
                 + size["CSC_NORTH_MARGIN"])
    die_height = ROW * math.ceil(lower_leg / 0.65 / ROW)
    notch_x = SITE * round(0.6 * die_width / SITE)

    print(f"standard-cell area {area:.0f} um2")
    print(f"lane {width:.2f} x {height:.2f} um, {rows} rows, utilization {100 * utilization:.1f}%")
    print(f"lower leg {lower_leg:.2f} um, die {die_width:.2f} x {die_height:.2f} um "
          f"(lower leg {100 * lower_leg / die_height:.1f}% of the height)")
    print(f"notch {die_width - notch_x:.2f} x {die_height - lower_leg:.2f} um from x = {notch_x:.2f}, "
          f"y = {lower_leg:.2f} um")


if __name__ == "__main__":
    main()
