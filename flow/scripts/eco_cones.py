#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist, for a routed database.

Both netlists are simulated on the same random register, port and macro values. A register whose
next state differs between them is changed, and the fan-in cone of its new next state is copied into
the database's netlist. The copy stops at registers, ports and macros, which keep their names, and at
any net whose value the database already has on a net of its own, so that only new logic is copied.
Cells of the database left without loads are swept. The result is a Tcl file of lists for the ECO
stage and a report of the patch's size.
"""

import argparse
import collections
import glob
import gzip
import hashlib
import itertools
import re
import sys

import numpy as np

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# LIBERTY FUNCTIONS
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pin directions and output functions of each cell, by its name without the Vt suffix."""
    cells = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    for path in paths:
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    cell = CELL_SUFFIX.sub("", match.group(1))
                    cells.setdefault(cell, {"dir": {}, "func": {}})
                    pin = None
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match and cell and pin:
                    cells[cell]["dir"].setdefault(pin, match.group(1))
                match = re.match(r"function\s*:\s*\"([^\"]+)\"", stripped)
                if match and cell and pin:
                    cells[cell]["func"].setdefault(pin, match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression on numpy words (! * + ^ and parentheses)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", expression)
    out = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'")):
                out.append("&")
            out.append("v['%s']" % token)
        elif token == "!":
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'")):
                out.append("&")
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "(":
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'")):
                out.append("&")
            out.append("(")
        elif token == ")":
            out.append(")")
        elif token == "'":
            raise ValueError("postfix negation in %r" % expression)
        else:
            raise ValueError("token %r in %r" % (token, expression))
        previous = token
    return compile(" ".join(out), expression, "eval")


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            bits = self.expand(width)
            for name in names.split(","):
                name = self.net(name)
                target = self.inputs if direction == "input" else self.outputs
                target.extend([name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits])
        self.cells = {}
        for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((\s*\..*?)\);", body, re.M | re.S):
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if expression.startswith("{"):
                    items = [self.net(item) for item in expression[1:-1].split(",")]
                    for bit, item in enumerate(reversed(items)):
                        connections["%s[%d]" % (pin, bit)] = item
                elif expression:
                    connections[pin] = self.net(expression)
            self.cells[self.net(name)] = (master, connections)

    @staticmethod
    def expand(width):
        if not width:
            return None
        high, low = [int(x) for x in width[1:-1].split(":")]
        return range(low, high + 1)

    @staticmethod
    def net(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        return name


def read_locations(path):
    """Placed origin of each component of a DEF, in database units."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def kind_of(master):
    base = CELL_SUFFIX.sub("", master)
    if re.match(r"(DFF|SDF)", base):
        return "register"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("TIEHI"):
        return "one"
    if base.startswith("TIELO"):
        return "zero"
    if not master.endswith(("_R", "_L", "_SL")) or "ASAP7" not in master:
        return "macro"
    return "logic"


class Simulation:
    """Values of every net of a netlist on random sources shared by name."""

    def __init__(self, netlist, library, sources, words, held):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.words = words
        zero = np.zeros(words, dtype=np.uint64)
        ones = ~zero
        for name in netlist.inputs:
            self.values[name] = held.get(name, sources.word(("port", name)))
            self.driver[name] = None
        for name, (master, pins) in netlist.cells.items():
            kind = kind_of(master)
            directions = self.directions(master, kind)
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1"):
                    continue
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values["1'b0"] = zero
        self.values["1'b1"] = ones
        # sources
        pending = []
        for name, (master, pins) in netlist.cells.items():
            kind = kind_of(master)
            directions = self.directions(master, kind)
            outputs = [p for p in pins if directions.get(p.split("[")[0]) == "output"]
            if kind == "register":
                state = sources.word(("register", register_key(name)))
                for pin in outputs:
                    if pin.startswith("QN"):
                        self.values[pins[pin]] = ~state
                    elif pin == "Q":
                        self.values[pins[pin]] = state
                    else:
                        raise SystemExit("eco_cones: register %s has output %s" % (name, pin))
            elif kind in ("gate", "macro"):
                for pin in outputs:
                    self.values[pins[pin]] = sources.word((kind, name, pin))
            elif kind in ("one", "zero"):
                for pin in outputs:
                    self.values[pins[pin]] = ones if kind == "one" else zero
            elif outputs:
                pending.append(name)
        self.evaluate(pending)

    def directions(self, master, kind):
        cell = self.library.get(CELL_SUFFIX.sub("", master))
        if cell is None:
            if kind == "macro":
                return {"rd_out": "output"}
            raise SystemExit("eco_cones: no Liberty function for %s" % master)
        return cell["dir"]

    def evaluate(self, names):
        cells = self.netlist.cells
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for name in names:
            master, pins = cells[name]
            directions = self.library[CELL_SUFFIX.sub("", master)]["dir"]
            inputs = [net for pin, net in pins.items() if directions.get(pin) == "input"]
            missing = [net for net in inputs if net not in self.values]
            waiting[name] = len(set(missing))
            for net in set(missing):
                users[net].append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = cells[name]
            cell = self.library[CELL_SUFFIX.sub("", master)]
            values = {pin: self.values[net] for pin, net in pins.items() if cell["dir"].get(pin) == "input"}
            for pin, net in pins.items():
                if cell["dir"].get(pin) != "output":
                    continue
                if pin not in cell["func"]:
                    raise SystemExit("eco_cones: %s/%s has no function" % (master, pin))
                code = cell.setdefault("code", {}).get(pin)
                if code is None:
                    code = cell["code"][pin] = compile_function(cell["func"][pin])
                self.values[net] = eval(code, {}, {"v": values})
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(names):
            stuck = [name for name in names if waiting.get(name, 0) > 0][:5]
            raise SystemExit("eco_cones: %d cells never evaluated (loop or undriven input), e.g. %s"
                             % (len(names) - done, stuck))


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Sources:
    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            digest = hashlib.sha256(repr(key).encode()).digest()
            generator = np.random.default_rng([self.seed, int.from_bytes(digest[:8], "little")])
            draws = [np.frombuffer(generator.bytes(8 * self.words), dtype=np.uint64) for _ in range(4)]
            # Words of one source in eight are sparse and one in eight dense, so that conditions on
            # many bits at once (a zero remainder, a carry through a run of ones) turn up.
            sparse = draws[0] & draws[1] & draws[2] & draws[3]
            dense = draws[0] | draws[1] | draws[2] | draws[3]
            position = np.arange(self.words) % 8
            self.cache[key] = np.where(position == 6, sparse, np.where(position == 7, dense, draws[0])).copy()
        return self.cache[key]


def count_ones(word):
    return int(sum(bin(int(x)).count("1") for x in word))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="placement of the routed database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both")
    parser.add_argument("--words", type=int, default=1024, help="64 patterns a word")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum", type=int, default=256, help="fewest ones and zeros of a shared net")
    parser.add_argument("--most-loads", type=int, default=12, help="most loads of a shared net")
    parser.add_argument("--few-loads", type=int, default=2, help="loads that any shared net may take")
    parser.add_argument("--prefix", default="eco_round")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R", help="master of an added inverter")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_R", help="master of an added buffer")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit("eco_cones: no Liberty file matches %s" % pattern)
        paths.extend(found)
    library = read_liberty(paths)
    held = {}
    zero = np.zeros(args.words, dtype=np.uint64)
    for item in args.hold:
        port, value = item.split("=")
        held[port] = ~zero if value == "1" else zero

    locations = read_locations(args.def_file)
    old = Netlist(args.database)
    new = Netlist(args.synthesized)
    sources = Sources(args.words, args.seed)
    old_sim = Simulation(old, library, sources, args.words, held)
    new_sim = Simulation(new, library, sources, args.words, held)

    # REGISTERS
    def registers(netlist):
        return {register_key(name): name for name, (master, pins) in netlist.cells.items()
                if kind_of(master) == "register"}
    old_registers = registers(old)
    new_registers = registers(new)
    if set(old_registers) != set(new_registers):
        raise SystemExit("eco_cones: the register sets differ (%d only in the database, %d only in the "
                         "new netlist)" % (len(set(old_registers) - set(new_registers)),
                                           len(set(new_registers) - set(old_registers))))
    changed = []
    for key in sorted(new_registers):
        old_d = old.cells[old_registers[key]][1]["D"]
        new_d = new.cells[new_registers[key]][1]["D"]
        if not np.array_equal(old_sim.values[old_d], new_sim.values[new_d]):
            changed.append(key)
    if not changed:
        raise SystemExit("eco_cones: no register changes its next state")

    # NETS OF THE DATABASE BY VALUE
    total = 64 * args.words
    index = {}
    for net, value in old_sim.values.items():
        if net.startswith("1'b") or net not in old_sim.driver:
            continue
        index.setdefault(value.tobytes(), []).append(net)

    anchor = None
    anchor_of = {}
    serial = itertools.count()
    home = ""

    added_loads = collections.Counter()

    def scope(name):
        match = re.match(r"(g_\w+\[\d+\])\.", name)
        return match.group(1) if match else ""

    def shared(value, new_loads, where=""):
        ones = count_ones(value)
        if min(ones, total - ones) < args.minimum:
            return None
        # A net may take a few loads of the patch, or more while it stays small. Many new loads on a
        # net (a shifter's select, say) would slow the paths through it, so the cone then brings its
        # own copy of that logic.
        # A copy of the value in another column than the cone's is too far away: the cone then
        # brings its own.
        nets = [net for net in index.get(value.tobytes(), [])
                if (added_loads[net] + new_loads <= args.few_loads
                    or len(old_sim.loads[net]) + added_loads[net] + new_loads <= args.most_loads)
                and scope(net) in ("", where)]
        if not nets:
            return None
        # The copy of the value whose driver lies nearest the register that the cone feeds, since
        # buffered and cloned copies of a signal can lie far apart.
        def rank(net):
            driver = old_sim.driver.get(net)
            where = locations.get(driver[0]) if driver else None
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]) if where and anchor else 1 << 40
            return (distance, len(old_sim.loads[net]), net)
        chosen = min(nets, key=rank)
        added_loads[chosen] += new_loads
        return chosen

    # CONES
    mapped = {}
    copied = {}
    new_nets = []
    cut = collections.Counter()

    def bring(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            mapped[net] = net
            return net
        driver = new_sim.driver.get(net)
        if driver is None:
            if net not in old.inputs:
                raise SystemExit("eco_cones: port %s is not in the database" % net)
            mapped[net] = net
            cut["port"] += 1
            return net
        name, pin = driver
        master, pins = new.cells[name]
        kind = kind_of(master)
        if kind == "register":
            # a buffered copy of the register's output near the cone, where one can take the loads
            match = shared(new_sim.values[net], len(new_sim.loads[net]), scope(net) or home)
            if match is not None:
                mapped[net] = match
                cut["register copy"] += 1
                return match
            target = old_registers[register_key(name)]
            target_pins = old.cells[target][1]
            outputs = [p for p in target_pins if p.startswith("QN") or p == "Q"]
            for output in outputs:
                if np.array_equal(old_sim.values[target_pins[output]], new_sim.values[net]):
                    mapped[net] = target_pins[output]
                    added_loads[mapped[net]] += len(new_sim.loads[net])
                    cut["register"] += 1
                    return mapped[net]
            raise SystemExit("eco_cones: register %s has no output of the same polarity" % target)
        if kind in ("gate", "macro"):
            if name not in old.cells or pin not in old.cells[name][1]:
                raise SystemExit("eco_cones: %s/%s is not in the database" % (name, pin))
            mapped[net] = old.cells[name][1][pin]
            cut[kind] += 1
            return mapped[net]
        match = shared(new_sim.values[net], len(new_sim.loads[net]), scope(net) or home)
        if match is not None:
            mapped[net] = match
            cut["shared net"] += 1
            return match
        # the complement of a net of the database, through a new inverter
        match = shared(~new_sim.values[net], 1, scope(net) or home)
        if match is not None:
            copy = "%s_%d" % (args.prefix, next(serial))
            mapped[net] = "%s_net_%d" % (args.prefix, len(new_nets))
            new_nets.append(mapped[net])
            copied[("inverter", net, home)] = (copy, args.inverter, {"A": match, "Y": mapped[net]})
            anchor_of[copy] = anchor
            cut["inverted net"] += 1
            return mapped[net]
        if kind in ("one", "zero"):
            mapped[net] = "1'b1" if kind == "one" else "1'b0"
            return mapped[net]
        copy = "%s_%d" % (args.prefix, next(serial))
        entry = (name, home)
        copied[entry] = (copy, master, {})
        anchor_of[copy] = anchor
        directions = library[CELL_SUFFIX.sub("", master)]["dir"]
        for other_pin, other_net in pins.items():
            if directions.get(other_pin) == "output":
                mapped[other_net] = "%s_net_%d" % (args.prefix, len(new_nets))
                new_nets.append(mapped[other_net])
        for other_pin, other_net in pins.items():
            if directions.get(other_pin) == "output":
                copied[entry][2][other_pin] = mapped[other_net]
            else:
                copied[entry][2][other_pin] = bring(other_net)
        return mapped[net]

    sys.setrecursionlimit(100000)
    register_nets = []
    def home_of(register):
        # the column whose old logic feeds the register, from its old cone eight gates deep
        scopes = collections.Counter()
        frontier = [old.cells[register][1]["D"]]
        for _ in range(8):
            following = []
            for net in frontier:
                driver = old_sim.driver.get(net)
                if not driver or kind_of(old.cells[driver[0]][0]) != "logic":
                    continue
                if scope(driver[0]):
                    scopes[scope(driver[0])] += 1
                directions = library[CELL_SUFFIX.sub("", old.cells[driver[0]][0])]["dir"]
                following.extend(n for p, n in old.cells[driver[0]][1].items() if directions.get(p) == "input")
            frontier = following
        return scopes.most_common(1)[0][0] if scopes else ""

    # Each column's cones share their copies, and cones of different columns copy apart.
    memos = {}
    for key in changed:
        new_d = new.cells[new_registers[key]][1]["D"]
        home = home_of(old_registers[key])
        mapped = memos.setdefault(home, {})
        anchor = locations.get(old_registers[key])
        if anchor is None:
            raise SystemExit("eco_cones: register %s is not placed in the DEF" % old_registers[key])
        register_nets.append((old_registers[key], bring(new_d)))

    # FULL ADDERS
    # FAx1 comes in one size only, and a copy placed among the old cells can drive a long wire, so
    # each copied full adder is split into gates that the repair can size: XOR2 and XNOR2 for SN,
    # MAJ and an inverter for CON. A part whose output nothing reads is left out.
    read = collections.Counter(net for _, (_, _, pins) in copied.items()
                               for pin, net in pins.items() if pin not in ("Y", "CON", "SN"))
    read.update(net for _, net in register_nets)
    flavour = lambda master: CELL_SUFFIX.search(master).group(0)
    for key, (copy, master, pins) in list(copied.items()):
        if not master.startswith("FAx1"):
            continue
        del copied[key]
        suffix = flavour(master)
        for part in ("_xor", "_xnor", "_maj", "_inv"):
            anchor_of[copy + part] = anchor_of[copy]
        if read[pins["SN"]]:
            partial = copy + "_ab"
            copied[(key, "ab")] = (copy + "_xor", "XOR2x2" + suffix, {"A": pins["A"], "B": pins["B"], "Y": partial})
            copied[(key, "sn")] = (copy + "_xnor", "XNOR2x2" + suffix, {"A": partial, "B": pins["CI"], "Y": pins["SN"]})
            new_nets.append(partial)
        if read[pins["CON"]]:
            majority = copy + "_majority"
            copied[(key, "maj")] = (copy + "_maj", "MAJx2" + suffix,
                                    {"A": pins["A"], "B": pins["B"], "C": pins["CI"], "Y": majority})
            copied[(key, "con")] = (copy + "_inv", "INVx1" + suffix, {"A": majority, "Y": pins["CON"]})
            new_nets.append(majority)

    # LOADS ON THE DATABASE'S NETS
    # A net of the database that the patch reads more than a few times feeds one new buffer, which
    # drives the patch's loads, so that the old paths through the net keep their timing.
    outputs_of = ("Y", "CON", "SN")
    reads = collections.Counter(net for _, (_, _, pins) in copied.items()
                                for pin, net in pins.items()
                                if pin not in outputs_of and not net.startswith(("eco_", "1'b")))
    buffered = {}
    for net, count in sorted(reads.items()):
        if count <= args.few_loads:
            continue
        buffer = "%s_buffer_%d" % (args.prefix, len(buffered))
        buffered[net] = buffer + "_net"
        new_nets.append(buffered[net])
        copied[("buffer", net)] = (buffer, args.buffer, {"A": net, "Y": buffered[net]})
    for key, (copy, master, pins) in copied.items():
        if isinstance(key, tuple) and key[0] == "buffer":
            continue
        for pin, net in list(pins.items()):
            if pin not in outputs_of and net in buffered:
                pins[pin] = buffered[net]
    cut["buffered net"] = len(buffered)

    # DEAD LOGIC
    loads = {net: set(users) for net, users in old_sim.loads.items()}
    for name, (copy, master, pins) in copied.items():
        for pin, net in pins.items():
            if net in loads or net in old_sim.driver:
                loads.setdefault(net, set()).add((copy, pin))
    for register, _ in register_nets:
        old_d = old.cells[register][1]["D"]
        loads[old_d].discard((register, "D"))
    dead = []
    removed = set()
    outputs = set(old.outputs)
    queue = [old.cells[register][1]["D"] for register, _ in register_nets]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs:
            continue
        driver = old_sim.driver.get(net)
        if not driver or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = old.cells[name]
        if kind_of(master) != "logic":
            continue
        directions = library[CELL_SUFFIX.sub("", master)]["dir"]
        if any(loads.get(n) or n in outputs for p, n in pins.items() if directions.get(p) == "output"):
            continue
        removed.add(name)
        dead.append(name)
        for pin, input_net in pins.items():
            if directions.get(pin) == "input":
                loads.get(input_net, set()).discard((name, pin))
                queue.append(input_net)
    used = set(net for _, (_, _, pins) in copied.items() for net in pins.values()) | set(n for _, n in register_nets)
    for name in dead:
        for pin, net in old.cells[name][1].items():
            if net in used and old_sim.driver.get(net, (None,))[0] == name:
                raise SystemExit("eco_cones: swept cell %s drives %s, which the patch reads" % (name, net))

    # PATCH
    def tcl_word(text):
        return "{%s}" % text
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/scripts/eco_cones.py from %s and %s\n" % (args.database, args.synthesized))
        out.write("set eco_registers {\n")
        for register, net in register_nets:
            out.write("  {%s %s}\n" % (tcl_word(register), tcl_word(net)))
        out.write("}\nset eco_cells {\n")
        for name, (copy, master, pins) in copied.items():
            connections = " ".join("{%s %s}" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            out.write("  {%s %s {%s}}\n" % (copy, master, connections))
        out.write("}\nset eco_dead {\n")
        for name in dead:
            out.write("  %s\n" % tcl_word(name))
        out.write("}\n")

    masters = collections.Counter(CELL_SUFFIX.sub("", m) for _, (_, m, _) in copied.items())
    with open(args.report, "w") as out:
        out.write("patterns %d (seed %d), shared nets need %d ones and zeros, and take %d new loads or have at "
                  "most %d\n" % (total, args.seed, args.minimum, args.few_loads, args.most_loads))
        out.write("changed registers %d\n" % len(changed))
        for key in changed:
            out.write("  %s\n" % key)
        out.write("cells added %d\n" % len(copied))
        out.write("cells removed %d\n" % len(dead))
        out.write("new nets %d\n" % len(new_nets))
        out.write("cone inputs: %s\n" % ", ".join("%s %d" % item for item in sorted(cut.items())))
        out.write("added by cell: %s\n" % ", ".join("%s %d" % item for item in sorted(masters.items())))
        out.write("removed:\n")
        for name in dead:
            out.write("  %s %s\n" % (name, old.cells[name][0]))
    print(open(args.report).read())


if __name__ == "__main__":
    main()
