"""Setup and hold slack of two sign-off runs, mode by mode and corner by corner, as a table."""

import json
import sys

before = json.load(open(sys.argv[1]))["figures"]
after = json.load(open(sys.argv[2]))["figures"]

print(".. list-table::")
print("   :header-rows: 1")
print()
for cells in (("Mode", "Corner", "Setup before (ps)", "Setup after (ps)", "Hold before (ps)", "Hold after (ps)"),):
    print("   * - " + "\n     - ".join(cells))
for mode in ("func", "shift", "mbist"):
    for corner in ("SS", "TT", "FF"):
        values = []
        for figures in (before, after):
            values.append(figures[f"setup_slack_{mode}_{corner}_ns"] * 1000)
        for figures in (before, after):
            values.append(figures[f"hold_slack_{mode}_{corner}_ns"] * 1000)
        row = [mode, corner] + [f"{value:+.1f}" for value in values]
        print("   * - " + "\n     - ".join(row))
