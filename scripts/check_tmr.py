#!/usr/bin/env python3
"""Prove triplication and voting on a synthesized ECP5 netlist (Yosys JSON, hierarchy kept).

A TMR copy is any module with the ports state_q, state_other0 and state_other1. For every
copy the check requires:
  - flipping any single copy of any state bit (own flip-flop, state_other0 or state_other1)
    changes no next value of any flip-flop of the copy and no output, over random states and
    inputs, which is what a majority voter in front of the logic guarantees,
  - in its parent, the copy belongs to a group of exactly three copies of one source module,
    each fed by the other two.
A flip-flop of a copy that does not drive state_q is a derived register (a registered lookup or
input register, loaded every clock from the voted state and the inputs). It is allowed only when
  - no derived flip-flop reaches its own D, CE or LSR input through the copy's LUTs, directly or
    through other derived flip-flops,
  - it has the asynchronous reset of the copy's state flip-flops,
  - every output bit of the three copies is read in the parent only by LUTs that depend on the
    three copies' same bit through their majority alone (the LUT function is evaluated).
An upset there then misleads one copy for as many clocks as the longest chain of derived
flip-flops, and its state and outputs are outvoted.
A held register is an instance of held_reg: three held_copy instances named reg_a, reg_b and reg_c,
each a module of its own, voted in the parent. For every held register the check requires exactly
those three siblings, one clock, reset, load and d net for all three, and inside each copy one
flip-flop per bit that takes d and load directly, with an asynchronous reset from a live net and
the same reset value in all three. Flipping any one register bit, with the three holding the same
value, must change no next state, no module output and no input of another cell, over random states
and inputs. A held_copy flattened into its parent (where synthesis can merge the three) and a
hand-written triplet (X_true, X_inverted and X_reset, or the older X_plain namings) fail the check.
The held registers that the design is known to need are listed, and a missing one fails the check.
Exit status is non-zero on any violation or on anything the script cannot evaluate.

With --sites FILE it also writes one line per copy instance (hierarchical path from the top, width
of state_q, and the voted state bits as index ranges), one per derived register of a copy (path of
the register, its width, the bits that are flip-flops, and the number of its flip-flops that
synthesis left without a bit of the register name) and one per held register (path, width and its
three registers), which the upset campaign takes as its list.
"""

import hashlib
import json
import random
import sys
from collections import defaultdict

VECTORS = 64
MASK = (1 << VECTORS) - 1
COMB_TYPES = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV"}
LEAF_TYPES = {"DP16KD", "PDPW16KD"}
IGNORED_TYPES = {"$scopeinfo"}
STATE_PORTS = ("state_q", "state_other0", "state_other1")


def param_bits(value, width=None):
    if isinstance(value, int):
        return value
    text = value.strip()
    if text and set(text) <= {"0", "1", "x", "z"}:
        return int(text.replace("x", "0").replace("z", "0"), 2)
    raise ValueError(f"not a bit vector: {value!r}")


def param_text(value):
    # Yosys writes string parameters either as text or as an ASCII bit vector.
    text = value.rstrip() if isinstance(value, str) else str(value)
    if text and set(text) <= {"0", "1"} and len(text) % 8 == 0 and len(text) >= 16:
        raw = int(text, 2).to_bytes(len(text) // 8, "big").lstrip(b"\0")
        return raw.decode("ascii", "replace")
    return text


def lut(init, a, b, c, d):
    out = 0
    for index in range(16):
        if not (init >> index) & 1:
            continue
        term = MASK
        term &= a if index & 1 else ~a
        term &= b if index & 2 else ~b
        term &= c if index & 4 else ~c
        term &= d if index & 8 else ~d
        out |= term
    return out & MASK


class Module:
    def __init__(self, name, module, strict=True):
        self.name = name
        self.module = module
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.errors = []
        self.strict = strict
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)
        self.ffs = {n: c for n, c in self.cells.items() if c["type"] == "TRELLIS_FF"}
        self.order = self._topological_order()
        self.rank = {name: index for index, name in enumerate(self.order)}
        self.readers = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.readers[bit].append(cell_name)

    def cone(self, bit):
        # Combinational cells downstream of one net, in evaluation order.
        seen, todo = set(), [bit]
        while todo:
            net = todo.pop()
            for reader in self.readers.get(net, []):
                if reader in self.rank and reader not in seen:
                    seen.add(reader)
                    for port, direction in self.cells[reader]["port_directions"].items():
                        if direction == "output":
                            todo.extend(b for b in self.cells[reader]["connections"][port] if isinstance(b, int))
        return sorted(seen, key=self.rank.get)

    def _topological_order(self):
        comb = {n: c for n, c in self.cells.items() if c["type"] in COMB_TYPES}
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if self.strict and kind not in COMB_TYPES | LEAF_TYPES | IGNORED_TYPES and kind != "TRELLIS_FF":
                self.errors.append(f"cell {cell_name} of type {kind} cannot be evaluated")
        deps = {}
        for cell_name, cell in comb.items():
            inputs = set()
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int) and bit in self.driver and self.driver[bit][0] in comb:
                            inputs.add(self.driver[bit][0])
            deps[cell_name] = inputs
        order, done, active = [], set(), set()

        def visit(node):
            stack = [(node, iter(deps[node]))]
            active.add(node)
            while stack:
                current, children = stack[-1]
                advanced = False
                for child in children:
                    if child in done:
                        continue
                    if child in active:
                        self.errors.append(f"combinational loop through {child}")
                        continue
                    active.add(child)
                    stack.append((child, iter(deps[child])))
                    advanced = True
                    break
                if not advanced:
                    stack.pop()
                    active.discard(current)
                    done.add(current)
                    order.append(current)

        for cell_name in comb:
            if cell_name not in done:
                visit(cell_name)
        return order

    def evaluate(self, leaves, cells=None):
        values = dict(leaves)

        def get(bit):
            if bit == "0":
                return 0
            if bit == "1":
                return MASK
            if isinstance(bit, int):
                return values.get(bit, 0)
            return 0

        for cell_name in self.order if cells is None else cells:
            cell = self.cells[cell_name]
            kind = cell["type"]
            conn = cell["connections"]
            pins = {p: get(b[0]) if b else 0 for p, b in conn.items()}
            params = cell.get("parameters", {})
            if kind == "LUT4":
                out = {"Z": lut(param_bits(params["INIT"]), pins.get("A", 0), pins.get("B", 0),
                                pins.get("C", 0), pins.get("D", 0))}
            elif kind == "LUT2":
                out = {"Z": lut(param_bits(params["INIT"]), pins.get("A", 0), pins.get("B", 0), 0, 0)}
            elif kind == "INV":
                out = {"Z": ~pins["A"] & MASK}
            elif kind in ("PFUMX",):
                out = {"Z": (pins["C0"] & pins["ALUT"]) | (~pins["C0"] & pins["BLUT"]) & MASK}
            elif kind == "L6MUX21":
                out = {"Z": (pins["SD"] & pins["D1"]) | (~pins["SD"] & pins["D0"]) & MASK}
            else:
                out = self._ccu2c(params, pins)
            for port, value in out.items():
                for bit in conn.get(port, []):
                    if isinstance(bit, int):
                        values[bit] = value & MASK
        return values, get

    @staticmethod
    def _ccu2c(params, pins):
        init0 = param_bits(params.get("INIT0", 0))
        init1 = param_bits(params.get("INIT1", 0))
        inject0 = param_text(params.get("INJECT1_0", "YES")) == "YES"
        inject1 = param_text(params.get("INJECT1_1", "YES")) == "YES"
        cin = pins.get("CIN", 0)
        lut4_0 = lut(init0, pins.get("A0", 0), pins.get("B0", 0), pins.get("C0", 0), pins.get("D0", 0))
        lut2_0 = lut(init0 & 0xF, pins.get("A0", 0), pins.get("B0", 0), 0, 0)
        s0 = lut4_0 ^ (0 if inject0 else cin)
        cout0 = ((~lut4_0 & (0 if inject0 else lut2_0)) | (lut4_0 & cin)) & MASK
        lut4_1 = lut(init1, pins.get("A1", 0), pins.get("B1", 0), pins.get("C1", 0), pins.get("D1", 0))
        lut2_1 = lut(init1 & 0xF, pins.get("A1", 0), pins.get("B1", 0), 0, 0)
        s1 = lut4_1 ^ (0 if inject1 else cout0)
        cout = ((~lut4_1 & (0 if inject1 else lut2_1)) | (lut4_1 & cout0)) & MASK
        return {"S0": s0 & MASK, "S1": s1 & MASK, "COUT": cout}

    def next_state(self, values, get, names=None):
        result = {}
        for name in self.ffs if names is None else names:
            ff = self.ffs[name]
            params = ff.get("parameters", {})
            conn = ff["connections"]
            data = get(conn["DI"][0]) if conn.get("DI") else 0
            q = get(conn["Q"][0])
            cemux = param_text(params.get("CEMUX", "1"))
            if cemux == "1":
                enable = MASK
            elif cemux == "0":
                enable = 0
            else:
                enable = get(conn["CE"][0]) if conn.get("CE") else MASK
                if cemux == "INV":
                    enable = ~enable & MASK
            reset = get(conn["LSR"][0]) if conn.get("LSR") else 0
            if param_text(params.get("LSRMUX", "LSR")) == "INV":
                reset = ~reset & MASK
            set_value = MASK if param_text(params.get("REGSET", "RESET")) == "SET" else 0
            loaded = (enable & data) | (~enable & q)
            result[name] = ((reset & set_value) | (~reset & loaded)) & MASK
        return result



class Copy(Module):
    def check(self, rng, trials):
        for port in STATE_PORTS:
            if port not in self.ports:
                self.errors.append(f"missing port {port}")
        if self.errors:
            return
        own = self.ports["state_q"]["bits"]
        other0 = self.ports["state_other0"]["bits"]
        other1 = self.ports["state_other1"]["bits"]
        if not (len(own) == len(other0) == len(other1)):
            self.errors.append("state port widths differ")
            return

        ff_by_q = {}
        for name, ff in self.ffs.items():
            q = ff["connections"]["Q"][0]
            ff_by_q[q] = name
        voted_ffs = set()
        state_bits = []
        for index, bit in enumerate(own):
            if isinstance(bit, int) and bit in ff_by_q:
                voted_ffs.add(ff_by_q[bit])
                state_bits.append((index, bit, other0[index], other1[index]))
        self.state_width = len(own)
        self.voted = len(state_bits)
        self.voted_indices = [index for index, _, _, _ in state_bits]
        self.derived = sorted(name for name in self.ffs if name not in voted_ffs)
        if self.derived:
            self._check_derived(voted_ffs)
            if self.errors:
                return

        inputs = []
        for port, info in self.ports.items():
            if info["direction"] == "input" and port not in ("state_other0", "state_other1"):
                inputs.append((port, info["bits"]))
        outputs = [(p, i["bits"]) for p, i in self.ports.items()
                   if i["direction"] == "output" and p != "state_q"]
        leaf_cells = [c for c in self.cells.values() if c["type"] in LEAF_TYPES]

        for _ in range(trials):
            base = {}
            for port, bits in inputs:
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if port.startswith("rst") or port.endswith("rst_n") or port == "arst_n":
                        base[bit] = MASK if port.endswith("_n") else 0
                    else:
                        base[bit] = rng.getrandbits(VECTORS)
            for cell in leaf_cells:
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for bit in cell["connections"][port]:
                            if isinstance(bit, int):
                                base[bit] = rng.getrandbits(VECTORS)
            for name in self.derived:
                base[self.ffs[name]["connections"]["Q"][0]] = rng.getrandbits(VECTORS)
            for _, q, o0, o1 in state_bits:
                value = rng.getrandbits(VECTORS)
                for bit in (q, o0, o1):
                    if isinstance(bit, int):
                        base[bit] = value
            ref_values, ref_get = self.evaluate(base)
            ref_next = self.next_state(ref_values, ref_get)
            ref_out = {p: [ref_get(b) for b in bits] for p, bits in outputs}

            for index, q, o0, o1 in state_bits:
                for label, bit in (("own", q), ("other0", o0), ("other1", o1)):
                    if not isinstance(bit, int):
                        continue
                    leaves = dict(ref_values)
                    leaves[bit] = ~base[bit] & MASK
                    values, get = self.evaluate(leaves, self.cone(bit))
                    nxt = self.next_state(values, get)
                    changed = [n for n in nxt if nxt[n] != ref_next[n]]
                    if changed:
                        what = "the next value of derived flip-flop" if changed[0] in self.derived else "next state of"
                        self.errors.append(f"state bit {index}: one {label} copy changes {what} {changed[0]}")
                        return
                    for port, bits in outputs:
                        if [get(b) for b in bits] != ref_out[port]:
                            self.errors.append(f"state bit {index}: one {label} copy changes output {port}")
                            return

    def _check_derived(self, voted_ffs):
        # SAME RESET AS THE STATE
        resets = set()
        for name in voted_ffs:
            reset = self._async_reset(self.ffs[name])
            if reset:
                resets.add(reset)
        for name in self.derived:
            if not resets or self._async_reset(self.ffs[name]) not in resets:
                self.errors.append(f"derived flip-flop {name} does not have the copy's asynchronous reset")

        # NO LOOP THROUGH DERIVED FLIP-FLOPS
        reads = defaultdict(set)
        for name in self.derived:
            for port in ("DI", "CE", "LSR"):
                for bit in self.ffs[name]["connections"].get(port, []):
                    if isinstance(bit, int):
                        reads[bit].add(name)
        feeds = {}
        for name in self.derived:
            q = self.ffs[name]["connections"]["Q"][0]
            nets = {q}
            for cell_name in self.cone(q):
                cell = self.cells[cell_name]
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        nets.update(b for b in cell["connections"][port] if isinstance(b, int))
            feeds[name] = sorted({reader for net in nets for reader in reads.get(net, ())})
        loop = find_loop(feeds)
        if loop and len(loop) == 1:
            self.errors.append(f"derived flip-flop {loop[0]} feeds its own input, "
                               "so it is not recomputed from the voted state")
        elif loop:
            self.errors.append(f"derived flip-flops feed each other in a loop ({' -> '.join(loop + loop[:1])})")
        else:
            depth = {}
            for name in sorted(feeds, key=lambda n: len(feeds[n])):
                stack = [name]
                while stack:
                    node = stack[-1]
                    waiting = [child for child in feeds[node] if child not in depth]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    stack.pop()
                    depth[node] = 1 + max((depth[child] for child in feeds[node]), default=0)
            self.chain = max(depth.values())

    @staticmethod
    def _async_reset(ff):
        params = ff.get("parameters", {})
        lsr = ff["connections"].get("LSR", [])
        if not lsr or not isinstance(lsr[0], int) or param_text(params.get("SRMODE", "LSR_OVER_CE")) != "ASYNC":
            return None
        return lsr[0], param_text(params.get("LSRMUX", "LSR"))

    def derived_registers(self, netnames):
        """Derived flip-flops by the source register that holds them: (name, width, indices, unmatched).

        A register that is not a port is preferred, then the widest. Synthesis can leave a register's
        name on a stale net while its flip-flop drives a new one. Such a flip-flop is named by its D
        input where that is one bit of a register's next value (X_next for register X, of the same
        width). The rest are counted against the register named derived.
        """
        source = {n: i for n, i in netnames.items() if "hdlname" in i.get("attributes", {})}
        where, before = {}, {}
        for net_name, info in source.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    where.setdefault(bit, []).append((net_name in self.ports, -len(info["bits"]), net_name, index))
            register = net_name[: -len("_next")]
            if net_name.endswith("_next") and len(source.get(register, {}).get("bits", [])) == len(info["bits"]):
                for index, bit in enumerate(info["bits"]):
                    before.setdefault(bit, []).append((register, index))
        groups, unmatched = defaultdict(list), []
        for name in self.derived:
            connections = self.ffs[name]["connections"]
            q = connections["Q"][0]
            data = connections.get("DI", [None])[0]
            if q in where:
                _, _, net_name, index = min(where[q])
                groups[net_name].append(index)
            elif len(before.get(data, [])) == 1:
                register, index = before[data][0]
                groups[register].append(index)
            else:
                unmatched.append(name)
        counts = defaultdict(int)
        if unmatched and "derived" in netnames:
            counts["derived"] = len(unmatched)
            groups.setdefault("derived", [])
            unmatched = []
        registers = [(n, len(netnames[n]["bits"]), sorted(set(groups[n])), counts[n]) for n in sorted(groups)]
        return registers, unmatched


def find_loop(edges):
    # One cycle of a directed graph as a list of its nodes, or None.
    state, parent = {}, {}
    for start in edges:
        if start in state:
            continue
        stack = [(start, iter(edges[start]))]
        state[start] = "open"
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if state.get(child) == "open":
                    loop = [node]
                    while loop[-1] != child:
                        loop.append(parent[loop[-1]])
                    return loop[::-1]
                if child not in state:
                    state[child] = "open"
                    parent[child] = node
                    stack.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
            if not advanced:
                state[node] = "done"
                stack.pop()
    return None


def majority_only(cell, trio):
    """True when a LUT reads the three nets and its output depends on them only through their majority."""
    if cell["type"] != "LUT4":
        return False
    pins = {}
    for pin in "ABCD":
        bits = cell["connections"].get(pin, [])
        if bits and bits[0] in trio:
            pins.setdefault(bits[0], []).append("ABCD".index(pin))
    if set(pins) != set(trio) or any(len(p) != 1 for p in pins.values()):
        return False
    init = param_bits(cell["parameters"]["INIT"])
    positions = [pins[net][0] for net in trio]
    for index in range(16):
        inputs = [(index >> position) & 1 for position in positions]
        vote = 1 if sum(inputs) >= 2 else 0
        voted = index
        for position in positions:
            voted = (voted & ~(1 << position)) | (vote << position)
        if (init >> index) & 1 != (init >> voted) & 1:
            return False
    return True


def unvoted_outputs(parent, trio_cells, copy_module):
    """Output bits of three sibling copies that reach anything but a majority LUT of the same bit."""
    readers = defaultdict(list)
    for cell_name, cell in parent["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        readers[bit].append(cell_name)
    leaving = {b for i in parent["ports"].values() if i["direction"] != "input" for b in i["bits"]}
    found = []
    for port, info in sorted(copy_module["ports"].items()):
        if info["direction"] != "output" or port == "state_q":
            continue
        nets = [parent["cells"][c]["connections"][port] for c in trio_cells]
        for index in range(len(info["bits"])):
            trio = [bits[index] for bits in nets]
            if not isinstance(info["bits"][index], int) or not all(isinstance(b, int) for b in trio):
                continue
            for member, net in zip(trio_cells, trio):
                if net in leaving:
                    found.append(f"{member}.{port}[{index}] leaves the parent unvoted")
                    break
                bad = [r for r in readers.get(net, []) if not majority_only(parent["cells"][r], trio)]
                if bad:
                    found.append(f"{member}.{port}[{index}] is read by {bad[0]}, "
                                 "which is not a majority of the three copies")
                    break
    return found


# HELD REGISTERS
HELD_COPY = "held_copy"
HELD_MEMBERS = ("reg_a", "reg_b", "reg_c")
HAND_WRITTEN = (("_plain", "_reset", "_set"), ("_true", "_inverted", "_reset"), ("_plain", "_set", "_cleared"))

# Held registers that the whole design must contain, by the end of their hierarchical name.
HR_TOP_HELD = ("u_cache.keep_held", "u_cache.record_held", "u_cache.locks.entry_held",
               "u_cache.directory.prep_held", "u_cache.directory.errors_held",
               "u_cache.directory.set_buffer.buffer_held", "u_stripe.lost_held", "u_stripe.store_held",
               "u_stripe.port_held", "u_regs.request_held", "u_regs.select_held")


def instance_path(module_name):
    return module_name.split("$", 1)[1] if "$" in module_name else source_name(module_name)


def copy_bits(modules, cell):
    """Per bit of a held_copy instance: (reset value or None, error or None), read from its module."""
    child = modules[cell["type"]]
    ports = {p: i["bits"] for p, i in child["ports"].items()}
    for port in ("clk", "rst", "load", "d", "value"):
        if port not in ports:
            return None, f"has no port {port}"
    rst_in_parent = cell["connections"]["rst"]
    if not rst_in_parent or not isinstance(rst_in_parent[0], int):
        reset_live = False
    else:
        reset_live = True
    ffs = {}
    for ff_name, ff in child["cells"].items():
        if ff["type"] != "TRELLIS_FF":
            return None, f"contains a {ff['type']} cell ({ff_name}), so logic sits beside its registers"
        ffs[ff["connections"]["Q"][0]] = ff
    result = []
    for index, bit in enumerate(ports["value"]):
        ff = ffs.get(bit)
        if ff is None:
            result.append((None, f"bit {index} is not driven by a flip-flop"))
            continue
        conn = ff["connections"]
        params = ff.get("parameters", {})
        if conn.get("DI", [None])[0] != ports["d"][index]:
            result.append((None, f"bit {index}: the flip-flop does not take d[{index}] directly"))
            continue
        cemux = param_text(params.get("CEMUX", "1"))
        if cemux not in ("1", "CE") or (cemux == "CE" and conn.get("CE", [None])[0] != ports["load"][index]):
            result.append((None, f"bit {index}: the flip-flop is not enabled by load[{index}]"))
            continue
        lsr = conn.get("LSR", [])
        async_reset = (lsr and lsr[0] == ports["rst"][0] and param_text(params.get("LSRMUX", "LSR")) == "LSR"
                       and param_text(params.get("SRMODE", "LSR_OVER_CE")) == "ASYNC")
        if not async_reset or not reset_live:
            result.append((None, None))
            continue
        result.append((param_text(params.get("REGSET", "RESET")) == "SET", None))
    return result, None


def find_held(module):
    """Groups of held_copy instances by the held_reg instance that holds them."""
    groups = defaultdict(dict)
    for cell_name, cell in module["cells"].items():
        if source_name(cell["type"]) != HELD_COPY:
            continue
        base, _, member = cell_name.rpartition(".")
        groups[base][member] = cell_name
    return groups


def flattened_held(module):
    """Registers of a held_copy that synthesis flattened into this module, and hand-written triplets."""
    names = module["netnames"]
    found = []
    for name in sorted(names):
        if name.endswith("." + HELD_MEMBERS[0] + ".value"):
            base = name[: -len(HELD_MEMBERS[0] + ".value") - 1]
            members = [f"{base}.{m}.value" for m in HELD_MEMBERS]
            if all(m in names for m in members):
                found.append((base, "flattened", [names[m]["bits"] for m in members]))
        for suffixes in HAND_WRITTEN:
            if name.endswith(suffixes[0]):
                base = name[: -len(suffixes[0])]
                members = [base + suffix for suffix in suffixes]
                if all(m in names for m in members):
                    found.append((base, "hand-written", [names[m]["bits"] for m in members]))
    return found


def check_held(name, module, modules, rng, trials):
    """Return (triplets, bits, flip-flops, errors) for the held registers of one module."""
    errors = []
    for base, kind, bits in flattened_held(module):
        if kind == "flattened":
            shared = any(len({b[index] for b in bits if isinstance(b[index], int)}) < 3
                         for index in range(len(bits[0])))
            errors.append(f"{name}: {base}: the registers of a held_copy were flattened into the module"
                          + (", and two registers share one flip-flop" if shared else ""))
        else:
            errors.append(f"{name}: {base}: a hand-written held register, not an instance of held_reg")
    groups = find_held(module)
    if not groups:
        return [], 0, 0, errors
    net = Module(name, module, strict=False)
    errors.extend(f"{name}: {e}" for e in net.errors)
    if net.errors:
        return [], 0, 0, errors

    # THREE SIBLINGS, ONE INPUT, ONE RESET VALUE
    held, sites = [], []
    stored_ffs = 0
    for base in sorted(groups):
        members = groups[base]
        if sorted(members) != list(HELD_MEMBERS):
            errors.append(f"{name}: {base}: registers {', '.join(sorted(members))}, not {', '.join(HELD_MEMBERS)}")
            continue
        cells = [module["cells"][members[m]] for m in HELD_MEMBERS]
        outputs = [cell["connections"]["value"] for cell in cells]
        held.append((base, [f"{base}.{m}.value" for m in HELD_MEMBERS], outputs))
        shared = False
        for port in ("clk", "rst", "load", "d"):
            if len({json.dumps(cell["connections"].get(port)) for cell in cells}) != 1:
                errors.append(f"{name}: {base}: the three registers do not share one {port}")
                shared = True
        if shared:
            continue
        per_copy = []
        for member, cell in zip(HELD_MEMBERS, cells):
            bits, problem = copy_bits(modules, cell)
            if problem:
                errors.append(f"{name}: {base}.{member}: {problem}")
            per_copy.append(bits)
        if any(bits is None for bits in per_copy):
            continue
        for index in range(len(outputs[0])):
            trouble = [per_copy[j][index][1] for j in range(3) if per_copy[j][index][1]]
            if trouble:
                errors.append(f"{name}: {base}.{HELD_MEMBERS[0]}: {trouble[0]}")
                continue
            in_reset = [per_copy[j][index][0] for j in range(3)]
            if None in in_reset or len(set(in_reset)) != 1:
                shown = ", ".join(f"{HELD_MEMBERS[j]}={'none' if v is None else int(v)}" for j, v in enumerate(in_reset))
                errors.append(f"{name}: {base} bit {index}: the three registers differ after the reset ({shown})")
                continue
            sites.append((base, index, [outputs[j][index] for j in range(3)]))
            stored_ffs += 3
    if errors:
        return held, 0, 0, errors

    # ONE VOTER
    # Module inputs, leaf cell outputs (the registers among them) and every flip-flop take random
    # values. With the three registers of a bit equal, flipping any one of them must change no next
    # state, no module output and no input of a leaf cell, which is what a voter as the only reader
    # guarantees.
    inputs = [(p, i["bits"]) for p, i in module["ports"].items() if i["direction"] == "input"]
    observed_ports = {b for i in module["ports"].values() if i["direction"] != "input" for b in i["bits"]
                      if isinstance(b, int)}
    leaf_inputs = {}
    for cell_name, cell in net.cells.items():
        if cell["type"] in COMB_TYPES or cell["type"] == "TRELLIS_FF":
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        leaf_inputs.setdefault(bit, []).append(cell_name)
    ff_readers = defaultdict(set)
    for ff_name, ff in net.ffs.items():
        for port in ("DI", "CE", "LSR"):
            for bit in ff["connections"].get(port, []):
                if isinstance(bit, int):
                    ff_readers[bit].add(ff_name)

    def changed(ref_values, ref_get, values, get, affected):
        ffs = set()
        for bit in affected:
            ffs |= ff_readers.get(bit, set())
        before = net.next_state(ref_values, ref_get, ffs)
        after = net.next_state(values, get, ffs)
        for ff in sorted(ffs):
            if before[ff] != after[ff]:
                return f"next state of {ff}"
        for bit in affected:
            if bit in observed_ports and ref_get(bit) != get(bit):
                return "a module output"
            if bit in leaf_inputs and ref_get(bit) != get(bit):
                return f"an input of {leaf_inputs[bit][0]}"
        return None

    for _ in range(trials):
        base_values = {}
        for port, bits in inputs:
            for bit in bits:
                if isinstance(bit, int):
                    if port.startswith("rst") or port.endswith("rst_n") or port == "arst_n":
                        base_values[bit] = MASK if port.endswith("_n") else 0
                    else:
                        base_values[bit] = rng.getrandbits(VECTORS)
        for cell in net.cells.values():
            if cell["type"] in COMB_TYPES or cell["type"] == "TRELLIS_FF":
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            base_values[bit] = rng.getrandbits(VECTORS)
        for ff in net.ffs.values():
            base_values[ff["connections"]["Q"][0]] = rng.getrandbits(VECTORS)
        for _, _, trio in sites:
            value = rng.getrandbits(VECTORS)
            for bit in trio:
                base_values[bit] = value
        ref_values, ref_get = net.evaluate(base_values)

        for base, index, trio in sites:
            for j, bit in enumerate(trio):
                cone = net.cone(bit)
                flipped = dict(ref_values)
                flipped[bit] = ~ref_values[bit] & MASK
                values, get = net.evaluate(flipped, cone)
                affected = {bit}
                for cell_name in cone:
                    cell = net.cells[cell_name]
                    for port, direction in cell["port_directions"].items():
                        if direction == "output":
                            affected.update(b for b in cell["connections"][port] if isinstance(b, int))
                what = changed(ref_values, ref_get, values, get, affected)
                if what:
                    message = f"{name}: {base} bit {index}: one flip of {HELD_MEMBERS[j]} changes {what}"
                    if message not in errors:
                        errors.append(message)
                        if len(errors) >= 50:
                            return held, len(sites), stored_ffs, errors
                    break
    return held, len(sites), stored_ffs, errors


def signature(module):
    text = json.dumps(module["cells"], sort_keys=True) + json.dumps(module["ports"], sort_keys=True)
    return hashlib.sha256(text.encode()).hexdigest()


def source_name(module_name):
    return module_name.split("$")[0].lstrip("\\")


def ranges(indices):
    parts, start = [], None
    for n, index in enumerate(indices):
        if start is None:
            start = index
        if n + 1 == len(indices) or indices[n + 1] != index + 1:
            parts.append(str(start) if start == index else f"{start}-{index}")
            start = None
    return ",".join(parts) or "-"


def instance_paths(modules, wanted):
    # Every instance of a wanted module, by its path of cell names from the top module.
    tops = [n for n, m in modules.items() if param_bits(m.get("attributes", {}).get("top", 0))]
    found = []

    def walk(module, path):
        for cell_name, cell in sorted(modules[module]["cells"].items()):
            kind = cell["type"]
            if kind in modules:
                here = path + [cell_name]
                if kind in wanted:
                    found.append((".".join(here), kind))
                walk(kind, here)

    for top in tops:
        walk(top, [])
    return found


def main():
    args = [a for a in sys.argv[1:] if a != "--list-held"]
    sites_file = None
    if len(args) == 3 and args[0] == "--sites":
        sites_file, args = args[1], args[2:]
    if len(args) != 1:
        print("usage: check_tmr.py [--list-held] [--sites FILE] NETLIST.json", file=sys.stderr)
        return 2
    with open(args[0]) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    rng = random.Random(1)

    copies = {n: m for n, m in modules.items() if all(p in m["ports"] for p in STATE_PORTS)}
    if not copies:
        print("FAIL: no TMR copies found in the netlist")
        return 1

    failures = []
    checked = {}
    voted_bits = 0
    derived_bits = 0
    per_source = defaultdict(lambda: [0, 0, 0, 0])
    for name in sorted(copies):
        sig = signature(copies[name])
        if sig not in checked:
            copy = Copy(name, copies[name])
            if not copy.errors:
                copy.check(rng, trials=2)
            checked[sig] = copy
        copy = checked[sig]
        for error in copy.errors:
            failures.append(f"{name}: {error}")
        voted_bits += getattr(copy, "voted", 0)
        derived_bits += len(getattr(copy, "derived", []))
        totals = per_source[source_name(name)]
        totals[0] += 1
        totals[1] += getattr(copy, "voted", 0)
        totals[2] += len(getattr(copy, "derived", []))
        totals[3] = max(totals[3], getattr(copy, "chain", 0))

    # GROUPS OF THREE
    instances = 0
    groups = 0
    for parent_name, parent in modules.items():
        members = {c: cell for c, cell in parent["cells"].items() if cell["type"] in copies}
        if not members:
            continue
        owner = {}
        for cell_name, cell in members.items():
            for bit in cell["connections"]["state_q"]:
                if isinstance(bit, int):
                    owner[bit] = cell_name
        for cell_name, cell in members.items():
            instances += 1
            feeders = set()
            for port in ("state_other0", "state_other1"):
                for bit in cell["connections"][port]:
                    if isinstance(bit, int) and bit in owner:
                        feeders.add(owner[bit])
            sources = {source_name(members[f]["type"]) for f in feeders}
            ok = (len(feeders) == 2 and cell_name not in feeders
                  and sources == {source_name(cell["type"])})
            if ok:
                for feeder in feeders:
                    back = set()
                    for port in ("state_other0", "state_other1"):
                        for bit in members[feeder]["connections"][port]:
                            if isinstance(bit, int) and bit in owner:
                                back.add(owner[bit])
                    ok = ok and back == ({cell_name} | feeders) - {feeder}
            if not ok:
                failures.append(f"{parent_name}.{cell_name}: not one of three copies fed by each other")
                continue
            groups += 1

            # Derived flip-flops are allowed only behind an output vote in the parent.
            derived = getattr(checked[signature(copies[cell["type"]])], "derived", [])
            if derived and cell_name == min({cell_name} | feeders):
                trio_cells = [cell_name] + sorted(feeders)
                unvoted = unvoted_outputs(parent, trio_cells, copies[cell["type"]])
                for problem in unvoted[:3]:
                    failures.append(f"{parent_name}: {problem}, so the derived flip-flops of the copies "
                                    f"({len(derived)}, first {derived[0]}) are not masked")

    # HELD REGISTERS
    held_names = []
    held_bits = 0
    held_ffs = 0
    for name in sorted(modules):
        if name in copies or not modules[name]["cells"]:
            continue
        held, bits, ffs, errors = check_held(name, modules[name], modules, rng, trials=2)
        held_bits += bits
        held_ffs += ffs
        failures.extend(errors)
        for base, members, member_bits in held:
            path = instance_path(name)
            held_names.append((f"{path}.{base}", [f"{path}.{m}" for m in members], len(member_bits[0])))
    if "hr_top" in modules:
        for wanted in HR_TOP_HELD:
            if not any(full.endswith("." + wanted) for full, _, _ in held_names):
                failures.append(f"held register {wanted} not found in the netlist")

    unvoted = 0
    for name, module in modules.items():
        if name in copies:
            continue
        unvoted += sum(1 for c in module["cells"].values() if c["type"] == "TRELLIS_FF")
    unvoted -= held_ffs

    if sites_file:
        paths = instance_paths(modules, copies)
        with open(sites_file, "w") as handle:
            for path, kind in paths:
                copy = checked[signature(copies[kind])]
                width = len(copies[kind]["ports"]["state_q"]["bits"])
                handle.write(f"copy {path} {width} {ranges(getattr(copy, 'voted_indices', []))}\n")
                if not getattr(copy, "derived", []):
                    continue
                registers, unnamed = copy.derived_registers(copies[kind].get("netnames", {}))
                for register, register_width, indices, unmatched in registers:
                    handle.write(f"derived {path}.{register} {register_width} {ranges(indices)} {unmatched}\n")
                if unnamed:
                    failures.append(f"{path}: derived flip-flop {unnamed[0]} has no register name to upset")
            for full, members, width in held_names:
                top_free = lambda name: name.split(".", 1)[1] if "." in name else name
                handle.write(f"held {top_free(full)} {width} {','.join(top_free(m) for m in members)}\n")
        print(f"sites: {len(paths)} copy instances and {len(held_names)} held registers written to {sites_file}")
        if len(paths) != instances:
            failures.append(f"{len(paths)} copy instances under the top module against {instances} in their parents")

    print(f"TMR copies: {instances} instances of {len(copies)} modules, {len(checked)} distinct, "
          f"{voted_bits} voted state bits checked")
    print(f"derived registers: {derived_bits} flip-flops in "
          f"{sum(1 for n in copies if getattr(checked[signature(copies[n])], 'derived', []))} copies checked")
    for source, (count, voted, derived, chain) in sorted(per_source.items()):
        longest = f", longest chain {chain}" if derived else ""
        print(f"  {source}: {count} copies, {voted} voted bits, {derived} derived bits{longest}")
    print(f"held registers: {len(held_names)} voted triplets, {held_bits} bits in {held_ffs} flip-flops checked")
    if "--list-held" in sys.argv:
        for full, members, width in held_names:
            print(f"  held {full} [{width}]: {' '.join(members)}")
    print(f"flip-flops outside TMR copies and held registers (datapath, synchronizer and scrub-held words): {unvoted}")
    for failure in failures[:50]:
        print("FAIL:", failure)
    if failures:
        print(f"{len(failures)} violations")
        return 1
    if groups != instances:
        print("FAIL: group count mismatch")
        return 1
    print("PASS: every copy is voted and every copy is one of three, every held register is voted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
