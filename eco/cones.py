#!/usr/bin/env python3
# Logic that the ECO revision adds or changes, as an edit list for the routed database
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
CLOCK_GATE = "sg13g2_slgcp_1"


def cell_functions(liberty):
    functions = {}
    outputs = defaultdict(set)
    cell = pin = None
    for line in open(liberty):
        if match := re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line):
            cell = match.group(1)
        elif match := re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line):
            pin = match.group(1)
        elif re.match(r'\s*direction\s*:\s*"?output', line):
            outputs[cell].add(pin)
        elif match := re.match(r'\s*function\s*:\s*"([^"]+)"', line):
            text = match.group(1)
            if "IQ" in text:
                continue
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)
            functions[(cell, pin)] = compile(text, cell, "eval")
    return functions, outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if bus:
                    high, low = map(int, bus[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for master, name, connections in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
                elif value:
                    pins[pin] = value.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master] or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def master(self, cell):
        return self.cells[cell][0]

    def is_register(self, cell):
        return bool(cell) and REGISTER.match(self.master(cell)) is not None

    def is_logic(self, cell, functions):
        return bool(cell) and (self.master(cell), self.driver_pin(cell)) in functions

    def is_clock_gate(self, cell):
        return bool(cell) and self.master(cell) == CLOCK_GATE

    def driver_pin(self, cell):
        for pin, net in self.cells[cell][1].items():
            if self.driver.get(net) == (cell, pin):
                return pin
        return None

    def inputs(self, cell):
        return sorted((p, n) for p, n in self.cells[cell][1].items() if self.driver.get(n) != (cell, p))

    # Nets in an order where every logic cell follows its inputs
    def order(self, functions):
        done = set()
        result = []
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                cell, pin = self.driver[net]
                waiting = []
                if self.is_logic(cell, functions) or self.is_clock_gate(cell):
                    waiting = [n for _, n in self.inputs(cell) if n not in done and n in self.driver]
                if waiting:
                    stack.extend(waiting)
                    continue
                done.add(net)
                result.append(net)
                stack.pop()
        return result


def register_name(cell):
    return cell.split("$")[0]


# Random simulation
# Ports, register and SRAM outputs take the same random words in both netlists, by name, and a
# clock gate's output a word drawn from its inputs' words, so that nets of equal words compute the
# same function of them.
# The words are drawn in quarters of even, rare, very rare and frequent ones, so that decodes of
# several bits (a register address, a command) are hit too.
def leaf_word(kind, name, zero):
    if name in zero:
        return 0
    source = random.Random(f"{kind} {name}")
    quarter = WIDTH // 4
    draw = lambda: source.getrandbits(quarter)
    even = draw()
    rare = draw() & draw() & draw()
    very_rare = draw() & draw() & draw() & draw() & draw()
    frequent = draw() | draw() | draw()
    return even | rare << quarter | very_rare << 2 * quarter | frequent << 3 * quarter


# Scan is off in the function that the ECO changes, as in the equivalence check.
HELD_LOW = {"scan_en", "test_mode"}


def simulate(netlist, functions, order, zero=(), overrides=None):
    zero = set(zero) | HELD_LOW
    words = {}
    for net in order:
        if overrides and net in overrides:
            words[net] = overrides[net]
            continue
        cell, pin = netlist.driver[net]
        if cell == "":
            words[net] = leaf_word("port", pin, zero)
        elif netlist.is_register(cell):
            words[net] = leaf_word("register", register_name(cell) + "/" + pin, zero)
        elif netlist.is_clock_gate(cell):
            inputs = " ".join(str(words.get(n, 0)) for _, n in netlist.inputs(cell))
            words[net] = random.Random(f"clock gate {inputs}").getrandbits(WIDTH)
        elif netlist.is_logic(cell, functions):
            values = {p: words.get(n, 0) for p, n in netlist.inputs(cell)}
            words[net] = eval(functions[(netlist.master(cell), pin)], {}, {"v": values}) & MASK
        else:
            words[net] = leaf_word("cell", cell + "/" + pin, zero)
    return words


# Structural keys: a logic net's cell and its inputs' keys, down to the simulation's leaves
def structure(netlist, functions, order, words):
    keys = {}
    for net in order:
        cell, pin = netlist.driver[net]
        if netlist.is_logic(cell, functions):
            keys[net] = hash((netlist.master(cell), pin, tuple((p, keys.get(n)) for p, n in netlist.inputs(cell))))
        else:
            keys[net] = hash(("leaf", words[net]))
    return keys


# A word that is nearly constant can stand for a rare condition, such as a tag compare, and
# says little about the net's function.
def telling(word):
    ones = bin(word).count("1")
    return WIDTH // 64 < ones < WIDTH - WIDTH // 64


# Sinks: register and SRAM inputs and output ports, keyed by name
# Clock gates are left out, since synthesis numbers its own; their enables show in the registers'
# clock words.
def sinks(netlist):
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if REGISTER.match(master):
            for pin in ("D", "RESET_B", "CLK"):
                if pin in pins:
                    found[("register", register_name(cell), pin)] = (cell, pin, pins[pin])
        elif master.startswith("RM_"):
            for pin, net in netlist.inputs(cell):
                found[(master, cell, pin)] = (cell, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = ("", port, port)
    return found


# Leaves of a net's logic cone, by the names that the simulation gives them
def cone(netlist, functions, net):
    leaves = {}
    nets = []
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        cell, pin = netlist.driver.get(top, (None, None))
        if netlist.is_logic(cell, functions):
            nets.append(top)
            stack.extend(n for _, n in netlist.inputs(cell))
        elif cell == "":
            leaves[top] = ("port", pin)
        elif cell and netlist.is_register(cell):
            leaves[top] = ("register", register_name(cell) + "/" + pin)
        else:
            leaves[top] = ("cell", f"{cell}/{pin}")
    return leaves, nets


# Solver terms, built by evaluating a cell's function on them
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("true" if value else "false")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other).text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    def __invert__(self):
        return Term(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# Two nets of equal words are taken as equal only once a solver finds no value of their leaves
# on which they differ.
def same_function(first, second, functions, first_net, second_net):
    lines = []
    declared = set()
    for side, netlist, top in (("a", first, first_net), ("b", second, second_net)):
        leaves, nets = cone(netlist, functions, top)
        for net, name in leaves.items():
            if name[0] == "port" and name[1] in HELD_LOW:
                lines.append(f"(define-fun {side}_{abs(hash(net))} () Bool false)")
                continue
            leaf = "leaf_" + re.sub(r"\W", "_", "_".join(name)) + f"_{abs(hash(name))}"
            if leaf not in declared:
                lines.append(f"(declare-const {leaf} Bool)")
                declared.add(leaf)
            lines.append(f"(define-fun {side}_{abs(hash(net))} () Bool {leaf})")
        defined = set(leaves)
        pending = list(reversed(nets))
        while pending:
            waiting = []
            for net in pending:
                cell, pin = netlist.driver[net]
                inputs = netlist.inputs(cell)
                if all(n in defined for _, n in inputs):
                    values = {p: Term(f"{side}_{abs(hash(n))}") for p, n in inputs}
                    term = Term.of(eval(functions[(netlist.master(cell), pin)], {}, {"v": values}))
                    lines.append(f"(define-fun {side}_{abs(hash(net))} () Bool {term.text})")
                    defined.add(net)
                else:
                    waiting.append(net)
            if len(waiting) == len(pending):
                return False
            pending = waiting
    lines.append(f"(assert (not (= a_{abs(hash(first_net))} b_{abs(hash(second_net))})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
    return result.stdout.strip() == "unsat"


def fanout(netlist, functions, nets):
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for cell, _ in netlist.loads[net]:
            if netlist.is_logic(cell, functions):
                for pin, out in netlist.cells[cell][1].items():
                    if netlist.driver.get(out) == (cell, pin) and out not in seen:
                        seen.add(out)
                        stack.append(out)
    return seen


def main(liberty, frozen_path, revised_path, out_path):
    functions, outputs = cell_functions(liberty)
    frozen = Netlist(frozen_path, outputs)
    revised = Netlist(revised_path, outputs)
    frozen_order = frozen.order(functions)
    revised_order = revised.order(functions)
    frozen_words = simulate(frozen, functions, frozen_order)
    revised_words = simulate(revised, functions, revised_order)

    frozen_sinks = sinks(frozen)
    revised_sinks = sinks(revised)
    new_registers = sorted(cell for cell in revised.cells if revised.is_register(cell)
                           and ("register", register_name(cell), "D") not in frozen_sinks)
    new_leaves = {register_name(cell) + "/" + pin for cell in new_registers for pin in ("Q", "Q_N")}
    base_words = simulate(revised, functions, revised_order, zero=new_leaves)

    # Registers that synthesis put behind a new clock gate keep their frozen logic. Their function
    # is unchanged, since the gate takes over the enable that the frozen netlist decodes.
    clock_changed = {name[1] for name, (cell, pin, net) in revised_sinks.items()
                     if name[0] == "register" and pin == "CLK" and name in frozen_sinks
                     and revised_words[net] != frozen_words[frozen_sinks[name][2]]}
    compared = {name: (frozen_sinks[name][2], net) for name, (_, _, net) in revised_sinks.items()
                if name in frozen_sinks and not (name[0] == "register" and name[1] in clock_changed)}
    changed = {name for name, (frozen_net, net) in compared.items() if frozen_words[frozen_net] != revised_words[net]}

    # Nets that the new registers reach are built from the revised netlist whatever their words.
    tainted = fanout(revised, functions, [revised.cells[cell][1]["Q"] for cell in new_registers])
    frozen_keys = structure(frozen, functions, frozen_order, frozen_words)
    revised_keys = structure(revised, functions, revised_order, revised_words)
    frozen_by_key = {}
    for net in frozen_order:
        frozen_by_key.setdefault(frozen_keys[net], net)

    # Frozen nets by word, constants left out
    by_word = {}
    for net in frozen_order:
        word = frozen_words[net]
        if telling(word):
            by_word.setdefault(word, net)

    # Patch points
    # A revised net whose word, with the new registers at zero, is that of a frozen net is that
    # net's new version. The earliest such nets on the way to the changed sinks are tried first:
    # a patch moves the frozen net's loads to a copy of the revised logic, and is kept if no sink
    # that agreed stops agreeing.
    changed_region = set()
    stack = [compared[name][1] for name in changed]
    while stack:
        net = stack.pop()
        if net in changed_region or revised_words[net] in by_word:
            continue
        changed_region.add(net)
        cell, _ = revised.driver[net]
        if revised.is_logic(cell, functions):
            stack.extend(n for _, n in revised.inputs(cell))
    rank = {net: index for index, net in enumerate(revised_order)}
    candidates = sorted((net for net in changed_region if base_words[net] in by_word), key=rank.get)

    patches = {}
    mismatched = set(changed)
    for net in candidates:
        target = by_word[base_words[net]]
        if target in patches or not mismatched:
            continue
        trial = dict(patches)
        trial[target] = revised_words[net]
        words = simulate(frozen, functions, frozen_order, overrides=trial)
        now = {name for name, (frozen_net, eco_net) in compared.items() if words[frozen_net] != revised_words[eco_net]}
        if now < mismatched:
            patches[target] = revised_words[net]
            mismatched = now
            print(f"cones: patch {target} with {net}, {len(now)} sinks left")
    if mismatched:
        sys.exit(f"cones: {len(mismatched)} sinks still differ, such as {sorted(mismatched)[:3]}")

    patch_net = {target: next(n for n in candidates if revised_words[n] == word and base_words[n] == frozen_words[target])
                 for target, word in patches.items()}

    # Cells of the patches and of the new registers' inputs
    # Their inputs come from frozen nets of the same word that lie outside the patched nets'
    # fan-out, from the frozen drivers of the patched nets, or from other new cells.
    patched_words = simulate(frozen, functions, frozen_order, overrides=patches)
    downstream = fanout(frozen, functions, list(patches))
    sources = {}
    for net in frozen_order:
        if net not in downstream and telling(patched_words[net]):
            sources.setdefault(patched_words[net], net)
    for target in patches:
        sources.setdefault(frozen_words[target], target)

    # A frozen buffer or inverter is not taken as a source: repair may have placed it far away on a
    # detour, so the new logic gets its own copy beside it and reads the net before it.
    def source(net):
        if net in tainted or net in patch_net.values():
            return None
        cell, _ = revised.driver[net]
        if revised.is_logic(cell, functions) and len(revised.inputs(cell)) == 1:
            return None
        if cell and revised.master(cell).startswith("sg13g2_tie"):
            return next((n for n in frozen_order if frozen.driver[n][0] and
                         frozen.master(frozen.driver[n][0]) == revised.master(cell)), None)
        if revised_keys[net] in frozen_by_key and frozen_by_key[revised_keys[net]] not in downstream:
            return frozen_by_key[revised_keys[net]]
        match = sources.get(revised_words[net])
        if match and same_function(revised, frozen, functions, net, match):
            proven.add((net, match))
            return match
        return None

    proven = set()

    # Sinks that the new registers reach outside the patched nets' fan-out are rebuilt whole.
    rebuilt = []
    for name, (frozen_net, net) in sorted(compared.items()):
        if net in tainted and frozen_net not in downstream and name not in changed:
            rebuilt.append((frozen_sinks[name][0], frozen_sinks[name][1], net))
            changed.add(name)

    added = {}
    reference = {}
    for target, net in patch_net.items():
        reference[net] = ["new", f"eco_{target}"]
    stack = list(patch_net.values()) + [net for _, _, net in rebuilt]
    for cell in new_registers:
        reference[revised.cells[cell][1]["Q"]] = ["new", f"eco_{register_name(cell)}"]
        stack.extend(n for p, n in revised.cells[cell][1].items() if p not in ("CLK", "RESET_B", "Q"))
    expanded = set()
    while stack:
        net = stack.pop()
        if net in expanded:
            continue
        expanded.add(net)
        if net not in reference:
            if source(net):
                reference[net] = ["existing", source(net)]
                continue
            reference[net] = ["new", f"eco_{net.strip('_').replace('.', '_')}"]
        cell, pin = revised.driver[net]
        if not revised.is_logic(cell, functions):
            if revised.is_register(cell) and cell in new_registers:
                continue
            sys.exit(f"cones: {net} comes from {cell or 'port'} {pin}, which the frozen netlist lacks")
        added[cell] = revised.cells[cell]
        stack.extend(n for _, n in revised.inputs(cell))

    def frozen_reference(net):
        cell, pin = frozen.driver[net]
        return [[cell, pin]] + [[c, p] for c, p in frozen.loads[net][:6] if c]

    def connection(net):
        kind, name = reference[net]
        return [kind, frozen_reference(name) if kind == "existing" else name]

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(v) for v in value) + "}"
        return "{" + value + "}" if value else "{}"

    lines = []
    for cell, (master, pins) in sorted(added.items()):
        connections = [[pin, *connection(net)] for pin, net in sorted(pins.items())]
        lines.append(tcl(["cell", "eco_" + cell.strip("_").replace("$", "_"), master, connections]))
    for cell in new_registers:
        master, pins = revised.cells[cell]
        clock = revised.driver[pins["CLK"]][1]
        reset_word = revised_words[pins["RESET_B"]]
        connections = [[pin, *connection(net)] for pin, net in sorted(pins.items()) if pin not in ("CLK", "RESET_B")]
        clock_word = revised_words[pins["CLK"]]
        templates = sorted(c for c in frozen.cells if frozen.is_register(c)
                           and frozen_words.get(frozen.cells[c][1].get("CLK")) == clock_word
                           and frozen_words.get(frozen.cells[c][1].get("RESET_B")) == reset_word)
        if not templates:
            sys.exit(f"cones: no register shares the clock and reset of {cell}")
        lines.append(tcl(["register", cell, master, clock, connections, templates]))
    for target, net in sorted(patch_net.items()):
        loads = [[c, p] for c, p in frozen.loads[target] if c]
        lines.append(tcl(["patch", frozen_reference(target), f"eco_{target}", loads]))
    for cell, pin, net in rebuilt:
        lines.append(tcl(["reconnect", cell, pin, *connection(net)]))

    with open(out_path, "w") as out:
        out.write("\n".join(line[1:-1] for line in lines) + "\n")

    # Proof of the edits
    # The new cells are grafted onto the frozen netlist as the edit list connects them, and every
    # changed sink, every sink behind a patched net and every input of a new register must then
    # equal the revised netlist's. A
    # patched net must differ from its frozen version, which also shows that the solver can tell
    # two functions apart.
    for target, net in patch_net.items():
        if same_function(revised, frozen, functions, net, target):
            os.remove(out_path)
            sys.exit(f"cones: the solver finds {net} equal to {target}, which the patch changes")

    def grafted(net):
        kind, name = reference[net]
        return name if kind == "existing" else "graft_" + net

    for cell, (master, pins) in list(added.items()) + [(c, revised.cells[c]) for c in new_registers]:
        name = cell if cell in new_registers else "graft_" + cell
        frozen.cells[name] = (master, {p: grafted(n) for p, n in pins.items() if p not in ("CLK", "RESET_B")})
        for pin, net in pins.items():
            if revised.driver.get(net) == (cell, pin):
                frozen.driver["graft_" + net] = (name, pin)
    for target, net in patch_net.items():
        for cell, pin in frozen.loads[target]:
            if cell and not cell.startswith("graft_"):
                frozen.cells[cell][1][pin] = "graft_" + net
    for cell, pin, net in rebuilt:
        frozen.cells[cell][1][pin] = grafted(net)
    frozen.loads = defaultdict(list)
    for cell, (master, pins) in frozen.cells.items():
        for pin, net in pins.items():
            if frozen.driver.get(net) != (cell, pin):
                frozen.loads[net].append((cell, pin))

    reached = fanout(frozen, functions, ["graft_" + net for net in patch_net.values()])
    behind = {name for name, (cell, pin, _) in frozen_sinks.items()
              if name in compared and cell and frozen.cells[cell][1][pin] in reached}
    checked = [(revised_sinks[name][2], frozen.cells[frozen_sinks[name][0]][1][frozen_sinks[name][1]] if frozen_sinks[name][0] else name[1], name)
               for name in sorted(changed | behind)]
    for cell in new_registers:
        for pin, net in revised.inputs(cell):
            if pin not in ("CLK", "RESET_B"):
                checked.append((net, grafted(net), (cell, pin)))
    for revised_net, frozen_net, name in checked:
        if not same_function(revised, frozen, functions, revised_net, frozen_net):
            os.remove(out_path)
            sys.exit(f"cones: after the edits {'/'.join(name[1:]) if name[0] != name else name} differs from the revised netlist")
    print(f"cones: {len(checked)} changed sinks, sinks behind the patched nets and new register inputs proven equal to the revised netlist")

    print(f"cones: {len(new_registers)} new registers: {' '.join(new_registers)}")
    print(f"cones: {len(clock_changed)} registers behind a new clock gate keep their frozen logic")
    print(f"cones: {len(changed)} sinks changed: {' '.join('/'.join(n[1:]) for n in sorted(changed))}")
    print(f"cones: {len(rebuilt)} sinks rebuilt: {' '.join(f'{c}/{p}' for c, p, _ in rebuilt)}")
    print(f"cones: {len(proven)} inputs matched by their words and proven equal: {' '.join(f'{a}={b}' for a, b in sorted(proven))}")
    print(f"cones: {len(patches)} frozen nets patched, {len(added)} logic cells and {len(new_registers)} registers added")


if __name__ == "__main__":
    main(*sys.argv[1:5])
