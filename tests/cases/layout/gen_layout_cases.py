#!/usr/bin/env python3
# ============================================================================
# gen_layout_cases.py : skew schedules that the clock-tree check must fail
# ============================================================================

import csv
import os
import sys

HEADER = ["level", "group", "clock", "pins", "planned_ps", "path"]

LANE_A = " ".join(f"g_slice*.u_slice/{name}*/CLK" for name in
                  ["metric_a", "survivor_a", "rival_msb_a", "rival_lsb_a",
                   "delta_msb_a", "delta_lsb_a", "entry_a"])
LANE_B = " ".join(f"g_slice*.u_slice/{name}*/CLK" for name in
                  ["candidate_b", "delta_msb_b", "delta_lsb_b", "entry_b"])
TOP_READ = "u_core/g_bank*.u_bank/u_ram/u_ram/rclk u_core/g_bank*.u_bank/lookup_entry*/CLK"

# Planned offsets of 300 ps lie beyond the 120 ps that any group may take.
CASES = {
    "skew_unmatched.csv": [
        ["sova_lane", "acs_b", "lclk", LANE_B, "0", "group B to group A"],
        ["sova_lane", "acs_c", "lclk", "g_slice*.u_slice/no_such_register*/CLK", "0", "none"],
        ["sova_top", "hist_read", "cclk", TOP_READ, "0", "read data, forwarding"],
        ["sova_top", "hist_none", "cclk", "u_core/g_bank*.u_bank/u_ram/u_ram/no_such_clk", "0", "none"],
    ],
    "skew_offset.csv": [
        ["sova_lane", "acs_b", "lclk", LANE_B, "-300", "group B to group A"],
        ["sova_lane", "acs_a", "lclk", LANE_A, "300", "group B to group A"],
        ["sova_top", "hist_read", "cclk", TOP_READ, "-300", "read data, forwarding"],
    ],
}


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        folder = sys.argv[2]
    elif len(sys.argv) != 1:
        sys.exit("usage: gen_layout_cases.py [--out DIR]")
    os.makedirs(folder, exist_ok=True)
    for name, rows in CASES.items():
        with open(os.path.join(folder, name), "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
