"""Result of an eqcheck run as plain lines, exit 0 equivalent, 1 different, 2 no answer"""

import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
name = sys.argv[2] if len(sys.argv) > 2 else folder.name

try:
    status = int((folder / "exit_code").read_text())
    report = json.loads((folder / "report.json").read_text())
    points = report["designs"][0]["compare_points"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"{name}: no answer, the run left no readable report ({error!r})")
    sys.exit(2)

# Compare points of the golden side
comparison = report.get("comparison", {})
compared = comparison.get("compare_points_compared", 0)
seconds = report.get("resources", {}).get("wall_s", 0.0)
groups = [(points.get("top_outputs", 0), "outputs"), (points.get("other", 0), "macro and partition pins"),
          (points.get("sequential_inputs", 0), "register and clock gate inputs")]
parts = ", ".join(f"{count} {label}" for count, label in groups if count)
summary = f"{compared} compare points ({parts}), {seconds:.0f} s"

# Only exit 0 with every point compared is a pass
(folder / "claim.txt").write_text(report.get("claim", "") + "\n")
if status == 0 and report.get("verdict") == "EQUIVALENT" and compared > 0 \
        and compared == comparison.get("compare_points_comparable"):
    print(f"{name}: equivalent, {summary}")
    sys.exit(0)

if status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
    print(f"{name}: not equivalent, {summary}")
    for difference in comparison.get("differences", []):
        point = difference.get("golden", "").replace("$box.cell:", "")
        print(f"differs at {point}")
    sys.exit(1)

print(f"{name}: no answer (exit {status}, {report.get('verdict')}): {report.get('why', '')}")
sys.exit(2)
