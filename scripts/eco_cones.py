#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones that differ between two synthesized netlists of one top.

Registers, clock gates, macros, partitions and ports are the boundary. Every boundary output gets the same
random words in both netlists, and each input pin on the boundary gets the words that the logic behind
it computes from them. Pins whose words differ between the released and the patched netlist are the
changed endpoints. Synthesis restructures logic far from the change, so a structural comparison would
flag thousands of equal cones. Random words can miss a change, which the equivalence proof of the
patched layout against the patched RTL would then show.
For each, the patched cone is written out as new cells, with its leaves named by the boundary pins that
the routed database still has. Registers are paired by name without the suffix that synthesis adds for
the flop type, since a register that loses its reset keeps its place and its instance.
"""

import argparse
import gzip
import random
import re
import sys

CELL_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLOP_RE = re.compile(r"^(DFF|SDF|DHL|DLL)")
SUFFIX_RE = re.compile(r"\$_[A-Z0-9_]+_$")

WIDTH = 4096
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


def leaf_words(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    return random.Random("|".join(leaf)).getrandbits(WIDTH)


def compile_function(text):
    """A Liberty function of !, *, + and parentheses as a Python function of a dict of words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+()^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "^"):
            operator = take()
            terms.append(operator)
            terms.append(parse_and())
        result = terms[0]
        for index in range(1, len(terms), 2):
            result = f"({result} {'|' if terms[index] == '+' else '^'} {terms[index + 1]})"
        return result

    def parse_and():
        factors = [parse_not()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            factors.append(parse_not())
        return "(" + " & ".join(factors) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    expression = parse_or()
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def load_functions(paths):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text):
            start = cell.end()
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 400]
                function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", chunk, re.S)
                if function:
                    FUNCTIONS[(cell.group(1), pin.group(1))] = compile_function(function.group(1))


def liberty_outputs(paths):
    """Output pins of each cell of the given Liberty files (macros and partition views)."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text):
            name = cell.group(1)
            start = cell.end()
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{([^{}]*?direction\s*:\s*\"?(\w+))", body):
                if pin.group(4) == "output":
                    pins.add(pin.group(2))
            outputs[name] = pins
    return outputs


def clean(net):
    return net.strip()


def base_name(name):
    return SUFFIX_RE.sub("", name.lstrip("\\").strip())


class Netlist:
    def __init__(self, path, macro_outputs):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for match in PORT_RE.finditer(text):
            self.ports[match.group(5)] = match.group(1)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL_RE.finditer(text):
            kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in PIN_RE.finditer(body):
                if pin.group(2) is None:
                    continue
                connection = pin.group(2).strip()
                if connection.startswith("{"):
                    bits = [bit.strip() for bit in connection[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin.group(1)] = connection
            self.cells[name] = (kind, pins)
            outputs = macro_outputs.get(kind, CELL_OUTPUTS)
            for pin, net in pins.items():
                bit_pin = re.sub(r"\[\d+\]$", "", pin)
                if pin in outputs or bit_pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}
        self.transparent = set()

    def kind(self, name):
        return self.cells[name][0]

    def is_boundary(self, name):
        kind = self.kind(name)
        return bool(FLOP_RE.match(kind)) or kind.startswith("ICG") or not kind.endswith(
            ("_R", "_L", "_SL")) or kind.startswith(("TIEHI", "TIELO"))

    def boundary_key(self, name):
        """A name for a boundary cell that does not depend on the order of synthesis."""
        kind = self.kind(name)
        if kind.startswith("TIEHI"):
            return "1"
        if kind.startswith("TIELO"):
            return "0"
        if kind.startswith("ICG") and name.lstrip("\\").startswith("clockgate"):
            # Inferred gates are named by a counter: take the first register that they clock
            gated = self.cells[name][1]["GCLK"]
            clocked = sorted(base_name(load) for load, pin in self.loads.get(gated, []) if pin == "CLK")
            return "gate:" + (clocked[0] if clocked else name)
        return base_name(name)

    def leaf(self, net):
        """Boundary description of a net's driver, or None for logic."""
        if net in self.ports:
            return ("port", net)
        bit = re.sub(r"\[\d+\]$", "", net)
        if bit in self.ports:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if self.boundary_key(name) in self.transparent:
            return None
        if self.is_boundary(name):
            key = self.boundary_key(name)
            if key in ("0", "1"):
                return ("const", key)
            return ("cell", key, pin)
        return None

    def signature(self, net):
        """The words of a net: boundary outputs are random, logic is evaluated by its Liberty function."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = leaf_words(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if self.driver.get(n) != (name, p)}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if self.boundary_key(name) in self.transparent:
                word = self.signatures[inputs["D"]]
                self.signatures[current] = MASK ^ word if pin == "QN" else word
                stack.pop()
                continue
            function = FUNCTIONS.get((kind, pin))
            if function is None:
                raise SystemExit(f"eco_cones: no function for {kind} pin {pin}")
            values = {p: self.signatures[n] for p, n in inputs.items()}
            self.signatures[current] = function(values)
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Input pins of boundary cells and output ports, keyed by boundary name and pin."""
        result = {}
        for name, (kind, pins) in self.cells.items():
            if not self.is_boundary(name) or kind.startswith(("TIEHI", "TIELO")):
                continue
            outputs = set(pin for pin, net in pins.items() if self.driver.get(net) == (name, pin))
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                result[(self.boundary_key(name), pin)] = (name, net)
        for port, direction in self.ports.items():
            if direction == "output":
                for net in list(self.loads) + list(self.driver):
                    if net == port or re.sub(r"\[\d+\]$", "", net) == port:
                        result[("port", net)] = ("port", net)
        return result


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="Liberty files of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    load_functions(args.cells)
    outputs = liberty_outputs(args.lib)
    old = Netlist(args.released, outputs)
    new = Netlist(args.patched, outputs)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_boundary = {old.boundary_key(name): name for name in old.cells if old.is_boundary(name)}
    new_boundary = {new.boundary_key(name): name for name in new.cells if new.is_boundary(name)}

    added = sorted(set(new_boundary) - set(old_boundary) - {"0", "1"})
    removed = sorted(set(old_boundary) - set(new_boundary) - {"0", "1"})
    # Added registers that only delay a signal are found by taking them as wires. An endpoint whose
    # logic is then the released one keeps its cone, and the released net nearest behind the added
    # registers is driven from them instead (see below).
    delayed = Netlist(args.patched, outputs)
    delayed.transparent = set(added)

    changed = []
    for key, (name, net) in sorted(new_endpoints.items()):
        if key[0] == "port":
            if old.signature(old_endpoints[key][1]) != new.signature(net):
                raise SystemExit(f"eco_cones: the logic of output {key[1]} changed, which this patch can not copy")
            continue
        if new.kind(name).startswith("ICG") and key[1] in ("CLK", "SE"):
            continue
        if FLOP_RE.match(new.kind(name)) and key[1] == "CLK":
            continue
        if key not in old_endpoints:
            if key[0] not in added:
                raise SystemExit(f"eco_cones: endpoint {key} is new, but its cell is not")
            changed.append(key)
            continue
        if old.signature(old_endpoints[key][1]) != delayed.signature(net):
            changed.append(key)

    # Patched cones, as new cells and nets
    cells = []
    nets = {}
    visited = set()

    # Nets of the released netlist by their words, so that a patched cone takes what already exists
    existing = {}
    for net, driver in old.driver.items():
        if old.leaf(net) is None:
            existing.setdefault(old.signature(net), net)

    # RELEASED NETS DRIVEN ANEW
    # From the output of each last added register (one that no other added register merely copies),
    # forward through the patched logic to the first net that is a released net when the added
    # registers are taken as wires. That released net is then driven by the patched cone.
    added_cells = {new_boundary[key] for key in added}
    feeds_added = set()
    for cell in added_cells:
        outputs = [net for pin, net in new.cells[cell][1].items() if new.driver.get(net) == (cell, pin)]
        words = {new.signature(net) for net in outputs}
        words |= {MASK ^ word for word in words}
        for other in added_cells - {cell}:
            if new.signature(new.cells[other][1]["D"]) in words:
                feeds_added.add(cell)
    redriven = []
    for cell in sorted(added_cells - feeds_added):
        front = [net for pin, net in new.cells[cell][1].items() if new.driver.get(net) == (cell, pin)]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if new.driver[net][0] != cell:
                words = delayed.signature(net)
                if words in existing:
                    redriven.append((existing[words], net))
                    continue
            for load, pin in new.loads.get(net, []):
                if new.is_boundary(load):
                    continue
                front.extend(output for output_pin, output in new.cells[load][1].items()
                             if new.driver.get(output) == (load, output_pin))

    # The cones of added registers are copied whole. Their logic is new, and a released net of the same
    # logic may sit behind hold delay cells that were placed for its old loads.
    fresh = set()

    def net_name(net):
        leaf = new.leaf(net)
        if leaf is None and net not in fresh and new.signature(net) in existing:
            return ("net", existing[new.signature(net)])
        if leaf is None:
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
            return ("new", nets[net])
        if leaf[0] == "const":
            return ("const", leaf[1])
        if leaf[0] == "port":
            return ("port", leaf[1])
        if leaf[0] == "cell":
            return ("pin", leaf[1], leaf[2])
        raise SystemExit(f"eco_cones: {net} has no driver in the patched netlist")

    def copy_cone(net, reuse=True):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited or new.leaf(current) is not None:
                continue
            if reuse and new.signature(current) in existing:
                continue
            if not reuse:
                fresh.add(current)
            visited.add(current)
            name, _ = new.driver[current]
            kind, pins = new.cells[name]
            cells.append((name, kind, pins))
            for pin, other in pins.items():
                if new.driver.get(other) != (name, pin):
                    stack.append(other)

    for key in changed:
        if key[0] in added:
            copy_cone(new_endpoints[key][1], reuse=False)
    for key in changed:
        if key[0] not in added:
            copy_cone(new_endpoints[key][1])
    for released, net in redriven:
        copy_cone(net, reuse=False)

    def reference(net):
        kind, *rest = net_name(net)
        return "{" + " ".join([kind] + rest) + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the released and the patched netlist\n")
        handle.write(f"set eco_added_registers {{{' '.join(tcl_quote(key) for key in added)}}}\n")
        handle.write(f"set eco_removed_registers {{{' '.join(tcl_quote(key) for key in removed)}}}\n")
        handle.write("set eco_new_cells {\n")
        for name, kind, pins in cells:
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{tcl_quote(name.lstrip(chr(92)).strip())} {kind} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_registers {\n")
        for key in added:
            name = new_boundary[key]
            kind, pins = new.cells[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items())
                                   if new.driver.get(net) != (name, pin))
            handle.write(f"  {{{tcl_quote(name.lstrip(chr(92)).strip())} {kind} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_redriven {\n")
        for released, net in redriven:
            handle.write(f"  {{{tcl_quote(released)} {reference(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for key in changed:
            name, net = new_endpoints[key]
            handle.write(f"  {{{tcl_quote(key[0])} {key[1]} {reference(net)}}}\n")
        handle.write("}\n")

    print(f"eco_cones: {len(changed)} changed endpoints, {len(redriven)} released nets driven anew, {len(cells)} new cells, "
          f"{len(added)} registers added, {len(removed)} removed", file=sys.stderr)
    for key in changed[:40]:
        print(f"  changed {key[0]} {key[1]}", file=sys.stderr)


if __name__ == "__main__":
    main()
