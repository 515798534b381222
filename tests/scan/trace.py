# ============================================================================
# trace.py : scan chain length, parity and clock from a netlist
# ============================================================================

import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
LANE_CELL = "sova_lane"
SYNCHRONIZER = re.compile(r"_sync/")

# chain input, chain output and clock, by level
def chain_plan(level, module):
    plan = []
    if level == "sova_lane":
        for k in range(4):
            plan.append(("scan_in[%d]" % k, "scan_out[%d]" % k, "lclk", None))
    elif level == "sova_top":
        for lane in range(4):
            for k in range(4):
                bit = 4 * lane + k
                plan.append(("scan_lane_in[%d]" % bit, "scan_lane_out[%d]" % bit, "lclk%d" % lane,
                             ("u_lane%d" % lane, k)))
        for k in range(4):
            plan.append(("scan_core_in[%d]" % k, "scan_core_out[%d]" % k, "cclk", None))
        plan.append(("scan_host_in", "scan_host_out", "hclk", None))
    else:
        raise SystemExit("unknown level %s" % level)
    ports = set()
    for name in module.ports:
        ports.update(module.bits_of(name))
    for chain_in, chain_out, clock, via in plan:
        for port in (chain_in, chain_out, clock):
            if port not in ports:
                raise SystemExit("port %s missing from %s" % (port, level))
    return plan


class Design:
    def __init__(self, module, interfaces):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.driver = {}
        self.cells = []

        for left, right in module.assigns:
            if len(left) != len(right):
                raise SystemExit("assign width mismatch at %s" % left[0])
            for a, b in zip(left, right):
                self.union(a, b)

        for name in module.ports:
            kind = module.direction.get(name)
            for bit in module.bits_of(name):
                if kind == "input":
                    self.driver.setdefault(self.find(bit), ("port", bit))

        missing = set()
        for cell, name, pins in module.instances:
            if cell not in interfaces:
                missing.add(cell)
                continue
            direction, ranges = interfaces[cell]
            index = len(self.cells)
            bits = {}
            for pin, nets in pins.items():
                if pin not in direction:
                    raise SystemExit("%s has no pin %s (instance %s)" % (cell, pin, name))
                if pin in ranges:
                    msb, lsb = ranges[pin]
                    step = -1 if msb >= lsb else 1
                    names = ["%s[%d]" % (pin, i) for i in range(msb, lsb + step, step)]
                else:
                    names = [pin]
                if len(names) != len(nets):
                    raise SystemExit("%s.%s: %d bits for a %d-bit pin" % (name, pin, len(nets), len(names)))
                for pin_bit, net in zip(names, nets):
                    if net.startswith("1'b"):
                        continue
                    net = self.find(net)
                    bits[pin_bit] = net
                    if direction[pin] == "output":
                        if net in self.driver:
                            raise SystemExit("net %s has two drivers" % net)
                        self.driver[net] = ("cell", index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.cells.append((cell, name, bits))
        if missing:
            raise SystemExit("no model for cells: %s" % ", ".join(sorted(missing)))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        if a.startswith("1'b") or b.startswith("1'b"):
            return
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    # clock root through buffers, inverters and clock gates
    def clock_root(self, net):
        seen = set()
        net = self.find(net)
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return source[1]
            cell, name, bits = self.cells[source[1]]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = bits.get("A", "")
            elif CLOCK_GATE.match(cell):
                net = bits.get("CLK", "")
            else:
                return "cell %s %s" % (cell, name)
        return "loop"

    # next stages reached from a net through buffers and inverters
    def successors(self, net, ends):
        found = []
        stack = [(self.find(net), 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(("port", ends[net], parity))
            for index, pin in self.loads.get(net, []):
                cell, name, bits = self.cells[index]
                # SI on the flop's own D net is a flop left unstitched, not a branch
                if SCAN_FLOP.match(cell) and pin == "SI" and bits.get("D") != net:
                    found.append(("flop", index, parity))
                elif cell == LANE_CELL and pin.startswith("scan_in["):
                    found.append(("lane", index, parity, int(pin[8:-1])))
                elif BUFFER.match(cell) and pin == "A" and "Y" in bits:
                    stack.append((bits["Y"], parity))
                elif INVERTER.match(cell) and pin == "A" and "Y" in bits:
                    stack.append((bits["Y"], parity ^ 1))
        return found


def trace(design, plan, lane_chains):
    ends = {}
    for chain_in, chain_out, clock, via in plan:
        ends[design.find(chain_out)] = chain_out
    chains = []
    in_chain = set()
    failures = []
    for chain_in, chain_out, clock, via in plan:
        length = 0
        passed = []
        parity = 0
        segments = []
        problem = None
        net = chain_in
        clock_roots = {}
        own = 0
        while True:
            found = design.successors(net, ends)
            if len(found) != 1:
                where = "after %d flops" % length
                if found:
                    names = [design.cells[item[1]][1] if item[0] != "port" else item[1] for item in found]
                    problem = "fork %s to %s" % (where, ", ".join(names[:3]))
                else:
                    problem = "broken %s" % where
                break
            step = found[0]
            parity ^= step[2]
            if step[0] == "port":
                if step[1] != chain_out:
                    problem = "ends at %s" % step[1]
                break
            index = step[1]
            cell, name, bits = design.cells[index]
            if step[0] == "lane":
                k = step[3]
                if lane_chains is None or k >= len(lane_chains):
                    problem = "lane chain %d unknown" % k
                    break
                if own:
                    segments.append(("top", own))
                    own = 0
                inner = lane_chains[k]
                passed.append((name, k))
                if inner["problem"]:
                    problem = "lane chain %d: %s" % (k, inner["problem"])
                    break
                segments.append((name, inner["length"]))
                length += inner["length"]
                parity ^= inner["parity"]
                root = design.clock_root(bits.get("lclk", ""))
                clock_roots[root] = clock_roots.get(root, 0) + inner["length"]
                net = bits.get("scan_out[%d]" % k)
                if net is None:
                    problem = "%s scan_out[%d] open" % (name, k)
                    break
                continue
            if index in in_chain:
                problem = "loop at %s" % name
                break
            in_chain.add(index)
            length += 1
            own += 1
            parity ^= 1
            root = design.clock_root(bits.get("CLK", ""))
            clock_roots[root] = clock_roots.get(root, 0) + 1
            net = bits.get("QN")
            if net is None:
                problem = "%s QN open" % name
                break
        if own:
            segments.append(("top" if lane_chains is not None else "lane", own))
        if problem is None:
            wrong = {root: count for root, count in clock_roots.items() if root != clock}
            if wrong:
                problem = "flops on other clocks: %s" % ", ".join("%s %d" % item for item in sorted(wrong.items()))
        if problem is None and length == 0:
            problem = "no flops"
        expected = [via] if via else []
        if problem is None and passed != expected:
            problem = "passes %s, expected %s" % (
                ", ".join("%s chain %d" % item for item in passed) or "no lane",
                ", ".join("%s chain %d" % item for item in expected) or "no lane")
        chains.append({
            "in": chain_in, "out": chain_out, "clock": clock,
            "length": length, "parity": parity,
            "segments": segments, "problem": problem,
        })
        if problem:
            failures.append("%s -> %s: %s" % (chain_in, chain_out, problem))
    scan_flops = [index for index, (cell, name, bits) in enumerate(design.cells) if SCAN_FLOP.match(cell)]
    outside = [design.cells[index][1] for index in scan_flops if index not in in_chain]
    return chains, len(scan_flops), outside, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lane", help="trace of the lane, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    interfaces = {}
    for path in args.models:
        interfaces.update(netlist.read_interfaces(path))
    lane_chains = None
    if args.lane:
        lane = json.load(open(args.lane))
        lane_chains = lane["chains"]
        interfaces[LANE_CELL] = (lane["direction"], {name: tuple(span) for name, span in lane["ranges"].items()})

    modules = netlist.read_modules([args.netlist])
    if args.level not in modules:
        raise SystemExit("module %s not in %s" % (args.level, args.netlist))
    module = modules[args.level]
    plan = chain_plan(args.level, module)
    design = Design(module, interfaces)
    chains, flop_count, outside, failures = trace(design, plan, lane_chains)

    # Synchronizer flops (instances named *_sync) are the only flops kept out
    # of the chains.
    excused = [name for name in outside if SYNCHRONIZER.search(name)]
    unexcused = [name for name in outside if not SYNCHRONIZER.search(name)]

    json.dump({
        "level": args.level,
        "netlist": args.netlist,
        "direction": module.direction,
        "ranges": module.ranges,
        "ports": module.ports,
        "chains": chains,
        "scan_flops": flop_count,
        "outside": unexcused,
        "synchronizers": excused,
    }, open(args.out, "w"), indent=1)

    print("%-18s %-18s %-6s %7s %6s  %s" % ("in", "out", "clock", "length", "parity", "segments"))
    for chain in chains:
        print("%-18s %-18s %-6s %7d %6d  %s%s" % (
            chain["in"], chain["out"], chain["clock"], chain["length"], chain["parity"],
            " + ".join("%s %d" % tuple(segment) for segment in chain["segments"]),
            ("  " + chain["problem"]) if chain["problem"] else ""))
    print("scan flops %d, in chains %d, synchronizers outside %d, others outside %d"
          % (flop_count, flop_count - len(outside), len(excused), len(unexcused)))
    groups = {}
    for name in unexcused:
        group = re.sub(r"\d+", "N", name.split("$")[0].lstrip("\\"))
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print("  outside: %3d %s" % (count, group))
    for failure in failures:
        print("TRACE FAIL %s" % failure)
    if unexcused:
        print("COVERAGE FAIL %d scan flops outside every chain" % len(unexcused))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
