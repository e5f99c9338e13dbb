#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = ["common", "link", "cache", "parity", "sdram", "emmc", "regs", "top"]
POINT = re.compile(r"^C '(.*)' (\d+)$")
LINE_SET = re.compile(r"^\d+(-\d+)?(,\d+(-\d+)?)*$")

# EXCLUSION RULES
# A line is left out only when no simulation of a design that elaborates can run it. Each rule takes
# the source lines of one file and returns the numbers (from 1) of the lines it removes.
def elaboration_guards(source):
    return {number for number, text in enumerate(source, 1) if re.search(r"\$(error|fatal)\s*\(", text)}


def constant_functions(source):
    lines = set()
    for start, text in enumerate(source, 1):
        match = re.match(r"\s*function\b.*?(\w+)\s*\(", text)
        if not match:
            continue
        end = start
        while end < len(source) and not re.match(r"\s*endfunction\b", source[end - 1]):
            end += 1
        call = re.compile(r"\b" + match.group(1) + r"\s*\(")
        callers = [text for number, text in enumerate(source, 1)
                   if call.search(text) and not start <= number <= end]
        if callers and all(re.match(r"\s*(localparam|parameter)\b", text) for text in callers):
            lines.update(range(start, end + 1))
    return lines


EXCLUSIONS = [
    (elaboration_guards,
     "elaboration guard ($error or $fatal): a parameter check that stops the build"),
    (constant_functions,
     "constant function called only from parameter declarations: it runs at elaboration, never in simulation"),
]


def fail(message):
    print(f"FAIL coverage: {message}")
    sys.exit(1)


def parse_lines(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    # {(repo path, point key without instance): count summed over instances}
    if not os.path.isfile(path):
        fail(f"{path} not found (no coverage data was written)")
    points = defaultdict(int)
    total = 0
    with open(path, errors="replace") as data:
        for number, line in enumerate(data, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = POINT.match(line)
            if not match:
                fail(f"{path}:{number}: not a coverage point: {line[:80]!r}")
            fields = {}
            for item in match.group(1).split("\x01"):
                if item:
                    key, separator, value = item.partition("\x02")
                    if not separator:
                        fail(f"{path}:{number}: field without a value: {item[:40]!r}")
                    fields[key] = value
            if "f" not in fields or "t" not in fields:
                fail(f"{path}:{number}: point without a file or type")
            total += 1
            if fields["t"] not in ("line", "branch") or not fields.get("S"):
                continue
            if not LINE_SET.match(fields["S"]):
                fail(f"{path}:{number}: bad line set {fields['S'][:40]!r}")
            name = "/" + fields["f"].replace("\\", "/")
            if "/rtl/" not in name:
                continue
            relative = "rtl/" + name.rsplit("/rtl/", 1)[1]
            key = tuple(sorted((k, v) for k, v in fields.items() if k not in ("h", "page")))
            points[(relative, key)] += int(match.group(2))
    if total == 0:
        fail(f"{path} holds no coverage points")
    return points


def listed_files():
    path = os.path.join(ROOT, "rtl", "files.f")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    files = []
    for line in open(path):
        line = re.sub(r"(//|#).*", "", line).strip()
        if line:
            files.append(line)
    return files


def built_files(dependency_files):
    # RTL read by the Verilator builds, from their V<top>__ver.d files
    files = set()
    for path in dependency_files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
        text = open(path).read().replace("\\\n", " ")
        for line in text.split("\n"):
            _, separator, sources = line.partition(" : ")
            for name in sources.split() if separator else []:
                name = "/" + name
                if "/rtl/" in name:
                    files.add("rtl/" + name.rsplit("/rtl/", 1)[1])
    return files


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL per unit folder")
    parser.add_argument("data", help="merged verilator_coverage data file")
    parser.add_argument("--title", default="top-level testbench")
    parser.add_argument("--target", type=float, default=90.0, help="percent of coverable lines")
    parser.add_argument("--files", action="store_true", help="also list every file, fewest covered first")
    parser.add_argument("--built", nargs="*", default=[], help="Verilator V<top>__ver.d files of the builds")
    args = parser.parse_args()

    points = read_points(args.data)
    if not points:
        fail(f"{args.data} holds no line coverage of any file under rtl/")

    # Lines per file
    coverable = defaultdict(set)
    covered = defaultdict(set)
    for (relative, key), count in points.items():
        lines = parse_lines(dict(key)["S"])
        coverable[relative] |= lines
        if count > 0:
            covered[relative] |= lines

    # Exclusions
    excluded = [0] * len(EXCLUSIONS)
    for relative in sorted(coverable):
        source_path = os.path.join(ROOT, relative)
        if not os.path.isfile(source_path):
            fail(f"{relative} is in the data but not in this checkout")
        source = open(source_path, errors="replace").read().split("\n")
        for index, (rule, _) in enumerate(EXCLUSIONS):
            removed = rule(source) & coverable[relative]
            coverable[relative] -= removed
            covered[relative] -= removed
            excluded[index] += len(removed)

    # Unit table
    by_unit = defaultdict(lambda: [0, 0])
    for relative in coverable:
        unit = relative.split("/")[1]
        if unit not in UNITS:
            fail(f"{relative} is not in a known unit folder")
        by_unit[unit][0] += len(covered[relative])
        by_unit[unit][1] += len(coverable[relative])

    print(f"Line coverage of the RTL, {args.title}")
    print(f"{'unit':<12} {'covered':>8} {'coverable':>10} {'percent':>8}")
    for unit in UNITS:
        hit, total = by_unit[unit]
        percent = f"{100.0 * hit / total:.1f}" if total else "-"
        print(f"{'rtl/' + unit:<12} {hit:>8} {total:>10} {percent:>8}")
    hit = sum(value[0] for value in by_unit.values())
    total = sum(value[1] for value in by_unit.values())
    if total == 0:
        fail("every coverable line was excluded")
    percent = 100.0 * hit / total
    print(f"{'total':<12} {hit:>8} {total:>10} {percent:>8.1f}")

    for (_, reason), count in zip(EXCLUSIONS, excluded):
        print(f"excluded {count} lines: {reason}")

    # Files without a counted line
    built = built_files(args.built)
    absent = [name for name in listed_files() if name not in coverable and args.built and name not in built]
    bare = [name for name in listed_files() if name not in coverable and name not in absent]
    if absent:
        print(f"not in the build: {' '.join(absent)}")
    if bare:
        print(f"no line point (no procedural code, or not elaborated): {' '.join(bare)}")

    if args.files:
        print(f"{'file':<36} {'covered':>8} {'coverable':>10} {'uncovered':>10}")
        ranked = sorted(coverable, key=lambda name: (len(covered[name]) - len(coverable[name]), name))
        for name in ranked:
            print(f"{name:<36} {len(covered[name]):>8} {len(coverable[name]):>10} "
                  f"{len(coverable[name]) - len(covered[name]):>10}")

    verdict = "PASS" if percent >= args.target else "FAIL"
    print(f"{verdict} coverage: {percent:.1f}% of {total} coverable RTL lines covered by the {args.title} "
          f"(target {args.target:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
