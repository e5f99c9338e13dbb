#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLUSH_READ = "core.u_stripe.sd_rd_valid"
FLUSH_REQUEST = "core.u_stripe.sd_req_valid&core.u_stripe.sd_req_ready"
# The ring reads before 6 ms are partial-stripe reads of blank flash, where a wrong word is zero too, so
# the ring read sample is taken among the READs of flushed sectors.
RING_READ = "core.u_stripe.ring_rd_en@6000"
RING3_WRITE = "core.u_emmc[3].u_channel.ring.a_we"

# DETACHED CASES
# label, target, trigger, bit, trigger cycles skipped. Each is one upset in a running model, checked on
# flash, at every READ and on a register written at the end. A trigger fires on any nonzero value, or
# on the value after its "=", with "&" only while the second variable is set ("&!" while it is clear),
# and with "@" only from that time in us on.
REVIEW_CASES = [
    # Design review row 5: the SDRAM read-data register and both engines' input registers during a flush
    ("row5_sdram_read_word_bit9", "core.u_sdram.read_word", FLUSH_READ, 9, 300),
    ("row5_sdram_read_word_bit66", "core.u_sdram.read_word", FLUSH_READ, 66, 1500),
    ("row5_engine0_input_bit9", "core.u_stripe.lane[0].engine.s1_word", FLUSH_READ, 9, 300),
    ("row5_engine1_input_bit9", "core.u_stripe.lane[1].engine.s1_word", FLUSH_READ, 9, 2100),
    # Design review row 6: a ring word upset just ahead of the port that writes it
    ("row6_ring4_channel_write", "core.u_emmc[4].u_channel.ring.mem", "core.u_emmc[4].u_channel.ring.b_we", 9, 40),
    ("row6_ring4_core_write", "core.u_emmc[4].u_channel.ring.mem", "core.u_emmc[4].u_channel.ring.a_we", 9, 40),
]

DATAPATH_CASES = [
    ("sdram_read_raw", "core.u_sdram.read_raw", FLUSH_READ, 21, 700),
    ("sdram_dq_out", "core.u_sdram.sdram_dq_out", "", 5, 0),
    ("stripe_word", "core.u_stripe.word", FLUSH_READ, 33, 900),
    ("stripe_feed_word", "core.u_stripe.feed_word", FLUSH_READ, 47, 1100),
    ("stripe_bus_data", "core.u_stripe.bus_data", FLUSH_READ, 12, 1300),
    ("engine0_syndrome", "core.u_stripe.lane[0].engine.s1_syndrome", FLUSH_READ, 2, 500),
    ("emmc4_tx_word", "core.u_emmc[4].u_channel.datapath.tx_word", "", 17, 0),
    ("emmc4_crc", "core.u_emmc[4].u_channel.datapath.crc", "", 40, 0),
]

# Registers that reached flash or the register file unseen while they were single, now held three
# times and voted. Each runs on the voted register where the RTL has it (it must be masked) and on the
# copy planted with the vote replaced by one register (it must fail the flash, READ, event or register
# check), or else on the single register. The register request trigger is the captured CFG_ADDR write:
# write bit, word 0x301 and the written data, or the single register's address 0x204.
#
# The ring write enable is flipped while ring 3 is written, so the planted copy drops the word. The
# lost-sector report only matters during the scan of a stripe with lost sectors, so that case plants
# three uncorrectable sectors in stripe 2 and flips bit 70 at the first SECTOR_LOST, where the planted
# copy reports sector 73, which is not lost.
SILENT_CASES = [
    # label, voted register and bit, single register and bit, trigger, skip, detached options, plant
    ("stripe_request_addr", "core.u_stripe.port_held.reg_a.value", 60, "core.u_stripe.request_addr", 10, FLUSH_REQUEST, 2,
     [], "port_single"),
    ("stripe_request_bursts", "core.u_stripe.port_held.reg_a.value", 48, "core.u_stripe.request_bursts", 6, FLUSH_REQUEST, 2,
     [], "port_single"),
    ("stripe_ring_write_enable", "core.u_stripe.port_held.reg_a.value", 35, "core.u_stripe.bus_en", 3, RING3_WRITE, 300,
     [], "port_single"),
    ("stripe_ring_write_address", "core.u_stripe.port_held.reg_a.value", 25, "core.u_stripe.bus_addr", 4, FLUSH_READ, 2000,
     [], "port_single"),
    ("stripe_ring_read_address", "core.u_stripe.port_held.reg_a.value", 3, "core.u_stripe.port_held.reg_a.value", 3, RING_READ, 20,
     [], "port_single"),
    ("stripe_lost_bitmap", "core.u_stripe.lost_held.reg_a.value", 70, "core.u_stripe.done_lost", 70, "core.u_stripe.ev_valid",
     0, ["--lost-sectors"], "lost_single"),
    ("regs_captured_request", "core.u_regs.request_held.reg_a.value", 33, "core.u_regs.request_addr", 3,
     "core.u_regs.request_held.reg_a.value=0x70100ABCDE4|core.u_regs.request_addr=0x204", 0, [], "request_single"),
]

# A ring word corrected on the channel's read must move counter 49 by exactly one, in the done report of
# its chunk write, and counter 50 not at all. The word is taken eight words ahead of the channel's read
# port while it reads a chunk for flash.
COUNTER_CASES = [
    # label, target, trigger, bit, skip, counter deltas against the baseline
    ("ring4_channel_read_counter", "core.u_emmc[4].u_channel.ring.mem",
     "core.u_emmc[4].u_channel.ring.b_en&!core.u_emmc[4].u_channel.ring.b_we", 9, 40, {49: 1, 50: 0}),
]


def silent_cases(variables):
    # The voted form where the model has it, else the single register.
    cases, voted = [], []
    for label, target, bit, single, single_bit, trigger, skip, extra, plant in SILENT_CASES:
        triggers = trigger.split("|")
        if target in variables:
            cases.append((label, target, triggers[0], bit, skip, extra))
            voted.append((label, target, triggers[0], bit, skip, extra, plant))
        else:
            cases.append((f"{label}_single", single, triggers[-1], single_bit, skip, extra))
    return cases, voted


# Planted copies of the command reader, whose copies must be reported unmasked in the lockstep run.
COPY_PLANTS = {"cmd_novote", "cmd_onecopy"}

# Planted copies that must fail a counter case.
COUNTER_PLANTS = {"count_every_clock"}


def netlist_sites(path):
    copies, derived, held = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        kind, name, width, rest, *unmatched = line.split()
        if kind == "held":
            held[name] = (int(width), rest.split(","))
            continue
        bits = set()
        if rest != "-":
            for part in rest.split(","):
                low, _, high = part.partition("-")
                bits.update(range(int(low), int(high or low) + 1))
        if kind == "derived":
            derived[name] = (int(width), bits, int(unmatched[0]) if unmatched else 0)
        else:
            copies[name] = (int(width), bits)
    return copies, derived, held


def model_sites(binary):
    listed = subprocess.run([binary, "sites"], capture_output=True, text=True, timeout=120, check=True).stdout
    sites = []
    for line in listed.splitlines():
        kind, path, bits, depth = line.split()
        sites.append((kind, path, int(bits), int(depth)))
    return sites


class Job:
    def __init__(self, name, command, kind):
        self.name, self.command, self.kind = name, command, kind
        self.status, self.output, self.seconds = None, "", 0.0


def run_job(job, out, timeout):
    start = time.time()
    log = out / f"{job.name}.log"
    try:
        result = subprocess.run(job.command, capture_output=True, text=True, timeout=timeout)
        job.status, job.output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        job.status = "timeout"
        job.output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    job.seconds = time.time() - start
    log.write_text(job.output)
    print(f"{job.name}: {'exit ' + str(job.status) if job.status != 'timeout' else 'timed out'} after {job.seconds:.0f} s",
          flush=True)
    return job


def verdict_line(job):
    lines = [l for l in job.output.splitlines() if l.startswith(("PASS ", "FAIL "))]
    return lines[-1] if lines else ""


def counters(job):
    found = re.search(r"^counters:(.*)$", job.output, re.M)
    if not found:
        return {}
    return {int(k): int(v) for k, v in (item.split(":") for item in found.group(1).split())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--sites", required=True, help="copy list written by scripts/check_tmr.py --sites")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--copy-parts", type=int, default=8)
    parser.add_argument("--ram-parts", type=int, default=4)
    parser.add_argument("--limit", type=int, default=0, help="copy and synchronizer sites per part, 0 for all")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--plant", action="append", default=[], help="NAME=BINARY of a planted build")
    parser.add_argument("--short", action="store_true")
    parser.add_argument("--select", default="", help="only the runs whose name matches this regular expression")
    parser.add_argument("--filter", default="", help="only the copy sites whose path contains this")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = str(Path(args.binary).resolve())
    started = time.time()
    problems = []

    # SITES
    netlist, netlist_derived, netlist_held = netlist_sites(args.sites)
    model = model_sites(binary)
    model_copies = {p[: -len(".state_q")]: bits for kind, p, bits, _ in model if kind == "copy"}
    model_syncs = [(p, bits) for kind, p, bits, _ in model if kind == "sync"]
    model_rams = [(p, bits, depth) for kind, p, bits, depth in model if kind == "ram"]
    unreached = []
    for path, (width, voted) in sorted(netlist.items()):
        if path not in model_copies:
            unreached.append(f"{path}: {len(voted)} voted bits, no state_q of that copy in the model")
        elif model_copies[path] != width:
            unreached.append(f"{path}: state_q is {model_copies[path]} bits in the model, {width} in the netlist")
    for path in sorted(set(model_copies) - set(netlist)):
        problems.append(f"{path}: a copy in the model that the netlist check does not list")

    # Derived registers of the copies, by the netlist check's register name
    model_derived = {p: bits for kind, p, bits, _ in model if kind == "derived"}
    for path, (width, bits, unmatched) in sorted(netlist_derived.items()):
        if path not in model_derived:
            unreached.append(f"{path}: {len(bits) + unmatched} derived flip-flops, no such register in the model")
        elif model_derived[path] != width:
            unreached.append(f"{path}: {model_derived[path]} bits in the model, {width} in the netlist")
    for path in sorted(set(model_derived) - set(netlist_derived)):
        problems.append(f"{path}: a derived register in the model that the netlist check does not list")

    # Held registers of the netlist check against the three-register fields of the model.
    model_triples = {p: bits for kind, p, bits, _ in model if kind == "triple"}
    for path, (width, members) in sorted(netlist_held.items()):
        missing = [m for m in members if m not in model_triples]
        if missing:
            unreached.append(f"{path}: held register of {width} bits, {', '.join(missing)} not a field register of the model")
    netlist_members = {m for _, members in netlist_held.values() for m in members}
    for path in sorted(set(model_triples) - netlist_members):
        problems.append(f"{path}: a field register in the model that the netlist check does not list as held")

    # JOBS
    jobs = []
    seed = "1"
    limit = ["--limit", str(args.limit)] if args.limit else []
    only = ["--filter", args.filter] if args.filter else []
    for part in range(args.copy_parts):
        jobs.append(Job(f"copies_{part}", [binary, "copies", "--part", str(part), "--parts", str(args.copy_parts),
                                           "--seed", seed, "--label", f"copies_{part}"] + limit + only, kind="copies"))
    small_parts = max(1, args.copy_parts // 4)
    for mode in ("syncs", "triples"):
        for part in range(small_parts):
            jobs.append(Job(f"{mode}_{part}", [binary, mode, "--part", str(part), "--parts", str(small_parts),
                                               "--seed", seed, "--label", f"{mode}_{part}"] + limit, kind=mode))
    if args.short:
        jobs.append(Job("rams_0", [binary, "rams", "--filter", "bitmap_ram", "--seed", seed, "--label", "rams_0"],
                        kind="rams"))
    for part in range(0 if args.short else args.ram_parts):
        jobs.append(Job(f"rams_{part}", [binary, "rams", "--part", str(part), "--parts", str(args.ram_parts),
                                         "--seed", seed, "--label", f"rams_{part}"], kind="rams"))
    plants = dict(plant.partition("=")[::2] for plant in args.plant)
    silent, voted = silent_cases({path for _, path, _, _ in model})
    cases = [] if args.short else REVIEW_CASES + DATAPATH_CASES + silent
    if not args.short:
        jobs.append(Job("baseline", [binary, "detached", "--label", "baseline"], kind="baseline"))
        jobs.append(Job("sdram", [binary, "sdram", "--label", "sdram"], kind="sdram"))
    def detached(program, label, target, trigger, bit, skip, extra=()):
        command = [program, "detached", "--label", label, "--target", target, "--bit", str(bit), "--skip", str(skip)]
        command += list(extra)
        if trigger:
            trigger, _, start = trigger.partition("@")
            command += ["--at-us", start] if start else []
            trigger, _, also = trigger.partition("&")
            name, _, equals = trigger.partition("=")
            command += ["--trigger", name] + (["--equals", equals] if equals else []) + (["--also", also] if also else [])
        else:
            command += ["--at-us", "2500"]
        return command

    for case in cases:
        jobs.append(Job(case[0], detached(binary, *case), kind="case"))
    expected_counters = {}
    for label, target, trigger, bit, skip, deltas in ([] if args.short else COUNTER_CASES):
        jobs.append(Job(label, detached(binary, label, target, trigger, bit, skip), kind="case"))
        expected_counters[label] = deltas

    # A planted register that escapes its vote must be reported unmasked, and a planted single register
    # must fail its case.
    for name, plant_binary in plants.items():
        program = str(Path(plant_binary).resolve())
        if name in COPY_PLANTS:
            jobs.append(Job(f"plant_{name}", [program, "copies", "--filter", "u_link_a.cmd.copy", "--seed", seed,
                                              "--label", f"plant_{name}", "--limit", "60"], kind="plant"))
        for label, target, trigger, bit, skip, extra, plant in voted:
            if plant == name and not args.short:
                jobs.append(Job(f"plant_{name}_{label}", detached(program, f"plant_{name}_{label}", target, trigger, bit,
                                                                  skip, extra), kind="plant_case"))
        if name in COUNTER_PLANTS and not args.short:
            for label, target, trigger, bit, skip, deltas in COUNTER_CASES:
                jobs.append(Job(f"plant_{name}_{label}", detached(program, f"plant_{name}_{label}", target, trigger, bit,
                                                                  skip), kind="plant_counter"))
                expected_counters[f"plant_{name}_{label}"] = deltas

    # A selected run leaves the coverage of the sites unjudged, and says so.
    if args.select:
        jobs = [job for job in jobs if re.search(args.select, job.name)]
        if not jobs:
            problems.append(f"no run matches --select {args.select}")

    # Longest first, so the pool ends together.
    order = {"rams": 0, "sdram": 1, "copies": 2, "triples": 3, "baseline": 4, "case": 5, "plant_case": 6,
             "plant_counter": 6, "plant": 7, "syncs": 8}
    jobs.sort(key=lambda job: order[job.kind])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda job: run_job(job, out, args.timeout), jobs))

    # RESULTS
    hit_bits = defaultdict(set)
    hit_derived = defaultdict(set)
    unmasked_lines = []
    for job in jobs:
        for line in job.output.splitlines():
            found = re.match(r"(masked|UNMASKED) (\S+)\[(\d+)\]", line)
            if found and job.kind == "copies":
                variable, bit = found.group(2), int(found.group(3))
                if variable.endswith(".state_q"):
                    hit_bits[variable[: -len(".state_q")]].add(bit)
                else:
                    hit_derived[variable].add(bit)
            if line.startswith("UNMASKED") and not job.kind.startswith("plant"):
                unmasked_lines.append(f"{job.name}: {line}")

    netlist_bits = sum(len(voted) for _, voted in netlist.values())
    netlist_hit = sum(len(voted & hit_bits.get(path, set())) for path, (_, voted) in netlist.items())
    model_bits = sum(model_copies.values())
    model_hit = sum(len(bits) for bits in hit_bits.values())
    removed = sum(width - len(voted) for width, voted in netlist.values())
    partial = args.limit or args.select or args.filter
    for path, (_, voted) in sorted(netlist.items()):
        missed = sorted(voted - hit_bits.get(path, set()))
        if missed and path in model_copies and not partial:
            unreached.append(f"{path}: voted bits {missed[:8]} not flipped by any part")

    # A derived flip-flop that synthesis left without a bit of the register name counts as upset once
    # every bit of the register was flipped.
    derived_bits = derived_hit = derived_unmasked = 0
    for path, (width, bits, unmatched) in sorted(netlist_derived.items()):
        flipped = hit_derived.get(path, set())
        whole = path in model_derived and len(flipped) == model_derived[path]
        derived_bits += len(bits) + unmatched
        derived_hit += len(bits & flipped) + (unmatched if whole else 0)
        derived_unmasked += sum(1 for l in unmasked_lines if f" {path}[" in l)
        missed = sorted(bits - flipped)
        if (missed or (unmatched and not whole)) and path in model_derived and not partial:
            unreached.append(f"{path}: derived bits {missed[:8] or 'without a bit name'} not flipped by any part")

    def totals(kind, pattern):
        count = unmasked = 0
        for job in jobs:
            if job.kind != kind:
                continue
            found = re.search(pattern, job.output, re.M)
            if found:
                count += int(found.group(1))
                unmasked += int(found.group(2))
        return count, unmasked

    sync_count, sync_unmasked = totals("syncs", r"^SITES syncs part \d+: \d+ in the part, (\d+) injections, (\d+) unmasked")
    triple_count, triple_unmasked = totals("triples", r"^SITES triples part \d+: \d+ in the part, (\d+) injections, (\d+) unmasked")
    triple_bits = sum(bits for kind, _, bits, _ in model if kind == "triple")
    triple_fields = sum(1 for kind, *_ in model if kind == "triple") // 3
    held = sum(1 for job in jobs if job.kind == "triples" for line in job.output.splitlines() if ", held and outvoted" in line)
    ram_words, ram_unmasked = totals("rams", r"^SITES rams part \d+: \d+ RAMs, \d+ words, (\d+) word upsets, (\d+) unmasked")
    rams_hit = len(set(re.findall(r"^ram (\S+) round", "\n".join(j.output for j in jobs if j.kind == "rams"), re.M)))
    sync_bits = sum(bits for _, bits in model_syncs)
    ram_total = sum(depth for _, _, depth in model_rams)

    lines = []
    lines.append("| Kind | Sites in the design | Upset | Unmasked |")
    lines.append("|---|---|---|---|")
    lines.append(f"| TMR copy state bits (netlist check) | {netlist_bits} | {netlist_hit} | "
                 f"{sum(1 for l in unmasked_lines if '.state_q[' in l)} |")
    lines.append(f"| TMR copy state bits (RTL, with {model_bits - netlist_bits} that synthesis holds constant) | "
                 f"{model_bits} | {model_hit} | |")
    lines.append(f"| TMR copy derived bits (netlist check, {len(netlist_derived)} registers) | {derived_bits} | "
                 f"{derived_hit} | {derived_unmasked} |")
    lines.append(f"| Synchronizer copy bits | {sync_bits} | {sync_count} | {sync_unmasked} |")
    lines.append(f"| Three-register field bits ({triple_fields} fields, {held} upsets still held and outvoted at the "
                 f"bound) | {triple_bits} | {triple_count} | {triple_unmasked} |")
    lines.append(f"| Block RAM words ({len(model_rams)} RAMs, {rams_hit} upset) | {ram_total} | {ram_words} | {ram_unmasked} |")

    # Three sweep pulses after the upsets bound the sweep period by half the window.
    ram_lines = ["| RAM | Words | Rewritten | Held correctable | Damaged | Sweeps in the window | Window (us) |",
                 "|---|---|---|---|---|---|---|"]
    for job in jobs:
        if job.kind != "rams":
            continue
        for found in re.finditer(r"^ram (\S+) round \d+: (\d+) words flipped at \S+ us, (\d+) rewritten, (\d+) held "
                                 r"correctable, (\d+) damaged(?:, (\d+) sweeps)?.*window ([\d.]+) us", job.output, re.M):
            name, words, rewritten, held, damaged, sweeps, window = found.groups()
            ram_lines.append(f"| {name} | {words} | {rewritten} | {held} | {damaged} | {sweeps or 'no sweep'} | {window} |")

    sdram = next((j for j in jobs if j.kind == "sdram"), None)
    if sdram:
        found = re.search(r"^sdram: (\d+) words flipped, (\d+) back to their value, (\d+) rewritten with new data, "
                          r"(\d+) still holding a correctable upset, (\d+) damaged", sdram.output, re.M)
        if found:
            flipped, restored, rewritten, held, damaged = (int(x) for x in found.groups())
            lines.append(f"| SDRAM words | {1 << 24} | {flipped} ({restored + rewritten} read and rewritten, {held} "
                         f"not read in the window) | {damaged} |")
        else:
            lines.append(f"| SDRAM words | {1 << 24} | no result | |")

    # DETACHED
    baseline = next((j for j in jobs if j.kind == "baseline"), None)
    base = counters(baseline) if baseline else {}
    case_lines = ["| Case | Injection | Result | Retries (34) | Corrected (37, 49, 46) | Mismatches (35) |",
                  "|---|---|---|---|---|---|"]
    # A counter case also fails when a counter it names moved by another amount than expected, or when
    # a counter could not be read in it or in the baseline.
    counter_misses = {}
    for job in jobs:
        if job.name not in expected_counters:
            continue
        values = counters(job)
        wrong = []
        for number, expected in expected_counters[job.name].items():
            if number not in values or number not in base or values[number] == 0xFFFFFFFF or base[number] == 0xFFFFFFFF:
                wrong.append(f"counter {number} not read")
            elif values[number] - base[number] != expected:
                wrong.append(f"counter {number} moved by {values[number] - base[number]}, {expected} expected")
        if wrong:
            counter_misses[job.name] = ", ".join(wrong)

    for job in jobs:
        if job.kind not in ("case", "plant_case", "plant_counter"):
            continue
        injection = re.search(r"^injection: (.*)$", job.output, re.M)
        values = counters(job)
        delta = lambda n: values.get(n, 0) - base.get(n, 0)
        verdict = verdict_line(job)
        result = "masked" if verdict.startswith("PASS") else "FAIL: " + (verdict.split(": ", 1)[1] if verdict else
                                                                         f"no verdict ({job.status})")
        if job.name in counter_misses:
            result = ("FAIL: " if result == "masked" else result + ", ") + counter_misses[job.name]
        case_lines.append(f"| {job.name} | {injection.group(1) if injection else '-'} | {result} | {delta(34)} | "
                          f"{delta(37)}, {delta(49)}, {delta(46)} | {delta(35)} |")

    plant_lines = []
    for job in jobs:
        if job.kind == "plant":
            first = next((l for l in job.output.splitlines() if l.startswith("UNMASKED")), None)
            caught = first is not None and job.status == 1
            detail = first
        elif job.kind == "plant_case":
            verdict = verdict_line(job)
            caught = job.status == 1 and verdict.startswith("FAIL") and not any(
                text in verdict for text in ("trigger never seen", "not found", "links did not come up"))
            detail = verdict
        elif job.kind == "plant_counter":
            # Caught only by the counter itself, in a run that made its upset and finished its traffic.
            verdict = verdict_line(job)
            miss = counter_misses.get(job.name, "")
            caught = verdict.startswith("PASS") and "moved by" in miss
            detail = miss or verdict
        else:
            continue
        plant_lines.append(f"{job.name}: {'caught' if caught else 'NOT CAUGHT'}{': ' + detail if detail else ''}")

    # RESULT LINES
    # One line per run, per upset variable with unmasked upsets, and for the sites not reached, in the
    # form that scripts/known_misses.py reads. A lockstep run whose golden model passed is judged by
    # its sites.
    results = []
    for job in jobs:
        if job.kind.startswith("plant"):
            continue
        verdict = verdict_line(job)
        lockstep = job.kind in ("copies", "syncs", "triples", "rams")
        golden_ok = "golden run checked against the reference model" in verdict
        if job.name in counter_misses:
            results.append(f"FAIL {job.name}: {counter_misses[job.name]}")
        elif job.status == 0 and verdict.startswith("PASS"):
            results.append(f"PASS {job.name}: {verdict.split(': ', 1)[1]}")
        elif lockstep and golden_ok:
            results.append(f"PASS {job.name}: run complete, its unmasked sites are listed by variable")
        else:
            results.append(f"FAIL {job.name}: {verdict.split(': ', 1)[1] if verdict else 'no verdict, ' + str(job.status)}")
    for line in plant_lines:
        name, _, detail = line.partition(": ")
        results.append(f"{'PASS' if detail.startswith('caught') else 'FAIL'} {name}: {detail}")
    by_variable = defaultdict(list)
    for line in unmasked_lines:
        found = (re.match(r"\S+: UNMASKED (\S+)\[\d+\] flipped", line) or re.match(r"\S+: UNMASKED (\S+) word", line)
                 or re.match(r"\S+: UNMASKED (\S+?):", line))
        by_variable[found.group(1) if found else line.split()[2]].append(line)
    for variable, upsets in sorted(by_variable.items()):
        results.append(f"FAIL {variable}: {len(upsets)} unmasked, first: {upsets[0].split(': ', 1)[1]}")
    for line in unreached:
        results.append(f"FAIL {line.split(':')[0]}: not reached, {line.split(': ', 1)[1]}")
    results.extend(f"FAIL {problem}" for problem in problems)

    report = []
    report.append(f"upset campaign: {len(jobs)} runs, {args.jobs} side by side, {time.time() - started:.0f} s")
    if args.select:
        report.append(f"restricted to the runs matching {args.select}, so the site counts below are partial")
    if args.filter:
        report.append(f"copy sites restricted to the paths containing {args.filter}, so the copy counts below are partial")
    report.extend(lines)
    if case_lines[2:]:
        report.append("")
        report.extend(case_lines)
    if ram_lines[2:]:
        report.append("")
        report.extend(ram_lines)
    report.append("")
    report.append(f"netlist copy bits that synthesis removed (constant): {removed}")
    report.append(f"sites not reached: {len(unreached)}")
    report.extend("  " + line for line in unreached)
    report.extend(unmasked_lines[:200])
    if len(unmasked_lines) > 200:
        report.append(f"... {len(unmasked_lines)} unmasked upsets in all, every one in its run's log")
    report.append("")
    report.extend(results)
    failed = any(line.startswith("FAIL") for line in results)
    text = "\n".join(report)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
