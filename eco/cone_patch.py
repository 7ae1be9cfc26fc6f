import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllrq|dlhq|dlhrq|slgcp|lgcp)_|RM_IHPSG13_")
BUFFER = re.compile(r"sg13g2_buf_\d+$")

# a start netlist written from a routed database, read as the synthesized netlist that it came from: scan flops as
# their plain twins without the scan pins, no lockup latches, delay cells as buffers, ties as constants and every
# cell by its function, whatever drive the repair rounds gave it
SCAN_TWIN = re.compile(r"sg13g2_s(dfrbpq?_\d+)$")
SCAN_PINS = ("SCD", "SCE")
LOCKUP = re.compile(r"scan_lockup_")
LAYOUT_BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tiehi": "const:1", "sg13g2_tielo": "const:0"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\(|\)|\.|;|#", text)


class Netlist:
    def __init__(self, path, outputs, layout=False, functional=False):
        self.outputs = outputs
        self.functional = functional
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = tokens(statement)
            if not words:
                continue
            self.statement(words)
        if layout:
            self.as_synthesized()

    def as_synthesized(self):
        for instance, (master, pins) in list(self.cells.items()):
            twin = SCAN_TWIN.match(master)
            if twin:
                self.cells[instance] = (f"sg13g2_{twin.group(1)}", {p: n for p, n in pins.items() if p not in SCAN_PINS})
            elif LOCKUP.match(instance) or not pins:
                del self.cells[instance]

    def kind(self, master):
        # a cell as its signatures see it: by name, or by function alone
        return re.sub(r"_\d+$", "", master) if self.functional else master

    def passes(self, master):
        return bool(BUFFER.match(master) or (self.functional and LAYOUT_BUFFER.match(master)))

    def constant(self, master):
        return TIE.get(master) if self.functional else None

    @staticmethod
    def name(word):
        return word[1:] if word.startswith("\\") else word

    def bits(self, words):
        # one expression: a net, a bit, a range, a constant or a concatenation, MSB first
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            if part:
                result += self.bits(part)
            return result
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const:x"] * int(size)
            number = int(digits, base)
            return [f"const:{(number >> i) & 1}" for i in reversed(range(int(size)))]
        base = self.name(words[0])
        if len(words) >= 4 and words[1] == "[":
            if words[3] == ":":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [f"{base}[{i}]" for i in range(high, low + step, step)]
            return [f"{base}[{words[2]}]"]
        if base in self.widths:
            high, low = self.widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        return [base]

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = self.name(word)
            if width:
                self.widths[name] = width
            if kind in ("input", "output"):
                self.ports[name] = kind

    def statement(self, words):
        if words[0] in ("input", "output", "wire", "inout"):
            self.declare(words)
            return
        if words[0] == "assign":
            equal = words.index("=") if "=" in words else None
            raise ValueError(f"assign statements are not handled: {' '.join(words)}")
        master = words[0]
        instance = self.name(words[1])
        pins = {}
        index = words.index("(", 2) + 1
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            start = index + 3
            depth = 1
            end = start
            while depth:
                depth += words[end] == "("
                depth -= words[end] == ")"
                end += 1
            expression = words[start:end - 1]
            index = end
            if not expression:
                continue
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        self.cells[instance] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits([name]):
                    self.driver[bit] = ("port", bit)
        for instance, (master, pins) in self.cells.items():
            outputs = self.outputs[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = ("cell", instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = set(bit for name, kind in self.ports.items() if kind == "output" for bit in self.bits([name]))
        return self._port_bits

    def endpoints(self):
        points = {}
        for instance, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            outputs = self.outputs[master]
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    points[(instance, pin)] = net
        for name, kind in self.ports.items():
            if kind == "output":
                for bit in self.bits([name]):
                    points[("port", bit)] = bit
        return points


class Signatures:
    def __init__(self, netlist, table, identity=None, known=None):
        self.netlist = netlist
        self.table = table
        self.identity = identity if identity is not None else {}
        self.known = known
        self.memo = {}

    def state(self, instance):
        if self.known is not None and instance not in self.known:
            return "?"
        return self.identity.get(instance, instance)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("const:"):
            key = ("const", net)
        else:
            driver = self.netlist.driver.get(net)
            if driver is None:
                key = ("undriven", net)
            elif driver[0] == "port":
                key = ("port", driver[1])
            else:
                _, instance, pin = driver
                master, pins = self.netlist.cells[instance]
                if SEQUENTIAL.match(master):
                    key = ("state", self.state(instance), pin)
                elif self.netlist.passes(master):
                    number = self.of(pins["A"])
                    self.memo[net] = number
                    return number
                elif self.netlist.constant(master):
                    key = ("const", self.netlist.constant(master))
                else:
                    outputs = self.netlist.outputs[master]
                    inputs = tuple(sorted((p, self.of(n)) for p, n in pins.items() if p not in outputs))
                    key = (self.netlist.kind(master), pin, inputs)
        number = self.table.setdefault(key, len(self.table))
        self.memo[net] = number
        return number


ANONYMOUS = re.compile(r"_\d+_$")


def state_output(pins):
    return pins.get("Q") or pins.get("GCLK")


def match_states(old, new, outputs):
    # synthesis merges equal registers under either name and numbers some, so a state element of the new netlist is
    # matched by its instance name, then by the name of its output net, then by the signature of its inputs
    old_states = {i: p for i, (m, p) in old.cells.items() if SEQUENTIAL.match(m)}
    new_states = {i: p for i, (m, p) in new.cells.items() if SEQUENTIAL.match(m)}
    by_output = {state_output(p): i for i, p in old_states.items() if state_output(p)}
    identity = {}
    for instance, pins in new_states.items():
        output = state_output(pins)
        if not ANONYMOUS.match(instance) and instance in old_states:
            identity[instance] = instance
        elif output and not ANONYMOUS.match(output) and output in by_output:
            identity[instance] = by_output[output]
    while True:
        taken = set(identity.values())
        table = {}
        old_sig = Signatures(old, table, known=taken)
        new_sig = Signatures(new, table, identity, known=set(identity))

        def inputs(netlist, signatures, instance, pins):
            master = netlist.cells[instance][0]
            return tuple(sorted((p, signatures.of(n)) for p, n in pins.items() if p.split("[")[0] not in outputs[master]))

        old_keys = defaultdict(list)
        for instance, pins in old_states.items():
            if instance not in taken:
                old_keys[(old.kind(old.cells[instance][0]), inputs(old, old_sig, instance, pins))].append(instance)
        found = 0
        for instance, pins in new_states.items():
            if instance in identity:
                continue
            candidates = old_keys.get((new.kind(new.cells[instance][0]), inputs(new, new_sig, instance, pins)), [])
            if len(candidates) == 1:
                identity[instance] = candidates[0]
                found += 1
        if found:
            continue

        # the support of each input, where mapping has restructured an unchanged cone
        old_keys = defaultdict(list)
        for instance, pins in old_states.items():
            if instance not in taken:
                old_keys[support_key(old, old_sig, instance, pins, outputs)].append(instance)
        for instance, pins in new_states.items():
            if instance in identity:
                continue
            candidates = old_keys.get(support_key(new, new_sig, instance, pins, outputs), [])
            if len(candidates) == 1:
                identity[instance] = candidates[0]
                found += 1
        if found:
            continue

        # the registers that its output reaches, where the patch has changed its inputs and synthesis left it without
        # a name, or where synthesis merged equal registers under the other name
        old_keys = defaultdict(list)
        for instance, pins in old_states.items():
            if instance not in taken:
                old_keys[readers_key(old, old_sig, instance, pins, outputs)].append(instance)
        old_keys.pop(None, None)
        for instance, pins in new_states.items():
            if instance in identity:
                continue
            candidates = old_keys.get(readers_key(new, new_sig, instance, pins, outputs), [])
            if len(candidates) == 1:
                identity[instance] = candidates[0]
                found += 1
        if not found:
            return identity


def readers_key(netlist, signatures, instance, pins, outputs):
    master = netlist.cells[instance][0]
    ports = netlist.port_bits()
    found = set()
    stack = [n for p, n in pins.items() if p.split("[")[0] in outputs[master]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(("port", net))
        for cell, pin in netlist.loads[net]:
            cell_master, cell_pins = netlist.cells[cell]
            if SEQUENTIAL.match(cell_master):
                name = signatures.state(cell)
                if name != "?":
                    found.add((name, pin))
            else:
                stack += [n for p, n in cell_pins.items() if p.split("[")[0] in outputs[cell_master]]
    clock_reset = tuple(entry for entry in support_key(netlist, signatures, instance, pins, outputs)[1]
                        if entry[0] not in ("D",))
    if not found:
        return None
    return (netlist.kind(master), tuple(sorted(map(str, found))), clock_reset)


def support_key(netlist, signatures, instance, pins, outputs):
    master = netlist.cells[instance][0]
    key = []
    for pin, net in sorted(pins.items()):
        if pin.split("[")[0] in outputs[master]:
            continue
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                leaves.add(net if driver is None else driver[1])
                continue
            _, cell, output = driver
            cell_master, cell_pins = netlist.cells[cell]
            if SEQUENTIAL.match(cell_master):
                leaves.add((signatures.state(cell), output))
                continue
            if netlist.constant(cell_master):
                leaves.add(netlist.constant(cell_master))
                continue
            stack += [n for p, n in cell_pins.items() if p.split("[")[0] not in outputs[cell_master]]
        key.append((pin, tuple(sorted(map(str, leaves)))))
    return (netlist.kind(master), tuple(key))


def support(netlist, signatures, net, memo, outputs):
    if net in memo:
        return memo[net]
    driver = netlist.driver.get(net)
    if driver is None:
        leaves = frozenset([net])
    elif driver[0] == "port":
        leaves = frozenset([driver[1]])
    else:
        _, instance, pin = driver
        master, pins = netlist.cells[instance]
        if SEQUENTIAL.match(master):
            leaves = frozenset([(signatures.state(instance), pin)])
        elif netlist.constant(master):
            leaves = frozenset([netlist.constant(master)])
        else:
            leaves = frozenset()
            for input_pin, input_net in pins.items():
                if input_pin.split("[")[0] not in outputs[master]:
                    leaves |= support(netlist, signatures, input_net, memo, outputs)
    memo[net] = leaves
    return leaves


def freed_cells(netlist, cut, outputs):
    # the cells of the start netlist that the patch leaves without a load, as eco/functional_eco.tcl removes them: a net
    # whose only loads are antenna diodes is dead, and its diodes go with its driver
    ports = set(bit for name in netlist.ports for bit in netlist.bits([name]))
    removed = set()
    pending = [netlist.cells[instance][1][pin] for instance, pin in cut]
    while pending:
        net = pending.pop()
        if net in ports or net.startswith("const:"):
            continue
        live = False
        diodes = []
        for instance, pin in netlist.loads[net]:
            if instance in removed or (instance, pin) in cut:
                continue
            if netlist.cells[instance][0] == "sg13g2_antennanp":
                diodes.append(instance)
            else:
                live = True
        if live:
            continue
        removed.update(diodes)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or driver[1] in removed:
            continue
        master, pins = netlist.cells[driver[1]]
        if SEQUENTIAL.match(master):
            continue
        removed.add(driver[1])
        pending += [n for p, n in pins.items() if p.split("[")[0] not in outputs[master]]
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the start netlist: the synthesized netlist of the routed start database, or with "
                        "--start-layout the netlist written from that database")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="patterns of the registers whose data cones the patch changes, by instance or output net name")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed-support", nargs="+", default=[],
                        help="patterns of registers: a register whose support differs between the netlists and whose new "
                        "support holds a register of these is changed as well (for registers that synthesis leaves "
                        "without a name)")
    parser.add_argument("--prefix", required=True, help="the level's prefix of the patch's new nets")
    parser.add_argument("--copy-clock-reset", action="store_true",
                        help="copy the clock and reset cones of the new registers as well, as release 1.1's patch did (its "
                        "database holds the unloaded copy), although eco/functional_eco.tcl never connects them")
    parser.add_argument("--start-layout", action="store_true",
                        help="the start netlist comes from a routed database: scan flops, lockup latches, delay cells, "
                        "ties and drive strengths are read as synthesis gave them")
    arguments = parser.parse_args()
    outputs = liberty_outputs(arguments.liberty)
    old = Netlist(arguments.old, outputs, layout=arguments.start_layout, functional=arguments.start_layout)
    new = Netlist(arguments.new, outputs, functional=arguments.start_layout)
    old.index()
    new.index()
    identity = match_states(old, new, outputs)
    table = {}
    old_sig = Signatures(old, table)
    new_sig = Signatures(new, table, identity)
    old_points = old.endpoints()
    new_points = {(identity.get(instance, instance), pin): net for (instance, pin), net in new.endpoints().items()}

    removed = sorted(set(instance for instance, _ in old_points) - set(instance for instance, _ in new_points) - {"port"})
    added = sorted(set(instance for instance, _ in new_points) - set(instance for instance, _ in old_points) - {"port"})
    new_name = {identity.get(instance, instance): instance for instance in new.cells}
    for instance in added:
        if not re.match(r"sg13g2_dfrbpq?_", new.cells[new_name[instance]][0]):
            raise SystemExit(f"new state element {instance} is not a plain flop")
    if removed:
        raise SystemExit(f"registers removed by the patch are not handled: {removed[:5]}")

    # the patch's registers: data inputs of the listed ones, every input of the added ones
    # a register is listed by its instance name or by the name of its output net, since synthesis leaves some
    # registers anonymous
    def listed_register(instance):
        names = [instance, state_output(new.cells[new_name[instance]][1]) or ""]
        return any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in arguments.changed)

    changed = []
    for (instance, pin) in sorted(new_points):
        if instance in added:
            changed.append((instance, pin))
        elif pin == "D" and listed_register(instance):
            changed.append((instance, pin))
    if not changed:
        raise SystemExit("no register matches the changed list")

    # endpoints whose support differs between the netlists and that the list leaves out
    old_memo = {}
    new_memo = {}
    unlisted = []
    listed = set(changed)
    for point, net in sorted(new_points.items()):
        if point in listed or point not in old_points:
            continue
        new_support = support(new, new_sig, net, new_memo, outputs)
        if support(old, old_sig, old_points[point], old_memo, outputs) == new_support:
            continue
        if arguments.start_layout and point[0] == "port" and new_support <= {"const:0", "const:1"}:
            # an output that synthesis ties off and the layout drives from a scan chain
            continue
        if point[1] == "D" and any(isinstance(leaf, tuple) and fnmatch.fnmatchcase(leaf[0], pattern)
                                   for leaf in new_support for pattern in arguments.changed_support):
            changed.append(point)
            continue
        unlisted.append(point)
    changed.sort()

    # the cones of the changed endpoints in the new netlist, buffers passed through
    gates = {}
    nets = {}

    def source(net):
        if net.startswith("const:"):
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in a changed cone")
        if driver[0] == "port":
            return f"port:{driver[1]}"
        _, instance, pin = driver
        master, pins = new.cells[instance]
        if SEQUENTIAL.match(master):
            return f"pin:{identity.get(instance, instance)}:{pin}"
        if BUFFER.match(master):
            return source(pins["A"])
        if instance not in gates:
            gates[instance] = None
            inputs = {p: source(n) for p, n in pins.items() if p not in outputs[master]}
            gates[instance] = (master, inputs, {p: n for p, n in pins.items() if p in outputs[master]})
        nets[net] = f"{arguments.prefix}_{len(nets)}" if net not in nets else nets[net]
        return f"net:{nets[net]}"

    # a new register's clock and reset come from the leaf and reset nets of registers like it (patch_like), so their
    # cones are not copied: a copy is left without a load in the layout, and a copy of a clock mux loads the clock root
    connections = []
    for instance, pin in changed:
        if instance == "port":
            raise SystemExit(f"output port {pin} changed, which the stage does not handle")
        if instance in added and pin in ("CLK", "RESET_B") and not arguments.copy_clock_reset:
            continue
        connections.append((instance, pin, source(new_points[(instance, pin)])))

    with open(arguments.out, "w") as out:
        out.write(f"# generated by eco/cone_patch.py from {arguments.old} and {arguments.new}\n")
        out.write(f"set patch_changed_registers {len(set(i for i, _ in changed))}\n")
        out.write(f"set patch_added_registers {len(added)}\n")
        for instance in added:
            master, pins = new.cells[new_name[instance]]
            out.write(f"lappend patch_registers [list {{{instance}}} {master}]\n")
        for instance, (master, inputs, outs) in gates.items():
            ins = " ".join(f"{p} {{{s}}}" for p, s in sorted(inputs.items()))
            out_pins = " ".join(f"{p} {{{nets[n]}}}" for p, n in sorted(outs.items()) if n in nets)
            out.write(f"lappend patch_gates [list {master} [list {ins}] [list {out_pins}]]\n")
        for instance, pin, src in connections:
            out.write(f"lappend patch_connections [list {{{instance}}} {pin} {{{src}}}]\n")
        # registers of the old netlist whose pin has the same source as a new register's pin, for clock and reset; from
        # a routed start, whose netlist lists its cells by name, those nearest to the new register in the hierarchy first
        for instance in added:
            master, pins = new.cells[new_name[instance]]
            for pin in ("CLK", "RESET_B"):
                signature = new_sig.of(pins[pin])
                like = [other for (other, p), net in old_points.items() if p == pin and other != "port"
                        and old_sig.of(net) == signature]
                if arguments.start_layout:
                    like.sort(key=lambda other: -len(os.path.commonprefix([other, instance])))
                like = like[:64]
                if not like:
                    raise SystemExit(f"no register of the start netlist shares {pin} with {instance}")
                out.write(f"dict set patch_like {{{instance}}} {pin} [list {' '.join('{' + l + '}' for l in like)}]\n")
    print(f"endpoints changed {len(changed)} on {len(set(i for i, _ in changed))} registers, "
          f"registers added {len(added)}, gates {len(gates)}")
    # the size of the patch in the start layout: what it adds, and what it leaves without a load there
    areas = liberty_areas(arguments.liberty)
    freed = freed_cells(old, set((i, p) for i, p in changed if i not in added), outputs)
    added_area = sum(areas.get(master, 0.0) for master, _, _ in gates.values()) + sum(
        areas.get(re.sub(r"^sg13g2_", "sg13g2_s", new.cells[new_name[i]][0]), 0.0) for i in added)
    freed_area = sum(areas.get(old.cells[i][0], 0.0) for i in freed)
    print(f"start cells left without a load {len(freed)} (antenna diodes included), cell area added {added_area:.0f} um2, "
          f"freed {freed_area:.0f} um2, net {added_area - freed_area:+.0f} um2")
    print(f"endpoints outside the list whose support differs {len(unlisted)}")
    for instance, pin in unlisted:
        print(f"  {instance} {pin}")


if __name__ == "__main__":
    main()
