import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


results, run, stepping = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
folder = results / "handoff"
manifest = folder / "manifest.txt"
faults = []

# SIGN-OFF RUN
report = json.loads((run / "report.json").read_text())
checks = report["checks"]
counts = {}
for check in checks.values():
    counts[check["status"]] = counts.get(check["status"], 0) + 1
others = ", ".join(f"{number} {status}" for status, number in sorted(counts.items()) if status not in ("pass", "n/a"))
verdict = f"{report['verdict']} {report['name']}: {counts.get('pass', 0)} passed"
if others:
    verdict += f", {others}"
absent = [name for name, check in checks.items() if check["status"] == "n/a"]
if absent:
    verdict += "; not applicable: " + ", ".join(absent)
if report["not_run"]:
    verdict += "; not run: " + ", ".join(report["not_run"])
if report["verdict"] != "PASS":
    faults.append(f"the sign-off run's verdict is {report['verdict']}")

# The parasitics belong to this layout only if sign-off read the same DEF and GDS.
files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
sums = {path: sha256(path) for path in files}
layout = []
for source, copy in (("final.def", "anteater.def"), ("final.gds", "anteater.gds")):
    key = str(results / source)
    if key not in report["inputs"]:
        faults.append(f"the sign-off run does not list {key} among its inputs")
        layout.append(f"{copy} not among the sign-off inputs")
    elif report["inputs"][key] != sums.get(folder / copy):
        faults.append(f"{copy} differs from the {key} that sign-off read")
        layout.append(f"{copy} DIFFERS from the file that sign-off read ({report['inputs'][key]})")
    else:
        layout.append(f"{copy} is the file that sign-off read")

# SOURCES
commit = git("rev-parse", "HEAD")
changed = [line for line in git("status", "--porcelain").splitlines() if line]
tree = "clean" if not changed else f"{len(changed)} paths changed or untracked"

# MANIFEST
lines = [
    f"anteater, stepping {stepping}",
    "",
    f"commit      {commit}",
    f"tree        {tree}",
    f"sign-off    {run}",
    f"verdict     {verdict}",
    *(f"layout      {line}" for line in layout),
    "",
    f"{'file':<44} {'bytes':>12}  sha256",
]
for path in files:
    lines.append(f"{str(path.relative_to(folder)):<44} {path.stat().st_size:>12}  {sums[path]}")
manifest.write_text("\n".join(lines) + "\n")

for fault in faults:
    print(f"handoff_manifest: {fault}")
sys.exit(1 if faults else 0)
