import json
import re
import sys
from pathlib import Path

log, report, settings, out = (Path(name) for name in sys.argv[1:5])
stepping = sys.argv[5] if len(sys.argv) > 5 else "stepping B"

# ECO LOG
if not log.is_file():
    sys.exit(f"eco_summary: {log} not found, run make eco-b")
lines = [line for line in log.read_text().splitlines() if re.match(r"(start|change|repair|unit|eco|repaired|final)[ :]", line)]
missing = [step for step in ("start", "eco", "repaired", "final") if not any(re.match(step + r"[ :]", line) for line in lines)]
if missing:
    sys.exit(f"eco_summary: {log} has no line of {', '.join(missing)}")
counts = None
for line in lines:
    found = re.match(r"eco: (\d+) cells added, (?:(\d+) removed, )?(\d+) moved \(([\d.]+)% of (\d+)\), (\d+) resized, (\d+) nets rerouted$", line)
    if found:
        counts = [int(found[1]), None if found[2] is None else int(found[2]), int(found[3]), float(found[4]),
                  int(found[5]), int(found[6]), int(found[7])]
if counts is None:
    sys.exit(f"eco_summary: the eco line of {log} does not parse")
added, removed, moved, moved_percent, start_count, resized, rerouted = counts
limit = re.search(r"^set move_limit_percent (\S+)", settings.read_text(), re.M)
if not limit:
    sys.exit(f"eco_summary: no move_limit_percent in {settings}")

# SIGN-OFF FIGURES
figures = json.loads(report.read_text())["figures"]
names = {"cells added": "cells_added", "cells moved": "cells_moved", "cells resized": "cells_resized",
         "cells removed": "cells_removed", "nets rerouted": "nets_rerouted"}
own = {"cells added": added, "cells moved": moved, "cells resized": resized, "cells removed": removed,
       "nets rerouted": rerouted}

table = [f"{'figure':<16} {'ECO log':>10} {'sign-off':>10}"]
for label, key in names.items():
    theirs = figures.get(key)
    table.append(f"{label:<16} {'.' if own[label] is None else own[label]:>10} {'.' if theirs is None else int(theirs):>10}")

# Both count the same new and moved cells when the log is of the ECO that was signed off.
faults = []
for label in ("cells added", "cells moved"):
    theirs = figures.get(names[label])
    if theirs is not None and int(theirs) != own[label]:
        faults.append(f"{label}: {own[label]} in {log}, {int(theirs)} in {report}")

text = [
    f"ECO of {stepping}, from {log} and {report}",
    "",
    *table,
    "",
    f"moved share: {moved_percent:.2f}% of {start_count} instances (limit {limit[1]}%)",
    "",
    "Sign-off compares the final DEF with the start DEF, antenna jumpers and the router's",
    "repairs included, so its counts of resized cells and rerouted nets can be larger.",
    "",
    "ECO log:",
    *lines,
]
out.write_text("\n".join(text) + "\n")
for fault in faults:
    print(f"eco_summary: {fault}; the log is not of the ECO that sign-off read")
sys.exit(1 if faults else 0)
