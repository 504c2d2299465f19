#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def parse_range(toks, index):
    """Read [msb:lsb] or [bit] at toks[index], return (msb, lsb, next index)."""
    parts = [[]]
    index += 1
    while toks[index][1] != "]":
        if toks[index][1] == ":":
            parts.append([])
        else:
            parts[-1].append(toks[index][1])
        index += 1
    values = [constant("".join(part)) for part in parts]
    return values[0], values[-1], index + 1


def constant(text):
    if not re.match(r"^[0-9+\-*() ]+$", text):
        raise SyntaxError(f"range {text!r} is not a number")
    return int(eval(text))


def parse_expression(toks, index):
    """Read a connection expression, return (list of terms, next index). A term is
    (name, bit) with bit None for a whole signal, (name, (msb, lsb)), or ('const', value)."""
    kind, value = toks[index]
    if value == "{":
        terms = []
        index += 1
        while toks[index][1] != "}":
            part, index = parse_expression(toks, index)
            terms.extend(part)
            if toks[index][1] == ",":
                index += 1
        return terms, index + 1
    if kind == "number":
        return [("const", value)], index + 1
    if kind == "name":
        if index + 1 < len(toks) and toks[index + 1][1] == "[":
            single = toks[index + 3][1] == "]"
            msb, lsb, after = parse_range(toks, index + 1)
            if single:
                return [(value, msb)], after
            return [(value, (msb, lsb))], after
        return [(value, None)], index + 1
    raise SyntaxError(f"unexpected {value!r} in a connection")


def parse_modules(text, interface_only=False):
    toks = tokens(text)
    modules = {}
    index = 0
    while index < len(toks):
        if toks[index][1] != "module":
            index += 1
            continue
        module = Module(toks[index + 1][1])
        index += 2
        if toks[index][1] == "#":
            depth = 0
            while True:
                if toks[index][1] == "(":
                    depth += 1
                elif toks[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        if toks[index][1] == "(":
            depth = 1
            index += 1
            header = []
            while depth:
                if toks[index][1] == "(":
                    depth += 1
                elif toks[index][1] == ")":
                    depth -= 1
                if depth:
                    header.append(toks[index])
                index += 1
            parse_ansi_header(module, header)
        index += 1
        while toks[index][1] != "endmodule":
            if interface_only and toks[index][1] not in ("input", "output", "inout"):
                index = skip_statement(toks, index)
            else:
                index = parse_statement(module, toks, index)
        modules[module.name] = module
        index += 1
    return modules


def parse_ansi_header(module, header):
    direction = None
    width = None
    index = 0
    while index < len(header):
        kind, value = header[index]
        if value in ("input", "output", "inout"):
            direction = value
            width = None
        elif value == "[":
            msb, lsb, index = parse_range(header, index)
            width = (msb, lsb)
            continue
        elif kind == "name" and value not in ("logic", "wire", "reg", "signed"):
            module.ports.append(value)
            if direction:
                module.directions[value] = direction
                module.widths[value] = width
        index += 1


def parse_statement(module, toks, index):
    kind, value = toks[index]
    if value in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
        direction = value if value in ("input", "output", "inout") else None
        width = None
        index += 1
        while toks[index][1] != ";":
            if toks[index][1] == "[":
                msb, lsb, index = parse_range(toks, index)
                width = (msb, lsb)
                continue
            if toks[index][0] == "name" and toks[index][1] not in ("wire", "reg", "logic", "signed"):
                name = toks[index][1]
                if direction:
                    module.directions[name] = direction
                module.widths.setdefault(name, width)
                if width is not None:
                    module.widths[name] = width
            index += 1
        return index + 1
    if value == "assign":
        lhs, index = parse_expression(toks, index + 1)
        if toks[index][1] != "=":
            raise SyntaxError(f"assign without '=' in {module.name}")
        rhs, index = parse_expression(toks, index + 1)
        module.assigns.append((lhs, rhs))
        return index + 1
    if kind == "name" and value not in ("always", "initial", "function", "task", "generate", "specify", "parameter", "localparam"):
        master = value
        index += 1
        if toks[index][1] == "#":
            depth = 0
            while True:
                if toks[index][1] == "(":
                    depth += 1
                elif toks[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        instance = toks[index][1]
        index += 1
        if toks[index][1] != "(":
            return skip_statement(toks, index)
        index += 1
        pins = []
        while toks[index][1] != ")":
            if toks[index][1] == ".":
                pin = toks[index + 1][1]
                index += 3
                if toks[index][1] == ")":
                    terms = []
                else:
                    terms, index = parse_expression(toks, index)
                pins.append((pin, terms))
                index += 1
            elif toks[index][1] == ",":
                index += 1
            else:
                raise SyntaxError(f"positional connection on {instance} in {module.name}")
        module.instances.append((master, instance, pins))
        return skip_statement(toks, index)
    return skip_statement(toks, index)


def skip_statement(toks, index):
    depth = 0
    while True:
        value = toks[index][1]
        if value in ("begin", "case", "fork"):
            depth += 1
        elif value in ("end", "endcase", "join"):
            depth -= 1
        elif value == "endmodule":
            return index
        elif value == ";" and depth <= 0:
            return index + 1
        index += 1


def signal_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def term_bits(module, term):
    name, bit = term
    if name == "const":
        value = bit
        return ["const:" + value]
    if bit is None:
        return signal_bits(module, name)
    if isinstance(bit, tuple):
        msb, lsb = bit
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [f"{name}[{bit}]"]


class Design:
    """Flattened bit-level connectivity of the leaf cells. Instance paths are
    joined with '|', since the netlists' own names contain '/'."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.pins = []
        self.physical = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def build(self, top):
        self.top = top
        self.expand(top, "")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.instance_pins = defaultdict(dict)
        for path, master, pin, net in self.pins:
            net = self.find(net)
            self.instance_pins[path][pin] = net
            if self.cells[master].get(pin) == "output":
                self.drivers[net].append((path, master, pin))
            else:
                self.loads[net].append((path, master, pin))
        self.masters = {path: master for path, master, pin, net in self.pins}

    def expand(self, module_name, prefix):
        module = self.modules[module_name]

        def key(bit):
            return bit if bit.startswith("const:") else prefix + bit

        for lhs, rhs in module.assigns:
            left = [key(bit) for term in lhs for bit in term_bits(module, term)]
            right = [key(bit) for term in rhs for bit in term_bits(module, term)]
            for first, second in zip(reversed(left), reversed(right)):
                self.join(first, second)
        for master, instance, pins in module.instances:
            path = prefix + instance
            if master in self.modules and master not in self.cells:
                child = self.modules[master]
                for pin, terms in pins:
                    outer = [key(bit) for term in terms for bit in term_bits(module, term)]
                    bit_pin = re.match(r"^\\?(\w+)\[(\d+)\]$", pin)
                    if bit_pin and bit_pin.group(1) in child.widths:
                        inner = [f"{path}|{bit_pin.group(1)}[{bit_pin.group(2)}]"]
                    else:
                        inner = [f"{path}|{bit}" for bit in signal_bits(child, pin)]
                    for first, second in zip(reversed(inner), reversed(outer)):
                        self.join(first, second)
                self.expand(master, path + "|")
            elif master in self.cells:
                for pin, terms in pins:
                    bits = [key(bit) for term in terms for bit in term_bits(module, term)]
                    if len(bits) == 1:
                        self.pins.append((path, master, pin, bits[0]))
            elif not pins:
                self.physical.add(master)
            else:
                raise KeyError(f"no model for {master} ({path})")

    def port_net(self, name):
        return self.find(name)


def trace_chain(design, chain):
    """Follow scan_out[chain] back to a scan input. Return the chain record."""
    net = design.port_net(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    latches = 0
    buffers = 0
    seen = set()
    while True:
        if net in seen:
            return {"chain": chain, "error": f"loop at net {net}", "flops": flops}
        seen.add(net)
        if net == design.find(f"scan_in[{chain}]"):
            break
        if net.startswith("const:"):
            return {"chain": chain, "error": f"reaches a constant {net[6:]} after {len(flops)} flip-flops", "flops": flops}
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            for other in range(64):
                if net == design.find(f"scan_in[{other}]"):
                    return {"chain": chain, "error": f"reaches scan_in[{other}]", "flops": flops}
            what = "no driver" if not drivers else f"{len(drivers)} drivers"
            return {"chain": chain, "error": f"net {net} has {what} after {len(flops)} flip-flops", "flops": flops}
        path, master, pin = drivers[0]
        pins = design.instance_pins[path]
        if SCAN_FLOP.match(master):
            flops.append(path)
            if pin == "QN":
                inversions += 1
            net = pins.get("SI")
        elif INVERTER.match(master):
            inversions += 1
            buffers += 1
            net = pins.get("A")
        elif BUFFER.match(master):
            buffers += 1
            net = pins.get("A")
        elif LATCH.match(master):
            latches += 1
            net = pins.get("D")
        else:
            return {"chain": chain, "error": f"driven by {master} {path}/{pin} after {len(flops)} flip-flops", "flops": flops}
        if net is None:
            return {"chain": chain, "error": f"{path} has an unconnected input after {len(flops)} flip-flops", "flops": flops}
    flops.reverse()
    return {"chain": chain, "length": len(flops), "invert": inversions % 2, "latches": latches,
            "buffers": buffers, "first": flops[0] if flops else "", "last": flops[-1] if flops else "",
            "flops": flops}


def read_cells(model_files):
    cells = {}
    for path in model_files:
        for name, module in parse_modules(open(path).read(), interface_only=True).items():
            cells[name] = dict(module.directions)
    return cells


def command_trace(args):
    cells = read_cells(args.models)
    modules = {}
    for path in args.netlist:
        modules.update(parse_modules(open(path).read()))
    for name in list(modules):
        if name in cells:
            del modules[name]
    design = Design(modules, cells)
    design.build(args.top)
    top = modules[args.top]
    chain_count = len(signal_bits(top, "scan_out"))
    records = [trace_chain(design, chain) for chain in range(chain_count)]

    # every scan flip-flop stands in exactly one chain
    all_flops = sorted(path for path, master in design.masters.items() if SCAN_FLOP.match(master))
    count = defaultdict(int)
    for record in records:
        for flop in record["flops"]:
            count[flop] += 1
    missing = [flop for flop in all_flops if count[flop] == 0]
    repeated = [flop for flop in all_flops if count[flop] > 1]
    plain = sorted(path for path, master in design.masters.items() if PLAIN_FLOP.match(master))

    # the inputs the bench must drive
    inputs = []
    for port in top.ports:
        if top.directions.get(port) == "input":
            inputs.append({"name": port, "width": top.widths.get(port)})
    result = {"top": args.top, "chains": [{k: v for k, v in record.items() if k != "flops"} for record in records],
              "scan_flops": len(all_flops), "missing": missing, "repeated": repeated, "inputs": inputs}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.out.replace(".json", "_flops.txt"), "w") as handle:
        for record in records:
            for position, flop in enumerate(record["flops"]):
                handle.write(f"{record['chain']} {position} {flop}\n")

    # Physical cells (taps, fillers) have no pins and get empty modules.
    with open(args.out.replace(".json", "_stubs.v"), "w") as handle:
        handle.write("// Empty modules for physical cells, written by scripts/sim/scan_chains.py\n")
        for master in sorted(design.physical):
            handle.write(f"module {master};\nendmodule\n")

    failed = False
    for record in records:
        if "error" in record:
            print(f"scan_shift: ERROR chain {record['chain']} {record['error']}")
            failed = True
        else:
            print(f"scan_shift: chain {record['chain']:2d}: {record['length']:5d} flip-flops, "
                  f"{record['latches']} lockup latches, {record['buffers']} buffers and inverters, "
                  f"{'inverting' if record['invert'] else 'non-inverting'}")
    print(f"scan_shift: {len(all_flops)} scan flip-flops, {len(all_flops) - len(missing)} on a chain")
    if missing:
        print(f"scan_shift: ERROR {len(missing)} scan flip-flops on no chain, first {missing[0]}")
        failed = True
    if repeated:
        print(f"scan_shift: ERROR {len(repeated)} scan flip-flops on more than one chain")
        failed = True
    if plain:
        print(f"scan_shift: ERROR {len(plain)} flip-flops without a scan input, first {plain[0]}")
        failed = True
    return 1 if failed else 0


def command_break(args):
    """Copy a netlist with the scan input of one flip-flop of one chain left open."""
    with open(args.flops) as handle:
        rows = [line.split(maxsplit=2) for line in handle]
    in_chain = [row for row in rows if int(row[0]) == args.chain]
    if not in_chain:
        print(f"scan_shift: ERROR chain {args.chain} has no flip-flop to break")
        return 1
    chosen = in_chain[len(in_chain) // 2][2].strip()
    instance = chosen.split("|")[-1]
    text = open(args.netlist).read()
    found = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not found:
        print(f"scan_shift: ERROR {instance} not found in {args.netlist}")
        return 1
    start = found.start()
    end = text.find(";", start)
    statement = text[start:end]
    broken = re.sub(r"\.SI\([^()]*\)", ".SI()", statement, count=1)
    if broken == statement:
        print(f"scan_shift: ERROR no SI connection on {instance}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"scan_shift: broke chain {args.chain} at {chosen}, position {len(in_chain) // 2} of {len(in_chain)}: SI left open")
    return 0


BENCH = """// Scan shift bench, written by scripts/sim/scan_chains.py

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = {cycles};
  localparam real SCAN_PERIOD = 10.0;

  int length [CHAINS] = '{{{lengths}}};
  logic invert [CHAINS] = '{{{inverts}}};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_bits [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int cycle = 0;
  int failed = 0;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  {top} u_dut (
{connections}
  );

  // draw the next bit of each chain's pattern and drive it between edges
  always @(negedge scan_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = state[c] ^ (state[c] << 13);
      state[c] = state[c] ^ (state[c] >> 17);
      state[c] = state[c] ^ (state[c] << 5);
      if (cycle < CYCLES) begin
        in_bits[c][cycle] = state[c][7];
        scan_in[c] <= state[c][7];
      end
    end
  end

  // The bit driven before edge t is seen at scan_out at edge t + length.
  // Bits are driven from edge 1 on.
  always @(posedge scan_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle > length[c] && cycle <= length[c] + PATTERN) begin
        if ($isunknown(scan_out[c])) begin
          unknown[c]++;
          if (first_bad[c] < 0) first_bad[c] = cycle;
        end else if (scan_out[c] !== (in_bits[c][cycle - length[c]] ^ invert[c])) begin
          mismatches[c]++;
          if (first_bad[c] < 0) first_bad[c] = cycle;
        end
      end
    end
    cycle++;
    if (cycle % 500 == 0) begin
      $display("scan_shift: %0d of %0d shift cycles", cycle, CYCLES);
      $fflush();
    end
  end

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1234_5678 + 32'h9E37_79B9 * (c + 1);
      mismatches[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end
    $display("scan_shift: test_mode and scan_en high, scan_clk at %0.1f ns, %0d chains, %0d cycles", SCAN_PERIOD, CHAINS, CYCLES);
    wait (cycle == CYCLES);
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && unknown[c] == 0) begin
        $display("scan_shift: chain %0d shifted %0d bits through %0d flip-flops, %s", c, PATTERN, length[c],
                 invert[c] ? "inverted" : "as sent");
      end else begin
        failed++;
        $display("scan_shift: ERROR chain %0d: %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 c, mismatches[c], unknown[c], PATTERN, first_bad[c]);
      end
    end
    if (failed == 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
"""


def command_bench(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    count = len(chains)
    lengths = [chain.get("length", 0) for chain in chains]
    inverts = [chain.get("invert", 0) for chain in chains]
    cycles = max(lengths) + args.pattern + 2
    connections = []
    for port in traced["inputs"]:
        name = port["name"]
        if name == "scan_clk" or name in args.scan_clock:
            value = "scan_clk"
        elif name == "scan_in":
            value = "scan_in"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    connections.append("    .scan_out(scan_out)")
    text = BENCH.format(chains=count, pattern=args.pattern, cycles=cycles, top=traced["top"],
                        lengths=", ".join(str(length) for length in lengths),
                        inverts=", ".join(f"1'b{bit}" for bit in inverts),
                        connections=",\n".join(connections))
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--models", action="append", required=True)
    trace.add_argument("--out", required=True)
    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--flops", required=True)
    breaker.add_argument("--chain", type=int, required=True)
    breaker.add_argument("--out", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--pattern", type=int, default=200)
    bench.add_argument("--scan-clock", action="append", default=[],
                       help="input that carries scan_clk in shift because its test multiplexer is outside")
    bench.add_argument("--out", required=True)
    args = parser.parse_args()
    handler = {"trace": command_trace, "break": command_break, "bench": command_bench}[args.command]
    try:
        return handler(args)
    except (SyntaxError, KeyError, OSError) as error:
        print(f"scan_shift: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
