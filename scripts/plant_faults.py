#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
COLUMNS = ["id", "pool", "file", "line", "operator", "original", "replacement", "check", "status", "note"]
STATUSES = ("active", "equivalent", "removed")

POOLS = {
    "constraints": (["constraints/hr_top.lpf"], "lpf"),
    "sdram": (["rtl/sdram/sdram_ctl.sv", "rtl/sdram/sdram_top.sv"], "sdram_unit"),
    "emmc": (["rtl/emmc/emmc_datapath.sv", "rtl/emmc/emmc_bus_ctl.sv"], "emmc_unit"),
    "secded": (["rtl/common/hr_pkg.sv"], "secded_unit"),
    "voter": (["rtl/common/ram_scrub_ctl.sv", "rtl/regs/regs_ctl.sv"], "tmr_unit"),
    "vote": (["rtl/common/tmr_vote.sv"], "tmr_unit"),
    "cache": (["rtl/cache/cache_manager.sv", "rtl/cache/cache_manager_ctl.sv", "rtl/cache/cache_pkg.sv",
               "rtl/cache/lock_table.sv", "rtl/cache/lock_table_ctl.sv", "rtl/cache/stripe_directory.sv",
               "rtl/cache/stripe_directory_ctl.sv"], "top:seq_full_stripes"),
    "parity": (["rtl/parity/parity_engine.sv", "rtl/parity/stripe_engine.sv", "rtl/parity/stripe_engine_ctl.sv",
                "rtl/parity/stripe_engine_tmr.sv", "rtl/parity/stripe_engine_types.svh"], "top:seq_full_stripes"),
    "link": (["rtl/link/link_clkmon.sv", "rtl/link/link_clkmon_ctl.sv", "rtl/link/link_cmd.sv",
              "rtl/link/link_cmd_ctl.sv", "rtl/link/link_pkg.sv", "rtl/link/link_ram_sdp.sv", "rtl/link/link_rx.sv",
              "rtl/link/link_rx_ctl.sv", "rtl/link/link_rx_fifo.sv", "rtl/link/link_top.sv", "rtl/link/link_tx.sv",
              "rtl/link/link_tx_ctl.sv"], "top:seq_full_stripes"),
    "emmc_channel": (["rtl/emmc/emmc_bus_ctl.sv", "rtl/emmc/emmc_bus_tmr.sv", "rtl/emmc/emmc_channel.sv",
                      "rtl/emmc/emmc_datapath.sv", "rtl/emmc/emmc_pkg.sv", "rtl/emmc/emmc_port_ctl.sv",
                      "rtl/emmc/emmc_port_tmr.sv", "rtl/emmc/emmc_ring.sv"], "top:seq_full_stripes"),
}
# Lines are drawn only inside the copy modules of a TMR unit (voter) or inside the SECDED functions
# (secded), because the pool's check covers nothing else in those files.
POOL_SCOPES = {"voter": "copy", "secded": r"(hsiao|secded)_\w+"}

RTL_OPERATORS = ("relational_flip", "logic_swap", "constant_change", "condition_negation", "subtraction_swap")
LPF_OPERATORS = ("io_type_swap", "locate_change", "line_deletion")

REGS_SOURCES = ("rtl/common/hr_pkg.sv rtl/link/link_pkg.sv rtl/common/tmr_vote.sv rtl/common/ram_scrub_ctl.sv rtl/common/ram_scrub_tmr.sv "
                "rtl/common/ecc_ram_sdp.sv rtl/common/ecc_ram_tdp.sv rtl/common/held_copy.sv rtl/common/held_reg.sv rtl/regs/regs_ctl.sv rtl/regs/cfg_flash_ctl.sv rtl/regs/regs_top.sv")

# Each check is a list of (phase, command) run in the copy with {copy} and {out} filled in. A failing
# build phase means the fault does not build, which is an error and never a catch. The pass pattern
# must be in the test output before a passing test counts as a miss.
CHECKS = {
    "lpf": {
        "tools": ["python3"],
        "steps": [("test", ["python3", str(ROOT / "scripts" / "check_lpf.py"), "--ports",
                            "{copy}/constraints/pinout.csv", "{copy}/constraints/hr_top.lpf"])],
        "pass": r" 0 errors$",
    },
    "sdram_unit": {
        "tools": ["make", "verilator"],
        "steps": [("build", ["make", "-C", "tb/unit/sdram", "BUILD={out}", "{out}/sim/Vsdram_tb"]),
                  ("test", ["make", "-C", "tb/unit/sdram", "test", "BUILD={out}", "TIMEOUT=240"])],
        "pass": r"^\d+ passed, 0 failed$",
    },
    "emmc_unit": {
        "tools": ["make", "verilator"],
        "steps": [("build", ["make", "-C", "tb/unit/emmc", "BUILD={out}", "{out}/sim4/Vemmc_channel_tb",
                             "{out}/sim3/Vemmc_channel_tb"]),
                  ("test", ["make", "-C", "tb/unit/emmc", "test", "BUILD={out}", "TIMEOUT=240"])],
        "pass": r"^emmc unit test passed, sample delay 3$",
    },
    "secded_unit": {
        "tools": ["verilator"],
        "steps": [("build", ["verilator", "--binary", "-Wno-fatal", "--top-module", "secded_tb", "--Mdir", "{out}",
                             "rtl/common/hr_pkg.sv", "tb/unit/secded_tb.sv"]),
                  ("test", ["{out}/Vsecded_tb"])],
        "pass": r"^secded_tb: \d+ passed, 0 failed$",
    },
    "tmr_unit": {
        "tools": ["yosys", "python3"],
        "steps": [("build", ["yosys", "-q", "-l", "{out}/synth.log", "-p",
                             f"read_slang --keep-hierarchy {REGS_SOURCES} --top regs_top; "
                             "synth_ecp5 -top regs_top -json {out}/regs_top.json"]),
                  ("test", ["python3", str(ROOT / "scripts" / "check_tmr.py"), "{out}/regs_top.json"])],
        "pass": r"^PASS",
    },
}
CHECK_ORDER = ["top", "emmc_unit", "tmr_unit", "sdram_unit", "secded_unit", "lpf"]

# TOP-LEVEL CHECKS
# A top-level check (top:CASE) builds the Verilator model of tb_top on the copy and runs one short case.
# The passing short cases, seq_full_stripes first and then the rest by the time each takes alone. A
# drawn line gets seq_full_stripes if that case runs it, else the first case here whose line coverage
# counts it; a line without a coverage point (a continuous assignment) keeps seq_full_stripes.
TOP_CASES = ("seq_full_stripes", "scrub_disabled", "cfg_update", "aliasing_streams", "sector_lost",
             "flush_disabled", "clock_loss", "degraded_read_one", "restart_sync", "random_sectors",
             "short_frames_stalls", "reset_tx", "reset_rx_b", "reset_core", "reset_emmc", "reset_rx_a",
             "reset_board", "slow_device")
# Each top-level check builds its own model on one job before it runs, which took up to 744 s on a quiet
# machine, so the limit is the short suite's 1800 s per case.
TOP_LIMIT = 1800


def check_spec(name):
    if name in CHECKS:
        return CHECKS[name]
    kind, _, case = name.partition(":")
    if kind != "top" or case not in TOP_CASES:
        return None
    return {
        "tools": ["make", "verilator", "g++"],
        "steps": [("build", ["mkdir", "-p", "{out}/logs"]),
                  ("build", ["make", "-C", "tb", "tb-build", "BUILD={out}", "JOBS=1"]),
                  ("test", ["{out}/obj_8/tb_cases", case, "--jobs", "1", "--seed", "1", "--log-dir", "{out}/logs",
                            "--timeout", str(TOP_LIMIT - 300)])],
        "pass": rf"^PASS {case}: ",
        "limit": TOP_LIMIT,
    }


def check_weight(name):
    kind = name.partition(":")[0]
    return CHECK_ORDER.index(kind) if kind in CHECK_ORDER else 0


class TableError(Exception):
    pass


# TABLE

def read_table(path):
    if not path.exists():
        return []
    with path.open(newline="") as f:
        reader = csv.DictReader(f)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: columns must be {','.join(COLUMNS)}")
        rows = list(reader)
    seen = set()
    for row in rows:
        if row["id"] in seen:
            raise TableError(f"{path}: id {row['id']} listed twice")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise TableError(f"{path}: {row['id']} has status {row['status']!r}, not one of {', '.join(STATUSES)}")
        if row["operator"] not in RTL_OPERATORS + LPF_OPERATORS:
            raise TableError(f"{path}: {row['id']} has operator {row['operator']!r}, which is not on the list")
    return rows


def next_id(rows):
    numbers = [int(m.group(1)) for m in (re.fullmatch(r"F(\d+)", r["id"]) for r in rows) if m]
    return max(numbers, default=0) + 1


# RTL SCANNING

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<sized>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<based>'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<unbased>'[01xXzZ])
  | (?P<number>\d[\d_]*(?:\.\d+)?)
  | (?P<ident>[A-Za-z_$][\w$]*)
  | (?P<op><<<=|>>>=|<<=|>>=|<->|<<<|>>>|===|!==|==\?|!=\?|\|->|\|=>|->|=>|<<|>>|<=|>=|==|!=|&&|\|\||
         &=|\|=|\^=|\+=|-=|\*=|/=|%=|\+\+|--|::|-:|\+:|\*\*|~&|~\||~\^|\^~|.)
""", re.X)

KEYWORDS = {"if", "else", "case", "casez", "unique", "priority", "return", "begin", "end", "assign", "for",
            "while", "default", "posedge", "negedge", "or", "and", "not", "inside", "foreach", "repeat"}
DECLARATION = re.compile(r"^(input|output|inout|parameter|logic|wire|reg|bit|byte|int|integer|typedef|genvar|"
                         r"struct|enum|function|endfunction|task|endtask|module|endmodule|package|endpackage|"
                         r"import|generate|endgenerate)\b|^\w+_t\s+\w+|^`|^\(\*")
RELATIONAL = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
LOGICAL = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
CLOSERS = {")": "(", "]": "[", "}": "{"}
OPENERS = {v: k for k, v in CLOSERS.items()}


def code_part(line):
    """The line up to a trailing // comment, with string contents blanked."""
    out = []
    i = 0
    while i < len(line):
        if line.startswith("//", i):
            break
        if line[i] == '"':
            end = i + 1
            while end < len(line) and line[end] != '"':
                end += 2 if line[end] == "\\" else 1
            out.append('"' + " " * (min(end, len(line)) - i - 1) + '"')
            i = end + 1
            continue
        out.append(line[i])
        i += 1
    return "".join(out)[:len(line)]


def tokenize(code):
    tokens = []
    for m in TOKEN.finditer(code):
        if m.lastgroup != "space":
            tokens.append((m.lastgroup, m.group(), m.start(), m.end()))
    return tokens


def is_operand_end(token):
    kind, text = token[0], token[1]
    if kind == "ident":
        return text not in KEYWORDS
    return kind in ("sized", "based", "unbased", "number", "string") or text in CLOSERS


def matching(tokens, index):
    """Index of the bracket that matches tokens[index], or None."""
    text = tokens[index][1]
    step, mine, other = (1, text, OPENERS[text]) if text in OPENERS else (-1, text, CLOSERS[text])
    depth = 0
    j = index
    while 0 <= j < len(tokens):
        if tokens[j][1] == mine:
            depth += 1
        elif tokens[j][1] == other:
            depth -= 1
            if depth == 0:
                return j
        j += step
    return None


def operand_before(tokens, end):
    """Start index of the primary that ends at tokens[end], or None."""
    j = end
    while True:
        kind, text = tokens[j][0], tokens[j][1]
        if text == "]":
            j = matching(tokens, j)
            if j is None or j == 0:
                return None
            j -= 1
            continue
        if text in (")", "}"):
            j = matching(tokens, j)
            if j is None:
                return None
            if text == ")" and j > 0 and tokens[j - 1][1] == "'":
                j -= 2 if j > 1 and tokens[j - 2][0] in ("ident", "number") else 1
            elif text == ")" and j > 0 and tokens[j - 1][0] == "ident" and tokens[j - 1][1] not in KEYWORDS:
                j -= 1
        elif kind not in ("ident", "number", "sized", "based", "unbased") or text in KEYWORDS:
            return None
        if j >= 2 and tokens[j - 1][1] in (".", "::"):
            j -= 2
            continue
        return j


def operand_after(tokens, start):
    """End index of the primary that begins at tokens[start], or None."""
    if start >= len(tokens):
        return None
    j = start
    text, kind = tokens[j][1], tokens[j][0]
    if text in OPENERS and text != "[":
        j = matching(tokens, j)
    elif kind in ("number", "ident") and j + 2 < len(tokens) and tokens[j + 1][1] == "'" and tokens[j + 2][1] == "(":
        j = matching(tokens, j + 2)
    elif kind == "ident" and text not in KEYWORDS:
        while j + 2 < len(tokens) and tokens[j + 1][1] == "::" and tokens[j + 2][0] == "ident":
            j += 2
        if j + 1 < len(tokens) and tokens[j + 1][1] == "(":
            j = matching(tokens, j + 1)
    elif kind not in ("number", "sized", "based", "unbased"):
        return None
    while j is not None and j + 1 < len(tokens):
        if tokens[j + 1][1] == "[":
            j = matching(tokens, j + 1)
        elif tokens[j + 1][1] == "." and j + 2 < len(tokens) and tokens[j + 2][0] == "ident":
            j += 2
        else:
            break
    return j


def bump_literal(text):
    """Replacement texts for a constant: +1, or one per hex nibble."""
    m = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F]+)", text)
    if m:
        size, signed, base, digits = m.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        if radix == 16:
            out = []
            for i, d in enumerate(digits):
                new = format((int(d, 16) + 1) % 16, "x")
                out.append(f"{size}'{signed}{base}{digits[:i]}{new.upper() if d.isupper() else new}{digits[i + 1:]}")
            return out
        value = int(digits, radix) + 1
        if size:
            value %= 1 << int(size)
        new = {2: format(value, "b"), 8: format(value, "o"), 10: str(value)}[radix]
        if radix != 10:
            new = new.zfill(len(digits))
        return [f"{size}'{signed}{base}{new}"]
    if re.fullmatch(r"\d+", text):
        return [str(int(text) + 1)]
    return []


def rtl_sites(code):
    """Every (operator, start, end, replacement) that applies to one line of code."""
    tokens = tokenize(code)
    sites = []
    depth = 0
    bracket = 0
    for i, (kind, text, start, end) in enumerate(tokens):
        previous = tokens[i - 1] if i > 0 else None
        binary = previous is not None and is_operand_end(previous)

        if text in RELATIONAL and binary and (text != "<=" or depth > 0):
            sites.append(("relational_flip", start, end, RELATIONAL[text]))

        if text in LOGICAL and (binary or text in "&|") and not (previous and previous[1] == "#"):
            sites.append(("logic_swap", start, end, LOGICAL[text]))

        cast = i + 1 < len(tokens) and tokens[i + 1][1] == "'"
        if kind in ("sized", "based", "number") and not cast and not (previous and previous[1] == "#"):
            for new in bump_literal(text):
                if new != text:
                    sites.append(("constant_change", start, end, new))

        if kind == "ident" and text == "if" and i + 1 < len(tokens) and tokens[i + 1][1] == "(":
            close = matching(tokens, i + 1)
            if close is not None:
                inner = code[tokens[i + 1][3]:tokens[close][2]]
                sites.append(("condition_negation", start, tokens[close][3],
                              code[start:tokens[i + 1][3]] + "!(" + inner + "))"))

        if text == "-" and binary and bracket == 0:
            left = operand_before(tokens, i - 1)
            right = operand_after(tokens, i + 1)
            before = tokens[left - 1][1] if left else ""
            after = tokens[right + 1][1] if right is not None and right + 1 < len(tokens) else ""
            if left is not None and right is not None and before not in ("-", "*", "/", "%", "**", "'", "~", "!") \
                    and after not in ("*", "/", "%", "**", "'", "(", "["):
                a = code[tokens[left][2]:tokens[i - 1][3]]
                b = code[tokens[i + 1][2]:tokens[right][3]]
                if a != b:
                    sites.append(("subtraction_swap", tokens[left][2], tokens[right][3],
                                  b + code[tokens[i - 1][3]:tokens[i + 1][2]] + a))

        if text == "(":
            depth += 1
        elif text == ")":
            depth -= 1
        elif text == "[":
            bracket += 1
        elif text == "]":
            bracket -= 1
    return sites


def scoped_lines(lines, scope):
    """Line numbers inside the copy modules, or inside the functions whose names match scope."""
    inside = set()
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if scope == "copy":
            if re.match(r"module\b", stripped):
                start = number
            elif re.match(r"endmodule\b", stripped) and start is not None:
                body = "\n".join(lines[start:number])
                if "state_other0" in body and re.search(r"output\s+logic[^;]*\bstate_q\b", body):
                    inside.update(range(start, number))
                start = None
        else:
            m = re.match(r"function\b.*?(\w+)\s*\(", stripped)
            if m:
                start = number if re.fullmatch(scope, m.group(1)) else None
            elif re.match(r"endfunction\b", stripped) and start is not None:
                inside.update(range(start, number))
                start = None
    return inside


def rtl_candidates(text, scope):
    lines = text.splitlines()
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    allowed = scoped_lines(lines, scope) if scope else set(range(len(lines)))
    in_comment = False
    result = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if in_comment:
            if "*/" in stripped:
                in_comment = False
            continue
        if stripped.startswith("/*"):
            in_comment = "*/" not in stripped
            continue
        if not stripped or stripped.startswith("//") or counts[stripped] != 1 or DECLARATION.match(stripped):
            continue
        if number not in allowed:
            continue
        sites = rtl_sites(code_part(stripped))
        if sites:
            result.append((stripped, sites))
    return result


# LPF SCANNING

def ball_banks():
    if not IODB.is_file():
        raise TableError(f"Trellis iodb not found: {IODB}")
    db = json.loads(IODB.read_text())
    meta = {(m["col"], m["row"], m["pio"]): m["bank"] for m in db["pio_metadata"]}
    return {ball: meta[(s["col"], s["row"], s["pio"])] for ball, s in db["packages"]["CABGA756"].items()}


def lpf_candidates(text):
    banks = ball_banks()
    lines = [line.strip() for line in text.splitlines()]
    used = sorted({m.group(1) for m in (re.search(r'SITE "([^"]+)"', l) for l in lines if l.startswith("LOCATE"))
                   if m})
    result = []
    for line in lines:
        if not line.startswith(("LOCATE", "IOBUF")) or lines.count(line) != 1:
            continue
        sites = [("line_deletion", 0, len(line), "")]
        m = re.search(r"IO_TYPE=(\w+)", line)
        if m:
            for new in {"LVDS": ["LVCMOS25"], "LVCMOS25": ["LVDS", "LVCMOS33"], "LVCMOS33": ["LVCMOS25"]}.get(
                    m.group(1), []):
                sites.append(("io_type_swap", m.start(), m.end(), f"IO_TYPE={new}"))
        m = re.search(r'SITE "([^"]+)"', line)
        if m and m.group(1) in banks:
            sites += [("locate_change", m.start(), m.end(), f'SITE "{ball}"')
                      for ball in used if banks.get(ball) not in (None, banks[m.group(1)])]
        result.append((line, sites))
    return result


# DRAW

def unique_fragment(line, start, end, replacement):
    """Widen line[start:end] until it occurs once in the line, carrying the same context into the replacement."""
    left, right = start, end
    while line.count(line[left:right]) != 1 or not line[left:right].strip():
        if left > 0:
            left -= 1
        if right < len(line) and line.count(line[left:right]) != 1:
            right += 1
    return line[left:right], line[left:start] + replacement + line[end:right]


def case_coverage(folder):
    """{case: (lines with a coverage point, lines run)} per (file, line number), one folder of .dat files per case."""
    result = {}
    for case in TOP_CASES:
        files = sorted((folder / case).glob("*.dat"))
        if not files:
            raise TableError(f"no coverage data for {case} in {folder / case}")
        pointed, run = set(), set()
        for path in files:
            for text in path.read_text(errors="replace").splitlines():
                m = re.fullmatch(r"C '(.*)' (\d+)", text)
                if not m:
                    continue
                fields = dict(item.split("\x02", 1) for item in m.group(1).split("\x01") if "\x02" in item)
                if fields.get("t") not in ("line", "branch") or not fields.get("S") or "/rtl/" not in fields.get("f", ""):
                    continue
                name = "rtl/" + fields["f"].rsplit("/rtl/", 1)[1]
                for part in fields["S"].split(","):
                    first, _, last = part.partition("-")
                    for number in range(int(first), int(last or first) + 1):
                        pointed.add((name, number))
                        if int(m.group(2)) > 0:
                            run.add((name, number))
        result[case] = (pointed, run)
    return result


def top_case_for(lines_run, name, line):
    numbers = [n for n, text in enumerate((ROOT / name).read_text().splitlines(), 1) if text.strip() == line]
    key = (name, numbers[0])
    if not any(key in pointed for pointed, _ in lines_run.values()):
        return f"top:{TOP_CASES[0]}"
    for case in TOP_CASES:
        if key in lines_run[case][1]:
            return f"top:{case}"
    print(f"{name}:{numbers[0]} is run by no short case, so it keeps {TOP_CASES[0]}")
    return f"top:{TOP_CASES[0]}"


def draw(args):
    if args.pool not in POOLS:
        raise TableError(f"unknown pool {args.pool}; pools are {', '.join(POOLS)}")
    if args.count < 1:
        raise TableError("--count must be at least 1")
    rows = read_table(args.table)
    files, check = POOLS[args.pool]
    rng = random.Random(f"{args.pool}:{args.seed}")
    taken = {(r["file"], r["line"]) for r in rows}

    candidates = []
    for name in files:
        path = ROOT / name
        if not path.is_file():
            raise TableError(f"pool file missing: {name}")
        text = path.read_text()
        if name.endswith(".lpf"):
            found = lpf_candidates(text)
        else:
            found = rtl_candidates(text, POOL_SCOPES.get(args.pool))
        candidates += [(name, line, sites) for line, sites in found if (name, line) not in taken]
    if len(candidates) < args.count:
        raise TableError(f"pool {args.pool} has {len(candidates)} unused lines, {args.count} asked for")

    rng.shuffle(candidates)
    number = next_id(rows)
    new_rows = []
    lines_run = case_coverage(args.coverage) if args.coverage and check.startswith("top:") else None
    for name, line, sites in candidates[:args.count]:
        row_check = check
        if lines_run is not None:
            row_check = top_case_for(lines_run, name, line)
        operator = rng.choice(sorted({s[0] for s in sites}))
        _, start, end, replacement = rng.choice([s for s in sites if s[0] == operator])
        if operator == "line_deletion":
            original, replacement = line, ""
        else:
            original, replacement = unique_fragment(line, start, end, replacement)
        new_rows.append({"id": f"F{number:02d}", "pool": args.pool, "file": name, "line": line,
                         "operator": operator, "original": original, "replacement": replacement,
                         "check": row_check, "status": "active", "note": ""})
        number += 1

    fresh = not args.table.exists() or args.table.stat().st_size == 0
    with args.table.open("a", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=COLUMNS, lineterminator="\n")
        if fresh:
            writer.writeheader()
        writer.writerows(new_rows)
    for row in new_rows:
        print(f"{row['id']} {row['pool']} {row['file']}: {row['operator']} "
              f"{row['original']!r} -> {row['replacement']!r}, check {row['check']}")
    return 0


def mark(args):
    rows = read_table(args.table)
    if args.status != "active" and not args.note:
        raise TableError(f"status {args.status} needs a --note with the reason")
    hits = [r for r in rows if r["id"] == args.id]
    if not hits:
        raise TableError(f"no row {args.id} in {args.table}")
    hits[0]["status"] = args.status
    hits[0]["note"] = args.note or ""
    with args.table.open("w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.id}: {args.status}")
    return 0


# RUN

def tracked_files():
    result = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def make_copy(files, target):
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        source = ROOT / name
        if source.is_file():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)


def apply_fault(row, copy):
    path = copy / row["file"]
    if not path.is_file():
        return f"file {row['file']} missing"
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        return "line gone" if not hits else f"line found {len(hits)} times"
    index = hits[0]
    if row["original"] == row["replacement"]:
        return "fault changes nothing"
    if row["operator"] == "line_deletion":
        del lines[index]
    else:
        if lines[index].count(row["original"]) != 1:
            return "fragment not in line" if row["original"] not in lines[index] else "fragment found twice in line"
        lines[index] = lines[index].replace(row["original"], row["replacement"])
    path.write_text("".join(lines))
    return None


def run_check(check_name, copy, limit):
    """Run one check in a copy. Returns (outcome, seconds, detail) with outcome pass, fail or error."""
    check = check_spec(check_name)
    if check is None:
        return "error", 0.0, f"unknown check {check_name}"
    missing = [tool for tool in check["tools"] if shutil.which(tool) is None]
    if missing:
        return "error", 0.0, f"missing tool {', '.join(missing)}"
    # make takes a colon in a path for a rule, so top:CASE builds in top_CASE
    out = copy / "build" / check_name.replace(":", "_")
    out.mkdir(parents=True, exist_ok=True)
    try:
        return run_steps(check, copy, out, max(limit, check.get("limit", 0)))
    finally:
        prune(out)


def prune(out):
    """Drop simulator and netlist files, about 1 GB for a five-row table, and keep the logs."""
    for path in sorted(out.rglob("*"), reverse=True):
        if path.is_file() and path.suffix not in (".log", ".out", ".txt"):
            path.unlink()
        elif path.is_dir() and not any(path.iterdir()):
            path.rmdir()


def run_steps(check, copy, out, limit):
    log_path = out / "check.log"
    began = time.monotonic()
    with log_path.open("w") as log:
        for phase, command in check["steps"]:
            argv = [part.format(copy=copy, out=out) for part in command]
            log.write(f"$ {' '.join(argv)}\n")
            log.flush()
            left = limit - (time.monotonic() - began)
            try:
                process = subprocess.Popen(argv, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                           start_new_session=True, text=True, errors="replace")
            except OSError as err:
                return "error", time.monotonic() - began, f"cannot start {argv[0]}: {err}"
            try:
                output, _ = process.communicate(timeout=max(left, 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.communicate()
                return "error", time.monotonic() - began, f"time limit of {limit} s reached in {phase}"
            log.write(output)
            seconds = time.monotonic() - began
            if process.returncode != 0:
                if phase == "build":
                    return "error", seconds, f"does not build, see {log_path}"
                return "fail", seconds, f"exit {process.returncode}, see {log_path}"
    if not re.search(check["pass"], output, re.M):
        return "error", seconds, f"test passed without its result line, see {log_path}"
    return "pass", seconds, ""


def run_row(row, files, build, limit):
    copy = build / row["id"]
    make_copy(files, copy)
    problem = apply_fault(row, copy)
    if problem:
        return "error", 0.0, problem
    return run_check(row["check"], copy, limit)


def read_known(path):
    """Rows listed as known misses (faults/ID and the reason) in the list of known misses."""
    known = {}
    for text in path.read_text().splitlines():
        name, _, reason = text.strip().partition(" ")
        if name.startswith("faults/"):
            known[name.split("/", 1)[1]] = reason.strip()
    return known


def run(args):
    rows = read_table(args.table)
    if not rows:
        raise TableError(f"{args.table} has no rows")
    files = tracked_files()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    runnable = [r for r in rows if r["status"] != "removed"]
    checks = sorted({r["check"] for r in runnable}, key=check_weight)
    clean = build / "clean"
    make_copy(files, clean)

    # Longest checks go first so that the side-by-side runs end together.
    jobs = [("clean", c) for c in checks] + [("row", r) for r in runnable]
    jobs.sort(key=lambda job: check_weight(job[1] if job[0] == "clean" else job[1]["check"]))
    results = {}
    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for kind, item in jobs:
            if kind == "clean":
                futures[pool.submit(run_check, item, clean, args.limit)] = ("clean", item)
            else:
                futures[pool.submit(run_row, item, files, build, args.limit)] = ("row", item["id"])
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as err:  # a crash of the harness must fail the row, never pass it
                results[futures[future]] = ("error", 0.0, f"harness error: {err}")

    known = read_known(args.known) if args.known else {}
    ids = {r["id"] for r in rows}
    passed = failed = misses = 0
    for name in sorted(set(known) - ids):
        print(f"{name:<4} {'error':<19} listed as a known miss but not in the table")
        failed += 1
    clean_ok = {}
    for check in checks:
        outcome, seconds, detail = results[("clean", check)]
        clean_ok[check] = outcome == "pass"
        print(f"clean {check:<12} {outcome:<7} {seconds:5.0f} s  {detail}".rstrip())

    for row in rows:
        label = f"{row['id']:<4} {row['pool']:<12}"
        fault = f"{row['file']}: {row['operator']} {row['original']!r} -> {row['replacement']!r}"
        if row["status"] == "removed":
            if row["note"]:
                print(f"{label} {'removed':<19} {row['note']}")
                continue
            print(f"{label} {'error':<19} removed without a reason")
            failed += 1
            continue
        outcome, seconds, detail = results[("row", row["id"])]
        if outcome == "fail" and not clean_ok.get(row["check"], False):
            outcome, detail = "error", f"{row['check']} fails on the unmodified copy"
        state = {"fail": "caught", "pass": "missed", "error": "error"}[outcome]
        if row["status"] == "equivalent":
            if not row["note"]:
                outcome, detail = "error", "marked equivalent without a reason"
                state = "error"
            good = outcome != "error"
            state += " (equivalent)"
        else:
            good = outcome == "fail"
        if row["id"] in known and row["status"] == "active":
            if outcome == "pass":
                print(f"{label} {'missed (known)':<19} {seconds:5.0f} s  {fault}  [{known[row['id']]}]")
                misses += 1
                continue
            good = False
            detail = "listed as a known miss; take it off the list" if outcome == "fail" else detail
        elif row["id"] in known:
            good = False
            detail = f"listed as a known miss but {row['status']}"
        passed += good
        failed += not good
        print(f"{label} {state:<19} {seconds:5.0f} s  {fault}" + (f"  [{detail}]" if detail and not good else ""))

    active = [r for r in rows if r["status"] == "active"]
    if len(active) < 3:
        print(f"table: {len(active)} active rows, at least 3 are needed")
        failed += 1
    if not any(r["pool"] == "constraints" for r in active):
        print("table: no active row in the constraints pool")
        failed += 1
    print(f"wall time {time.monotonic() - began:.0f} s with {args.jobs} jobs")
    if args.known:
        print(f"{misses} known misses, each listed with its reason in {args.known}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Planted-fault table: draw rows and run them")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("draw", help="append new rows drawn from one pool")
    p.add_argument("--table", type=Path, required=True)
    p.add_argument("--pool", required=True, choices=sorted(POOLS))
    p.add_argument("--count", type=int, required=True)
    p.add_argument("--seed", required=True)
    p.add_argument("--coverage", type=Path, help="per-case line coverage (CASE/*.dat) to choose a top-level case")
    p.set_defaults(handler=draw)

    p = sub.add_parser("mark", help="set the status of one row")
    p.add_argument("--table", type=Path, required=True)
    p.add_argument("--id", required=True)
    p.add_argument("--status", required=True, choices=STATUSES)
    p.add_argument("--note", default="")
    p.set_defaults(handler=mark)

    p = sub.add_parser("run", help="plant every row in its own copy and run its check")
    p.add_argument("--table", type=Path, required=True)
    p.add_argument("--build", type=Path, required=True)
    p.add_argument("--jobs", type=int, default=4)
    p.add_argument("--limit", type=int, default=300, help="seconds allowed for one check")
    p.add_argument("--known", type=Path, help="list of known misses; a missed row listed as faults/ID is not a failure")
    p.set_defaults(handler=run)

    args = parser.parse_args()
    try:
        return args.handler(args)
    except (TableError, OSError, subprocess.CalledProcessError, UnicodeDecodeError) as err:
        print(f"error: {err}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
