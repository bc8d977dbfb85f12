#!/usr/bin/env python3
"""Scan chain tracer for a gate-level netlist or DEF."""

import argparse
import glob
import os
import re
import sys

CLOCK_GATE_INPUT = "CLK"
CLOCK_GATE_OUTPUT = "GCLK"
REPORT_NAMES = 5


class NetlistError(Exception):
    pass


def cell_kind(cell, pins):
    """Name the role of a cell from its name and its model's pins."""
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_inv", cell):
        return "inverter"
    if "SCD" in pins and "SCE" in pins and "CLK" in pins:
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    if "Q" in pins and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins):
        return "flop"
    return "logic"


def read_models(paths):
    """Read the port directions of every module in the cell models."""
    models = {}
    module_re = re.compile(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", re.S)
    port_re = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in module_re.finditer(text):
            pins = {}
            for direction, _, names in port_re.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                        pins[name] = direction
            models[match.group(1)] = pins
    return models


def bit_range(text):
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    if len(numbers) == 1:
        return numbers
    step = -1 if numbers[0] >= numbers[1] else 1
    return list(range(numbers[0], numbers[1] + step, step))


class Netlist:
    """Flat connectivity: instances, their pin nets and the ports."""

    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.inputs = {}
        self.outputs = {}
        self.aliases = {}
        self.widths = {}

    def add_pin(self, instance, pin, net):
        if net is not None:
            self.pins[instance][pin] = net


TOKEN_RE = re.compile(
    r"\s*(?:(\\\S+)"
    r"|(\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\(\*.*?\*\))"
    r"|([()\[\]{},;:.=#]))",
    re.S,
)


def verilog_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_RE.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                return
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        escaped, number, name, attribute, punct = match.groups()
        if attribute is not None:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif number is not None:
            yield ("number", re.sub(r"\s", "", number))
        elif name is not None:
            yield ("name", name)
        elif punct is not None:
            yield ("punct", punct)


def constant_bits(text):
    """Expand a sized constant into bit nets, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if match is None:
        return [f"const:{int(text) & 1}"]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return ["const:x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class VerilogReader:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.netlist = netlist
        self.pending = None

    def next(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        return next(self.tokens, ("end", None))

    def peek(self):
        if self.pending is None:
            self.pending = next(self.tokens, ("end", None))
        return self.pending

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r}")

    def skip_to(self, value):
        depth = 0
        while True:
            kind, text = self.next()
            if kind == "end":
                raise NetlistError(f"missing {value!r}")
            if text == value and depth == 0:
                return
            if kind == "punct" and text in "({":
                depth += 1
            elif kind == "punct" and text in ")}":
                depth -= 1

    def read_range(self):
        """Read an optional [msb:lsb] and return its bit list."""
        if self.peek()[1] != "[":
            return None
        self.next()
        text = ""
        while True:
            kind, value = self.next()
            if value == "]":
                return bit_range(text)
            text += value

    def expression(self):
        """Read a connection and return its nets, most significant first."""
        kind, text = self.next()
        if text == "{":
            bits = []
            while True:
                if self.peek()[0] == "number" and re.fullmatch(r"\d+", self.peek()[1]):
                    count = int(self.next()[1])
                    if self.peek()[1] == "{":
                        self.next()
                        inner = self.expression()
                        self.expect("}")
                        bits.extend(inner * count)
                    else:
                        bits.extend(constant_bits(str(count)))
                else:
                    bits.extend(self.expression())
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if kind == "number":
            return constant_bits(text)
        if kind != "name":
            raise NetlistError(f"unexpected {text!r} in a connection")
        selected = self.read_range()
        if selected is not None:
            return [f"{text}[{bit}]" for bit in selected]
        width = self.netlist.widths.get(text)
        if width is not None:
            return [f"{text}[{bit}]" for bit in width]
        return [text]

    def declaration(self, keyword):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.next()
        bits = self.read_range()
        while True:
            kind, name = self.next()
            if kind != "name":
                raise NetlistError(f"unexpected {name!r} in a declaration")
            if bits is not None:
                self.netlist.widths[name] = bits
            nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            for net in nets:
                if keyword == "input":
                    self.netlist.inputs[net] = net
                elif keyword == "output":
                    self.netlist.outputs[net] = net
            separator = self.next()[1]
            if separator == ";":
                return
            if separator == "=":
                self.skip_to(";")
                return
            if separator != ",":
                raise NetlistError(f"unexpected {separator!r} in a declaration")

    def instance(self, cell):
        if self.peek()[1] == "#":
            self.next()
            self.expect("(")
            self.skip_to(")")
        kind, name = self.next()
        if kind != "name":
            raise NetlistError(f"instance of {cell} has no name")
        if name in self.netlist.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.netlist.cells[name] = cell
        self.netlist.pins[name] = {}
        self.expect("(")
        if self.peek()[1] == ")":
            self.next()
            self.expect(";")
            return
        while True:
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name} connects by position, which is not read")
            self.next()
            pin = self.next()[1]
            self.expect("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if len(nets) == 1:
                self.netlist.add_pin(name, pin, nets[0])
            else:
                for index, net in enumerate(reversed(nets)):
                    self.netlist.add_pin(name, f"{pin}[{index}]", net)
            separator = self.next()[1]
            if separator == ")":
                self.expect(";")
                return
            if separator != ",":
                raise NetlistError(f"unexpected {separator!r} in instance {name}")

    def assign(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.netlist.aliases[target] = source

    def read(self):
        modules = 0
        while True:
            kind, text = self.next()
            if kind == "end":
                break
            if text != "module":
                raise NetlistError(f"unexpected {text!r} outside a module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module; only a flat netlist is read")
            self.next()
            if self.peek()[1] == "#":
                self.next()
                self.expect("(")
                self.skip_to(")")
            if self.peek()[1] == "(":
                self.next()
                self.skip_to(")")
            self.expect(";")
            while True:
                kind, text = self.next()
                if kind == "end":
                    raise NetlistError("missing endmodule")
                if text == "endmodule":
                    break
                if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declaration(text)
                elif text == "assign":
                    self.assign()
                elif kind == "name":
                    self.instance(text)
                else:
                    raise NetlistError(f"unexpected {text!r} in the module")
        if modules == 0:
            raise NetlistError("no module found")


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    netlist = Netlist()
    VerilogReader(verilog_tokens(text), netlist).read()
    return netlist


def def_name(text):
    """Drop the DEF escapes, so names read as in Verilog."""
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            if words[-1] != ";" and words[-1].endswith(";"):
                words[-1:] = [words[-1][:-1], ";"]
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                name = def_name(words[1])
                netlist.cells[name] = words[2]
                netlist.pins[name] = {}
            elif section == "PINS":
                name = def_name(words[1])
                net = def_name(words[words.index("NET") + 1]) if "NET" in words else None
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                if net is None:
                    continue
                if direction == "INPUT":
                    netlist.inputs[name] = net
                elif direction == "OUTPUT":
                    netlist.outputs[name] = net
            elif section == "NETS":
                net = def_name(words[1])
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    owner, pin = words[index + 1], words[index + 2]
                    if words[index + 3] != ")":
                        raise NetlistError(f"cannot read the connections of net {net}")
                    if owner != "PIN":
                        instance = def_name(owner)
                        if instance not in netlist.pins:
                            raise NetlistError(f"net {net} names an unknown component {instance}")
                        netlist.add_pin(instance, def_name(pin), net)
                    index += 4
    if not netlist.cells:
        raise NetlistError("no COMPONENTS found")
    return netlist


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.loads = {}
        self.kinds = {}
        self.port_of_net = {}
        missing = sorted({cell for cell in netlist.cells.values() if cell not in models})
        if missing:
            raise NetlistError(f"no cell model for {', '.join(missing[:REPORT_NAMES])}")
        for instance, cell in netlist.cells.items():
            pins = models[cell]
            self.kinds[instance] = cell_kind(cell, pins)
            for pin, net in netlist.pins[instance].items():
                direction = pins.get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{instance} ({cell}) has no pin {pin}")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, net in netlist.inputs.items():
            self.drivers.setdefault(net, []).append(("port", port))
        for port, net in netlist.outputs.items():
            self.port_of_net.setdefault(net, []).append(port)
        self.source_cache = {}
        self.alias_targets = {}
        for target, source in netlist.aliases.items():
            self.alias_targets.setdefault(source, []).append(target)

    def resolve(self, net):
        """Follow assigns to the net that is driven."""
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        """Return the single driver of a net, or a reason why there is none."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        drivers = self.drivers.get(net, [])
        if not drivers:
            return ("none", net)
        if len(drivers) > 1:
            return ("multiple", net)
        return drivers[0]

    def input_net(self, instance, pin):
        return self.netlist.pins[instance].get(pin)

    def source_port(self, net, through_gates):
        """Trace a net back through buffers and inverters (and clock gates) to a port."""
        key = (net, through_gates)
        if key in self.source_cache:
            return self.source_cache[key]
        path = []
        inverted = False
        result = None
        while result is None:
            if (net, through_gates) in self.source_cache:
                port, more = self.source_cache[(net, through_gates)]
                result = (port, more != inverted) if port else (port, more)
                break
            path.append((net, inverted))
            if len(path) > 256:
                result = ("", "a path of more than 256 cells")
                break
            owner, pin = self.driver(net)
            if owner == "port":
                result = (pin, inverted)
            elif owner in ("const", "none", "multiple"):
                result = ("", {"const": f"tied to {pin}", "none": f"undriven net {net}",
                               "multiple": f"several drivers on {net}"}[owner])
            else:
                kind = self.kinds[owner]
                if kind == "buffer" and pin == "X":
                    net = self.input_net(owner, "A")
                elif kind == "inverter" and pin == "Y":
                    net = self.input_net(owner, "A")
                    inverted = not inverted
                elif through_gates and kind == "clock_gate" and pin == CLOCK_GATE_OUTPUT:
                    net = self.input_net(owner, CLOCK_GATE_INPUT)
                else:
                    result = ("", f"driven by {owner} ({self.netlist.cells[owner]}) pin {pin}")
                if net is None and result is None:
                    result = ("", f"unconnected input of {owner}")
        port, detail = result
        for step_net, step_inverted in path:
            if port:
                self.source_cache[(step_net, through_gates)] = (port, detail != step_inverted)
            else:
                self.source_cache[(step_net, through_gates)] = (port, detail)
        return result

    def trace_back(self, scan_in, scan_out):
        """Walk a chain from its scan_out port back to its scan_in port."""
        if scan_out not in self.netlist.outputs:
            return [], False, f"port {scan_out} is missing"
        net = self.netlist.outputs[scan_out]
        flops = []
        seen = set()
        inverted = False
        while True:
            owner, pin = self.driver(net)
            if owner == "port":
                if pin == scan_in:
                    flops.reverse()
                    return flops, inverted, ""
                return flops, inverted, f"reaches port {pin} instead of {scan_in}"
            if owner in ("const", "none", "multiple"):
                where = f"before {flops[-1]}" if flops else f"at {scan_out}"
                reason = {"const": f"tied to {pin}", "none": "undriven", "multiple": "several drivers"}[owner]
                return flops, inverted, f"cut {where}: scan data {reason}"
            kind = self.kinds[owner]
            if kind == "buffer" and pin == "X":
                net = self.input_net(owner, "A")
            elif kind == "inverter" and pin == "Y":
                net = self.input_net(owner, "A")
                inverted = not inverted
            elif kind == "scan_flop" and pin in ("Q", "Q_N"):
                if owner in seen:
                    return flops, inverted, f"loops at {owner}"
                seen.add(owner)
                flops.append(owner)
                if pin == "Q_N":
                    inverted = not inverted
                net = self.input_net(owner, "SCD")
                if net is None:
                    return flops, inverted, f"cut before {owner}: SCD unconnected"
                continue
            else:
                where = f"before {flops[-1]}" if flops else f"at {scan_out}"
                return flops, inverted, f"cut {where}: driven by {owner} ({self.netlist.cells[owner]}) pin {pin}"
            if net is None:
                return flops, inverted, f"cut at {owner}: input unconnected"

    def trace_forward(self, scan_in, limit):
        """Count the flops that follow scan_in until the chain ends or forks."""
        if scan_in not in self.netlist.inputs:
            return 0, "port missing"
        nets = [self.netlist.inputs[scan_in]]
        count = 0
        seen = set()
        while count <= limit:
            scan_loads = []
            frontier = list(nets)
            visited = set()
            while frontier:
                net = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for instance, pin in self.loads.get(net, []):
                    kind = self.kinds[instance]
                    if kind == "scan_flop" and pin == "SCD":
                        scan_loads.append(instance)
                    elif kind in ("buffer", "inverter") and pin == "A":
                        output = self.netlist.pins[instance].get("X" if kind == "buffer" else "Y")
                        if output is not None:
                            frontier.append(output)
                frontier.extend(self.alias_targets.get(net, []))
            if len(scan_loads) != 1:
                ports = sorted(port for net in visited for port in self.port_of_net.get(net, []))
                if not scan_loads and ports:
                    return count, f"no scan flop follows (the net reaches {', '.join(ports)})"
                if not scan_loads:
                    return count, "no scan flop follows"
                return count, f"forks into {len(scan_loads)} flops"
            flop = scan_loads[0]
            if flop in seen:
                return count, f"loops at {flop}"
            seen.add(flop)
            count += 1
            output = self.netlist.pins[flop].get("Q")
            if output is None:
                return count, f"{flop} has no Q net"
            nets = [output]
        return count, "longer than the longest chain"


def write_include(path, source, chains):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    with open(path, "w") as include:
        include.write(f"// Generated by scripts/scan_chains.py from {source}\n")
        include.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        include.write(f"localparam int SCAN_CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit SCAN_CHAIN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")


def default_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return []
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")] + \
        sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_*_bm_bist.v")))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist or DEF.")
    parser.add_argument("netlist", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--models", nargs="+", help="cell models that give the pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fabric-chains", type=int, nargs="*", default=[15],
                        help="chains on clk_fabric; the others are on clk_core")
    parser.add_argument("--report", help="write the chain table here as well")
    parser.add_argument("--include", help="write the chain lengths as a SystemVerilog include")
    args = parser.parse_args()

    # Remove an include from an earlier run, so a failed trace leaves none
    if args.include and os.path.exists(args.include):
        os.remove(args.include)

    # Read the cell models and the netlist
    models_paths = args.models or default_models()
    if not models_paths:
        print("scan-chains: FAIL, no cell models given and PDK_ROOT is not set")
        return 1
    for path in models_paths + [args.netlist]:
        if not os.path.isfile(path):
            print(f"scan-chains: FAIL, {path} is missing")
            return 1
    print(f"scan-chains: reading {len(models_paths)} cell model files")
    models = read_models(models_paths)
    print(f"scan-chains: reading {args.netlist}")
    try:
        if args.netlist.endswith(".def"):
            netlist = read_def(args.netlist)
        else:
            netlist = read_verilog(args.netlist)
        tracer = Tracer(netlist, models)
    except NetlistError as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    faults = []
    kinds = tracer.kinds
    scan_flops = [name for name, kind in kinds.items() if kind == "scan_flop"]
    plain_flops = sorted(name for name, kind in kinds.items() if kind == "flop")
    clock_gates = sorted(name for name, kind in kinds.items() if kind == "clock_gate")
    print(f"scan-chains: {len(netlist.cells)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other flops and latches, {len(clock_gates)} clock gates")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops or latches without scan, such as "
                      f"{', '.join(plain_flops[:REPORT_NAMES])}")

    # Check the scan enables and the clock gate test enables
    for names, wanted, what in ((scan_flops, "scan_en", "scan flops"), (clock_gates, "scan_mode", "clock gates")):
        wrong = []
        for name in names:
            net = tracer.input_net(name, "SCE")
            port, detail = tracer.source_port(net, False) if net else ("", "SCE unconnected")
            if port != wanted or detail is True:
                wrong.append(f"{name} ({'inverted ' + port if port else detail})")
        if wrong:
            faults.append(f"SCE of {len(wrong)} {what} is not {wanted}, such as {', '.join(wrong[:REPORT_NAMES])}")

    # Trace each chain from its output back to its input
    chains = []
    on_chain = set()
    for index in range(args.chains):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        flops, inverted, problem = tracer.trace_back(scan_in, scan_out)
        expected = "clk_fabric" if index in args.fabric_chains else "clk_core"
        clocks = set()
        for name in flops:
            net = tracer.input_net(name, "CLK")
            port, detail = tracer.source_port(net, True) if net else ("", "CLK unconnected")
            clocks.add(f"{port}{' inverted' if detail is True else ''}" if port else f"none ({detail})")
            on_chain.add(name)
        clock = ", ".join(sorted(clocks)) if clocks else "-"
        chain = {"index": index, "flops": flops, "inverted": inverted, "clock": clock, "problem": problem}
        if problem:
            head, ending = tracer.trace_forward(scan_in, len(scan_flops))
            chain["problem"] = f"{problem}; from {scan_in}: {head} flops, then {ending}"
            faults.append(f"chain {index} is broken: {chain['problem']}")
        elif not flops:
            faults.append(f"chain {index} holds no flop")
        if flops and clocks != {expected}:
            faults.append(f"chain {index} is clocked by {clock}, expected {expected}")
        chains.append(chain)

    # List the scan flops that no chain reaches
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {', '.join(off_chain[:REPORT_NAMES])}")

    # Report
    lines = [f"{'chain':<6} {'clock':<12} {'flops':>6}  {'inverted':<8}  {'scan_in to scan_out':<20}  first / last"]
    for chain in chains:
        flops = chain["flops"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        reached = "no" if chain["problem"] else "yes"
        lines.append(f"{chain['index']:<6} {chain['clock']:<12} {len(flops):>6}  "
                     f"{'yes' if chain['inverted'] else 'no':<8}  {reached:<20}  {ends}")
    lengths = [len(chain["flops"]) for chain in chains]
    lines.append(f"{sum(lengths)} flops on {args.chains} chains, longest {max(lengths, default=0)}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("scan-chains: " + ("FAIL" if faults else "PASS"))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(f"Scan chains of {args.netlist}\n")
            report.write("\n".join(lines) + "\n")
    for line in lines:
        print(line if line.startswith("scan-chains") else f"  {line}")
    if faults:
        return 1

    # Write the chain lengths for the shift bench
    if args.include:
        write_include(args.include, args.netlist, chains)
        print(f"scan-chains: lengths written to {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
