#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

RESET_IF = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\s*\)\s*begin\s*$")
ANY_RESET_IF = re.compile(r"\bif\s*\(\s*!\s*\w*rst_n\s*\)")
ALWAYS_FF = re.compile(r"^\s*always_ff\s*@\s*\(\s*posedge\s+\w+\s*\)\s*begin\s*$")
ASSIGNMENT = re.compile(r"^\s*[\w\[\]:.+]+\s*<=\s*[^;]+;\s*$")


def cannot_run(message):
    print(f"reset_campaign: CANNOT RUN, {message}")
    sys.exit(2)


# FAULT SITES
# Every register assignment in the reset branch of an always_ff block, in the files of both
# levels. A reset test in any other form stops the campaign, because its sites would be lost.
def design_files():
    files = []
    for description in ("design.json", "designs/scx_part.json"):
        for name in json.loads((ROOT / description).read_text())["files"]:
            if name not in files:
                files.append(name)
    return files


def reset_sites(name):
    lines = (ROOT / name).read_text().splitlines()
    sites = []
    previous = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if ANY_RESET_IF.search(line) and not line.lstrip().startswith("//"):
            if not RESET_IF.match(line) or not ALWAYS_FF.match(previous):
                cannot_run(f"unrecognized reset branch at {name}:{index + 1}: {line.strip()}")
            depth = 1
            index += 1
            while depth > 0:
                if index >= len(lines):
                    cannot_run(f"reset branch at {name} runs past the end of the file")
                body = lines[index]
                words = re.findall(r"\b(begin|end)\b", body)
                depth += words.count("begin") - words.count("end")
                if depth > 0 and body.strip():
                    if not ASSIGNMENT.match(body):
                        cannot_run(f"unparsed line in a reset branch at {name}:{index + 1}: {body.strip()}")
                    sites.append((name, index + 1, body.strip()))
                index += 1
            continue
        if line.strip():
            previous = line
        index += 1
    return sites


# DRAW
# Each site is ranked by a hash of the seed, its file, its text and its rank among equal lines of
# that file, so the draw is the same on every Python version and survives line shifts.
def draw(sites, seed, count):
    seen = {}
    keyed = []
    for name, number, text in sites:
        rank = seen.get((name, text), 0)
        seen[(name, text)] = rank + 1
        key = hashlib.sha256(f"{seed}|{name}|{text}|{rank}".encode()).hexdigest()
        keyed.append((key, (name, number, text)))
    keyed.sort()
    chosen = [site for _, site in keyed[:count]]
    return sorted(chosen, key=lambda site: (site[0], site[1]))


def write_patch(site, path):
    name, number, _ = site
    before = (ROOT / name).read_text().splitlines(keepends=True)
    after = before[:number - 1] + before[number:]
    diff = difflib.unified_diff(before, after, fromfile=f"a/{name}", tofile=f"b/{name}")
    path.write_text("".join(diff))


# CASES
def run_case(check, number, site, folder, limit):
    patch = folder / f"fault_{number:03d}.patch"
    log = folder / f"fault_{number:03d}.log"
    write_patch(site, patch)
    command = ["timeout", str(limit), check, "--patch", str(patch), "--build", str(folder / f"fault_{number:03d}")]
    with log.open("w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status == 1:
        verdict = "caught"
    elif status == 0:
        verdict = "missed"
    else:
        verdict = "cannot_run"
    tail = log.read_text().strip().splitlines()
    return number, site, verdict, status, tail[-1] if tail else ""


def main():
    parser = argparse.ArgumentParser(description="Lost-reset campaign for the four-state reset check")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a case")
    parser.add_argument("--check", default="tests/reset_xcheck.sh")
    parser.add_argument("--out", default="build/checks/reset_campaign")
    parser.add_argument("--floor", type=int, default=0, help="fewest caught faults that pass")
    parser.add_argument("--list", action="store_true", help="print the drawn faults and stop")
    arguments = parser.parse_args()

    if arguments.jobs > 4:
        cannot_run("at most 4 cases may run at once")

    sites = []
    for name in design_files():
        sites += reset_sites(name)
    if len(sites) < arguments.count:
        cannot_run(f"only {len(sites)} reset assignments for a draw of {arguments.count}")
    chosen = draw(sites, arguments.seed, arguments.count)

    if arguments.list:
        for number, (name, line, text) in enumerate(chosen, 1):
            print(f"{number:03d} {name}:{line} {text}")
        print(f"reset_campaign: {len(sites)} reset assignments, seed {arguments.seed}, {len(chosen)} drawn")
        return 0

    folder = ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("fault_*.patch")) + list(folder.glob("fault_*.log")):
        stale.unlink()
    check = str(ROOT / arguments.check)
    start = time.time()

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, check, number, site, folder, arguments.timeout)
                   for number, site in enumerate(chosen, 1)]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    results.sort()

    # REPORT
    counts = {"caught": 0, "missed": 0, "cannot_run": 0}
    lines = []
    for number, (name, line, text), verdict, status, last in results:
        counts[verdict] += 1
        lines.append(f"{verdict.upper():10s} {number:03d} {name}:{line} {text}")
        if verdict == "cannot_run":
            lines.append(f"           exit {status}: {last}")
    (folder / "results.txt").write_text("\n".join(lines) + "\n")
    for entry in lines:
        if not entry.startswith("CAUGHT"):
            print(entry)

    seconds = round(time.time() - start)
    summary = (f"seed {arguments.seed}, {len(results)} of {len(sites)} reset assignments, "
               f"{counts['caught']} caught, {counts['missed']} missed, {counts['cannot_run']} cannot run, {seconds} s")
    if counts["cannot_run"]:
        print(f"reset_campaign: CANNOT RUN ({summary})")
        return 2
    if counts["caught"] < arguments.floor:
        print(f"reset_campaign: FAIL, fewer than {arguments.floor} caught ({summary})")
        return 1
    print(f"reset_campaign: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
