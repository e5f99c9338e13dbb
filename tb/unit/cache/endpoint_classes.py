import re
import sys
from collections import Counter

# CLASSES
# Checked in order, on the path's first cell and its endpoint, as flow/endpoints.py prints them.
CLASSES = [
    ("Directory RAM read into its syndrome",
     lambda source, sink: re.search(r"directory\.(map|tag)_ram\.mem", source) and "syndrome" in sink),
    ("Lock table RAM read into its syndrome",
     lambda source, sink: "locks.table_copy" in source and ".mem." in source),
    ("Copy controls into the directory RAM ports",
     lambda source, sink: re.search(r"directory\.(map|tag)_ram\.mem", sink)),
    ("Into the set buffer (counts, flags)", lambda source, sink: "set_buffer.held" in sink),
    ("Into the directory write word", lambda source, sink: "directory.prep_" in sink),
    ("Into the cache manager copies", lambda source, sink: re.match(r"copy_[abc]\.state_q", sink)),
    ("Into the address records (divider)", lambda source, sink: sink.startswith("record_")),
    ("Into the stored keep bitmaps (enable)", lambda source, sink: re.match(r"(stored|keep)_", sink)),
]
OTHER = "Other"


def failing_paths(name):
    with open(name) as report:
        lines = report.read().splitlines()
    header = re.match(r"endpoints: \d+ on \S+, (\d+) over", lines[0]) if lines else None
    if header is None:
        raise SystemExit(f"{name}: no endpoints header")
    count = int(header.group(1))

    paths = []
    for line in lines:
        path = re.match(r"\s+[\d.]+ ns\s+\d+ levels\s+route\s+[\d.]+ ns\s+\[.*?\]\s+(\S+)", line)
        if path:
            paths.append({"sink": path.group(1), "steps": []})
            continue
        step = re.match(r"\s+[\d.]+ \+ [\d.]+\s+\(\d+,\d+\)\s+(\S+)", line)
        if step and paths:
            paths[-1]["steps"].append(step.group(1))

    if len(paths) < count or any(not path["steps"] for path in paths[:count]):
        raise SystemExit(f"{name}: {count} endpoints over the period but {len(paths)} paths listed")
    return paths[:count]


def class_of(path):
    for label, test in CLASSES:
        if test(path["steps"][0], path["sink"]):
            return label
    return OTHER


counts = [Counter(class_of(path) for path in failing_paths(name)) for name in sys.argv[1:]]
if not counts:
    raise SystemExit("usage: endpoint_classes.py endpoints.txt ...")

for label in [label for label, _ in CLASSES] + [OTHER]:
    print(f"| {label} | " + " | ".join(str(count[label]) for count in counts) + " |")
print("| Total | " + " | ".join(str(sum(count.values())) for count in counts) + " |")
