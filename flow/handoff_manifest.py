import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--level", action="append", required=True, help="NAME:CORNER,CORNER")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def built(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).isoformat(timespec="seconds")


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True, text=True).stdout.strip()


entries = []


def deliver(source, target, level, kind, run, stamp=None, corner=None, mode=None, note=None, copy=True):
    source = Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"{source} is missing or empty")
    target = arguments.out / level / target
    if copy:
        shutil.copyfile(source, target)
    entry = {"file": str(target.relative_to(arguments.out)), "level": level, "kind": kind}
    if corner:
        entry["corner"] = corner
    if mode:
        entry["mode"] = mode
    entry["source"] = str(source)
    entry["run"] = run
    if source.parts[0] == "build":
        entry["built"] = built(source)
    elif git("status", "--porcelain", "--", str(source)):
        entry["checkout"] = "modified since the commit"
    if stamp:
        stamp = Path(stamp)
        if not stamp.is_file():
            fail(f"no stamp {stamp} for {source}")
        entry["stamp_sha256"] = digest(stamp)
    if note:
        entry["note"] = note
    entry["bytes"] = target.stat().st_size
    entry["sha256"] = digest(target)
    entries.append(entry)


# LEVELS
# Each level delivers its finish stage's results, the views made from them,
# the constraints that sign-off reads in each mode and the traced chains.
extraction = "one OpenRCX extraction with the kit's only rule set (rcx_patterns.rules, one process corner), delivered under every corner's name"
notes = []
for level_argument in arguments.level:
    level, _, corner_list = level_argument.partition(":")
    corners = corner_list.split(",")
    build = Path("build") / level
    final = f"{level} 6_final (finish stage)"
    views = f"{level} views (view stage on 6_final.odb and 6_final.spef)"
    (arguments.out / level).mkdir(parents=True, exist_ok=True)

    # A hardened block is merged when its cell in the GDS holds a layout. The
    # kit has no layout for the SRAM macros, so their cells stay empty.
    layout = klayout.db.Layout()
    layout.read(str(build / "6_final.gds"))
    top = layout.top_cell()
    blocks = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.child_instances() > 1000})
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells())
    merged = f"merged blocks: {', '.join(blocks) or 'none'}; empty macro cells without layout: {', '.join(empty) or 'none'}"
    deliver(build / "6_final.gds", f"{level}.gds", level, "gds", final, stamp=build / "stamps/final", note=merged)
    deliver(build / "6_final.v", f"{level}.v", level, "netlist", final, stamp=build / "stamps/final")
    deliver(build / "views" / f"{level}.lef", f"{level}.lef", level, "lef", views, stamp=build / "stamps/views")
    for corner in corners:
        deliver(build / "views" / f"{level}_{corner}.lib", f"{level}_{corner}.lib", level, "liberty", views,
                stamp=build / "stamps/views", corner=corner)
    for corner in corners:
        deliver(build / "6_final.spef", f"{level}_{corner}.spef", level, "spef", final, stamp=build / "stamps/final",
                corner=corner, note=extraction)

    # SDC
    # A mode's file may source a neighbour by its own folder, which is
    # delivered beside it. The sign-off procedures that every file sources
    # from the sign-off installation are not part of the hand-off.
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    modes = config.get("mode", [])
    if not modes:
        fail(f"signoff/{level}.toml names no mode")
    neighbours = {}
    for mode in modes:
        for sdc in mode["sdc"]:
            sdc = Path(sdc)
            deliver(sdc, sdc.name, level, "sdc", f"checkout {sdc}, as sign-off reads it", mode=mode["name"])
            for line in sdc.read_text().splitlines():
                if not re.match(r"\s*source\b", line):
                    continue
                local = re.match(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
                external = re.match(r"\s*source (/\S+)\s*$", line)
                if local:
                    neighbours.setdefault(sdc.parent / local.group(1), []).append(mode["name"])
                elif external:
                    notes.append(f"{level} {sdc.name} sources {external.group(1)} from the sign-off installation, which is not delivered")
                else:
                    fail(f"{sdc}: cannot follow '{line.strip()}'")
    for sdc, sourcing in neighbours.items():
        deliver(sdc, sdc.name, level, "sdc", f"checkout {sdc}, sourced by the mode files", mode=",".join(sourcing))

    chains = arguments.out / level / f"{level}_scan_chains.txt"
    deliver(chains, chains.name, level, "scan_chains", f"traced from {level} 6_final.odb by flow/handoff_scan.tcl",
            stamp=build / "stamps/final", copy=False)

# MANIFEST
modified = git("status", "--porcelain", "--untracked-files=no")
manifest = {
    "commit": git("rev-parse", "HEAD"),
    "checkout_modified": bool(modified),
    "packaged": datetime.datetime.now().isoformat(timespec="seconds"),
    "notes": sorted(set(notes)),
    "files": entries,
}
(arguments.out / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")
for entry in entries:
    print(f"{entry['file']:42} {entry['bytes']:>10}  {entry.get('corner', entry.get('mode', ''))}")
