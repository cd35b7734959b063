import json
import sys
from pathlib import Path

# A sign-off run's verdict, its checks and the items that the records quote, from its
# report.json. Usage: signoff_excerpt.py REPORT OUTPUT
report_path, output_path = Path(sys.argv[1]), Path(sys.argv[2])
if not report_path.is_file():
    sys.exit(f"signoff_excerpt: {report_path} not found")
report = json.loads(report_path.read_text())
for key in ("name", "verdict", "checks", "figures"):
    if key not in report:
        sys.exit(f"signoff_excerpt: {report_path} has no {key}")

QUOTED = {
    "slack": ("setup/", "hold/", "output_setup/", "output_hold/"),
    "electrical": ("slew/func/slow", "capacitance/func/slow", "fanout/func/slow"),
    "ir": ("drop/",),
    "drc": ("deck",),
    "lvs": ("top/", "opens", "shorts"),
    "size": ("cells",),
    "power": ("total",),
    "clocks": ("port_skew/func/slow", "slew/func"),
    "frozen": ("",),
    "goals": ("",),
}

lines = [f"Written by scripts/signoff_excerpt.py from {report_path}", ""]
verdict = report["verdict"]
lines.append(f"verdict: {verdict if isinstance(verdict, str) else json.dumps(verdict)}")
if report.get("release"):
    lines.append(f"release: {json.dumps(report['release'])}")
lines.append("")

# CHECKS
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    lines.append(f"{check.get('status', '?').upper():<5} {name:<12} {passed} of {len(items)} items passed")
    for item in items:
        if item.get("status") not in ("pass", None):
            lines.append(f"      {item.get('status')}: {item['name']}: {item.get('text', '')}")
    for note in check.get("notes", []):
        lines.append(f"      note: {note}")
lines.append("")

# QUOTED ITEMS
for name, prefixes in QUOTED.items():
    for item in report["checks"].get(name, {}).get("items", []):
        if any(item["name"].startswith(prefix) for prefix in prefixes):
            lines.append(f"{name} {item['name']}: {item.get('text', '')}")
lines.append("")

# FIGURES
for key, value in report["figures"].items():
    lines.append(f"{key} = {value:.6g}" if isinstance(value, float) else f"{key} = {value}")

output_path.parent.mkdir(parents=True, exist_ok=True)
output_path.write_text("\n".join(lines) + "\n")
print(f"signoff_excerpt: {output_path}, {verdict if isinstance(verdict, str) else ''}")
