#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INVx|CKINVDCx)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CLOCKS = ("clk", "ring_clk")


class Netlist:
    def __init__(self, path, partitions=None):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        header = re.match(r"\s*module\s+(\S+)", text)
        if not header:
            sys.exit(f"{path}: no module")
        self.name = header.group(1)
        self.partitions = partitions or {}
        self.vectors, self.ports, self.cells, self.alias = {}, {}, {}, {}
        for statement in text[header.end():].split(";"):
            self.parse(statement.strip())

        # Nets by their final name, once every assign is known
        self.loads, self.drivers = {}, {}
        for name, (master, pins) in self.cells.items():
            outputs = self.partitions.get(master, {}).get("outputs", ())
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L") or pin.split("[")[0] in outputs:
                    self.drivers[self.net(net)] = (name, pin)
                else:
                    self.loads.setdefault(self.net(net), []).append((name, pin))
        self.scan_outputs = {self.net(f"scan_out[{index}]"): index for index in range(self.width("scan_out"))}

    def parse(self, statement):
        declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.replace(",", " ").split():
                if high is not None:
                    self.vectors[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
            return
        if statement.startswith("assign"):
            left, right = statement[6:].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.alias[target] = source
            return
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "endmodule"):
            return
        master, name, body = instance.groups()
        vectors = self.partitions.get(master, {}).get("vectors", ())
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if pin in vectors:
                for index, net in enumerate(reversed(self.bits(expression))):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = self.bits(expression)[0]
        self.cells[name] = (master, pins)

    def bits(self, expression):
        """Nets of an expression, most significant first; constants are None."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        if not expression or re.match(r"\d*'[bhd]", expression):
            return [None]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression.replace(" ", "")]

    def width(self, vector):
        high, low = self.vectors.get(vector, (-1, 0))
        return abs(high - low) + 1 if vector in self.vectors else 0

    def net(self, name):
        for _ in range(100):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name

    def sinks(self, net):
        """Scan inputs and outputs reached from a net through buffers and inverters, with their inversion."""
        found, queue, visited = [], [(self.net(net), 0)], set()
        while queue:
            net, inverted = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inverted))
            for cell, pin in self.loads.get(net, []):
                master, pins = self.cells[cell]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", cell, inverted))
                elif master in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (cell, int(pin[8:-1])), inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    queue.append((self.net(pins["Y"]), inverted ^ bool(INVERTER.match(master))))
        return found

    def clock_root(self, net):
        """Port that drives a clock pin through buffers, inverters and clock gates."""
        for _ in range(100):
            net = self.net(net)
            if self.ports.get(net) == "input":
                return net
            cell, pin = self.drivers.get(net, (None, None))
            if cell is None:
                return None
            master, pins = self.cells[cell]
            if pin == "GCLK" and CLOCK_GATE.match(master):
                net = pins["CLK"]
            elif pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                net = pins["A"]
            else:
                return None
        return None


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += character == "{"
        depth -= character == "}"
        if character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def trace(netlist, partition_chains):
    """Each chain as (length, inverted, clock, route) in scan_in order, and the faults found."""
    chains, faults, on_chain, passed = [], [], {}, {}
    for index in range(netlist.width("scan_in")):
        net, length, inverted, clocks, route = f"scan_in[{index}]", 0, 0, set(), []
        while length is not None:
            found = netlist.sinks(net)
            where = route[-1] if route else f"scan_in[{index}]"
            if len(found) != 1:
                faults.append(f"chain {index} breaks after {where}" if not found else
                              f"chain {index} forks after {where} into {len(found)} scan inputs")
                length = None
                break
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if target != index:
                    faults.append(f"chain {index} ends at scan_out[{target}]")
                    length = None
                break
            if kind == "flop":
                if target in on_chain:
                    faults.append(f"chain {index} reaches {target} of chain {on_chain[target]} again")
                    length = None
                    break
                on_chain[target] = index
                pins = netlist.cells[target][1]
                clocks.add(netlist.clock_root(pins["CLK"]))
                net, length, inverted = pins["QN"], length + 1, inverted ^ 1
                route.append(target)
            else:
                cell, inner = target
                if target in passed or inner not in partition_chains:
                    faults.append(f"chain {index} passes {cell} chain {inner} again" if target in passed else
                                  f"chain {index} passes {cell} chain {inner}, which is not traced")
                    length = None
                    break
                passed[target] = index
                pins = netlist.cells[cell][1]
                clocks.add(netlist.clock_root(pins["clk"]))
                inner_length, inner_inverted = partition_chains[inner]
                net, length, inverted = pins[f"scan_out[{inner}]"], length + inner_length, inverted ^ inner_inverted
                route.append(f"{cell} chain {inner}")
        if length is not None and (len(clocks) != 1 or not clocks <= set(CLOCKS)):
            faults.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks))) or 'nothing'}")
        chains.append((length, inverted, clocks.pop() if len(clocks) == 1 else None, route))

    # COVERAGE
    flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains, faults, len(flops)


def integration_order(chains):
    """Top bits 10n to 10n+9 pass chains 0 to 9 of u_pipe n, and the other bits no partition."""
    faults = []
    for index, (length, _, _, route) in enumerate(chains):
        if length is None:
            continue
        passed = [step for step in route if " chain " in step]
        expected = [f"u_pipe{index // 10} chain {index % 10}"] if index < 80 else []
        if passed != expected:
            faults.append(f"chain {index} passes {', '.join(passed) or 'no partition'}, "
                          f"expected {', '.join(expected) or 'none'}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of the partition that the top instantiates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partition_chains, partitions, faults = {}, {}, []
    if arguments.partition:
        pipe = Netlist(arguments.partition)
        chains, pipe_faults, flops = trace(pipe, {})
        faults += [f"{pipe.name} {fault}" for fault in pipe_faults]
        partition_chains = {index: (length, inverted) for index, (length, inverted, _, _) in enumerate(chains)
                            if length is not None}
        partitions[pipe.name] = {
            "outputs": {port for port, kind in pipe.ports.items() if kind == "output"},
            "vectors": {port for port in pipe.ports if port in pipe.vectors}}
        lengths = [length for length, _ in partition_chains.values()]
        print(f"TRACE {pipe.name}: {len(chains)} chains, {sum(lengths)} of {flops} scan flops"
              + (f", {min(lengths)} to {max(lengths)} a chain" if lengths else ""))

    netlist = Netlist(arguments.netlist, partitions)
    chains, top_faults, flops = trace(netlist, partition_chains)
    faults += top_faults
    if partitions:
        faults += integration_order(chains)

    with open(arguments.out, "w") as out:
        for index, (length, inverted, clock, _) in enumerate(chains):
            out.write(f"{index} {-1 if length is None else length} {inverted} "
                      f"{CLOCKS.index(clock) if clock in CLOCKS else -1}\n")

    for fault in faults:
        print(f"TRACE {fault}")
    lengths = [length for length, *_ in chains if length is not None]
    own = sum(1 for length, _, _, route in chains if length is not None for step in route if " chain " not in step)
    summary = f"{netlist.name}: {len(chains)} chains, {len(lengths)} traced, {own} of {flops} scan flops of its own"
    if lengths:
        summary += f", {min(lengths)} to {max(lengths)} flops a chain"
    print(f"TRACE {'FAIL' if faults or not chains else 'PASS'} {summary}")
    return 1 if faults or not chains else 0


if __name__ == "__main__":
    sys.exit(main())
