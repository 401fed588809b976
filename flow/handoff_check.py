import json
import os
import re
import sys
from pathlib import Path

# A check that cannot run exits with 2, a check that fails with 1.
if len(sys.argv) < 3:
    print("usage: handoff_check.py MANIFEST FILE...")
    sys.exit(2)
manifest_path = Path(sys.argv[1])
expected = sys.argv[2:]
try:
    manifest = json.loads(manifest_path.read_text())
    entries = {entry["file"]: entry for entry in manifest["files"]}
    commit = manifest["commit"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"handoff_check: CANNOT RUN ({manifest_path}: {error})")
    sys.exit(2)

# LISTING
errors = []
for name in expected:
    if name not in entries:
        errors.append(f"{name} is not in the manifest")
for name in entries:
    if name not in expected:
        errors.append(f"{name} is in the manifest but not expected")

# FILES
for name, entry in entries.items():
    path = manifest_path.parent / name
    if not path.is_file():
        errors.append(f"{name} is missing")
        continue
    size = path.stat().st_size
    if size == 0:
        errors.append(f"{name} is empty")
    elif size != entry.get("bytes"):
        errors.append(f"{name} has {size} bytes, the manifest {entry.get('bytes')}")
    for field in ("level", "kind", "source", "run"):
        if not entry.get(field):
            errors.append(f"{name} has no {field}")
    if entry.get("kind") in ("liberty", "spef") and not entry.get("corner"):
        errors.append(f"{name} has no corner")
    if entry.get("kind") == "sdc" and not entry.get("mode"):
        errors.append(f"{name} has no mode")

# SOURCED FILES
# A delivered SDC may source only a file beside it in the package, by its own
# folder. The sign-off procedures are not delivered, so a call to one fails.
package = os.path.abspath(manifest_path.parent)
local = re.compile(r"\[file join \[file dirname \[info script\]\] (\S+)\]$")
for name, entry in entries.items():
    path = manifest_path.parent / name
    if entry.get("kind") != "sdc" or not path.is_file():
        continue
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
            errors.append(f"{name}:{number} calls a sign-off procedure")
        words = re.match(r"(source|read_sdc|include)\s+(.+)$", line)
        if not words:
            continue
        target = words.group(2).strip()
        beside = local.match(target)
        sourced = os.path.abspath(os.path.join(path.parent, beside.group(1)) if beside else target)
        if not beside or os.path.commonpath([package, sourced]) != package:
            errors.append(f"{name}:{number} sources {target}, which is outside the package")
        elif not os.path.isfile(sourced):
            errors.append(f"{name}:{number} sources {beside.group(1)}, which is missing")

if errors:
    for error in errors:
        print(f"handoff_check: {error}")
    print(f"handoff_check: FAIL ({len(errors)} errors in {manifest_path})")
    sys.exit(1)
print(f"handoff_check: PASS ({len(expected)} files, commit {commit[:10]})")
