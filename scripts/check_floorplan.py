#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import layout
from check_utilization import band, judge, percent, utilization

EDGE_TOLERANCE = 0.5
# The specification's figures for each level: highest routing layer and chains. Utilization is judged
# against the level's utilization_band, as check_utilization.py judges it.
SPECIFIED = {
    "ldpc_dec": {"max_routing_layer": "M6", "chains": 12},
    "llr_cond": {"max_routing_layer": "M6", "chains": 10},
    "ibanda": {"max_routing_layer": "M7", "chains": 5},
}
MAX_CHAIN = 1500
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")
CLOCK_THROUGH = ("BUF", "INV", "HB", "CKINV", "ICG")


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def check_settings(level, settings, faults):
    if level not in SPECIFIED:
        raise layout.CheckError(f"no specified figures for level {level}")
    specified = SPECIFIED[level]
    if layout.setting(settings, "max_routing_layer") != specified["max_routing_layer"]:
        faults.append(f"max_routing_layer is {settings['max_routing_layer']}, not {specified['max_routing_layer']}")
    if layout.setting(settings, "max_chain_length", int) > MAX_CHAIN:
        faults.append(f"max_chain_length {settings['max_chain_length']} is over {MAX_CHAIN}")
    ports = layout.tcl_list(layout.setting(settings, "scan_ports"))
    chains = sum(len(layout.tcl_list(bits)) for bits in ports[1::2])
    if chains != specified["chains"]:
        faults.append(f"the settings name {chains} chains, not {specified['chains']}")


# The placed design, so the band's ceiling alone
def check_utilization(design, settings, faults):
    low, high = band(settings)
    cells, rows = utilization(design)
    met, bound = judge(cells / rows, low, high, placed=True)
    print(f"  utilization {100 * cells / rows:.1f}% ({bound})")
    if not met:
        faults.append(f"utilization {100 * cells / rows:.1f}% over the band's ceiling of {percent(high)}%")


def check_keepouts(design, settings, faults):
    halo_x, halo_y = (float(v) for v in layout.tcl_list(layout.setting(settings, "macro_halo")))
    blocks = [c for c in design.components.values() if design.is_block(c)]
    cells = [c for c in design.components.values() if design.is_standard_cell(c)]
    unplaced = [c.name for c in blocks + cells if c.x is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
        return
    for block in blocks:
        keepout = grow(design.box(block), halo_x - 1e-3, halo_y - 1e-3)
        for row in design.rows:
            if overlap(keepout, (row[0], row[1], row[0] + row[2], row[1] + row[3])):
                faults.append(f"a row at y = {row[1]:.2f} enters the keep-out of {block.name}")
                break
        for cell in cells:
            if overlap(keepout, design.box(cell)):
                faults.append(f"{cell.name} lies in the keep-out of {block.name}")
                break
    print(f"  keep-outs of {halo_x} x {halo_y} um around {len(blocks)} macros")


def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    if pin["x"] is None:
        return "unplaced"
    edges = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
             "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    edge = min(edges, key=edges.get)
    return edge if edges[edge] <= EDGE_TOLERANCE else "inside"


def check_pins(design, settings, faults):
    rules = layout.tcl_list(layout.setting(settings, "pin_edges"))
    rules = list(zip(rules[0::2], rules[1::2]))
    counted = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        actual = pin_edge(design, pin)
        if expected is None:
            faults.append(f"pin {name} has no edge in the settings")
        elif actual != expected:
            faults.append(f"pin {name} is on the {actual} edge, not the {expected}")
        counted[actual] = counted.get(actual, 0) + 1
    print("  signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counted.items())))


def check_macros(design, settings, faults):
    clearance = layout.setting(settings, "macro_pin_clearance", float)
    x0, _, x1, _ = design.die
    blocks = [c for c in design.components.values() if design.is_block(c)]
    srams = [c for c in blocks if c.master.startswith("fakeram")]
    for sram in srams:
        # The kit's SRAMs have every pin on the west edge of the unturned macro
        if sram.orient not in ("N", "FN"):
            faults.append(f"{sram.name} is turned {sram.orient}; only R0 and MY keep its pins on M4 tracks")
            continue
        box = design.box(sram)
        facing_east = sram.orient == "FN"
        space = (x1 - box[2]) if facing_east else (box[0] - x0)
        for other in blocks:
            if other is sram:
                continue
            ob = design.box(other)
            if min(ob[3], box[3]) - max(ob[1], box[1]) <= 1e-6:
                continue
            gap = ob[0] - box[2] if facing_east else box[0] - ob[2]
            if gap >= -1e-6:
                space = min(space, gap)
        if space < clearance:
            faults.append(f"the pins of {sram.name} face {space:.2f} um of space, under {clearance}")
    print(f"  {len(srams)} SRAMs with their pins facing at least {clearance} um of space")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.design.pins[pin]["direction"] == "INPUT" else "INPUT"
        macro = self.design.macros[self.design.components[component].master]
        return macro.pins.get(pin, ("", ""))[0]

    def driver(self, net):
        for component, pin in self.design.nets.get(net, []):
            if self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def master(self, component):
        return self.design.components[component].master

    def input_net(self, component, pins):
        for pin in pins:
            net = self.net_of.get((component, pin))
            if net:
                return net
        return None

    def clock_of(self, flop, depth=0):
        net = self.net_of.get((flop, "CLK"))
        while net and depth < 64:
            driver = self.driver(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            if not self.master(component).startswith(CLOCK_THROUGH):
                return None
            net = self.input_net(component, ("A", "CLK"))
            depth += 1
        return None

    def successors(self, net, end):
        """Scan inputs and the end port that a net reaches, through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.design.nets.get(net, []):
                if component == "PIN":
                    if pin == end:
                        found.append(("PIN", end))
                    continue
                master = self.master(component)
                if master.startswith("SDF") and pin == "SI":
                    found.append((component, pin))
                elif master.startswith(PASS_THROUGH) and pin == "A":
                    output = self.net_of.get((component, "Y"))
                    if output:
                        stack.append(output)
        return found

    def trace(self, start, end):
        """Flops from the scan input port start to the scan output port end, and whether it got there."""
        flops = []
        net = self.net_of.get(("PIN", start))
        while net:
            found = self.successors(net, end)
            if ("PIN", end) in found:
                return flops, len(found) == 1
            if len(found) != 1 or found[0][0] in flops:
                return flops, False
            flops.append(found[0][0])
            net = self.net_of.get((found[0][0], "QN"))
        return flops, False


def check_chains(design, settings, faults):
    ports = layout.tcl_list(layout.setting(settings, "scan_ports"))
    limit = layout.setting(settings, "max_chain_length", int)
    first_stage = layout.tcl_list(layout.setting(settings, "sync_first_stage_pattern"))[0]
    netlist = Netlist(design)
    chained = set()
    lengths = []
    for clock, bits in zip(ports[0::2], ports[1::2]):
        for bit in layout.tcl_list(bits):
            flops, closed = netlist.trace(f"scan_in[{bit}]", f"scan_out[{bit}]")
            lengths.append(len(flops))
            if not closed:
                faults.append(f"chain {bit} does not reach scan_out[{bit}] (after {len(flops)} flops)")
            if not flops:
                faults.append(f"chain {bit} holds no flop")
                continue
            if len(flops) > limit:
                faults.append(f"chain {bit} holds {len(flops)} flops, over {limit}")
            clocks = {netlist.clock_of(flop) for flop in flops}
            if clocks != {clock}:
                faults.append(f"chain {bit} is clocked by {sorted(str(c) for c in clocks)}, not {clock} alone")
            if fnmatch.fnmatchcase(flops[-1], first_stage):
                faults.append(f"chain {bit} ends on the synchronizer stage {flops[-1]}")
            chained.update(flops)
    scan_flops = {c.name for c in design.components.values() if c.master.startswith("SDF")}
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops on no chain, first {sorted(scan_flops - chained)[0]}")
    if lengths:
        print(f"  {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {limit})")


def check_layers(design, settings, faults):
    top = layout.setting(settings, "max_routing_layer")
    used = set(design.net_layers) | set(design.special_layers)
    used |= {pin["layer"] for pin in design.pins.values() if pin["layer"]}
    highest = max(used, key=lambda name: int(name[1:])) if used else "none"
    print(f"  highest layer in use {highest} (at most {top})")
    over = sorted(name for name in used if int(name[1:]) > int(top[1:]))
    if over:
        faults.append(f"layers {over} above {top}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    layout.common_arguments(parser)
    args = parser.parse_args()
    faults = []
    try:
        settings = layout.read_settings(args.level)
        design = layout.Design(args.def_path, layout.read_lefs(args.lef))
        print(f"floorplan and scan of {args.level} in {args.def_path}")
        check_settings(args.level, settings, faults)
        for check in (check_utilization, check_keepouts, check_pins, check_macros, check_chains, check_layers):
            check(design, settings, faults)
    except layout.CheckError as error:
        faults.append(str(error))
    for fault in faults[:40]:
        print(f"  fault: {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more faults")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} floorplan {args.level}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
