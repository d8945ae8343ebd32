import argparse
import json
import random
import re
import sys

SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
LOADS = 32  # snapshots of every flop at the end of the shift
MARGIN = 64  # pattern bits beyond the longest chain


class ScanError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes. Anything outside that subset is an error.
TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;:.=])",
    re.S,
)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "skip":
            yield match.lastgroup, match.group(), match.start(), match.end()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ScanError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (direction, name, width)
        self.instances = {}  # name -> (master, {pin: (text, start, end)})
        self.spans = {}  # instance name -> (start, end) of its statement
        self.assigns = []  # (left, right) text
        self.span = (0, 0)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    modules = {}
    index = 0

    def line_of(at):
        return text.count("\n", 0, stream[min(at, len(stream) - 1)][2]) + 1

    def fail(at, message):
        raise ScanError(f"{path}:{line_of(at)}: {message}")

    def expect(at, value):
        if at >= len(stream) or stream[at][1] != value:
            fail(at, f"expected {value!r}")
        return at + 1

    def statement(at):
        first = at
        while at < len(stream) and stream[at][1] != ";":
            at += 1
        return expect(at, ";"), text[stream[first][2]:stream[at][2]]

    while index < len(stream):
        if stream[index][1] != "module":
            fail(index, f"unexpected {stream[index][1]!r}")
        module = Module(plain(stream[index + 1][1]))
        module_start = stream[index][2]
        index = expect(index + 2, "(")
        while stream[index][1] != ")":
            index += 1
        index = expect(index + 1, ";")

        while True:
            if index >= len(stream):
                fail(index, f"module {module.name} has no endmodule")
            word = stream[index][1]
            if word == "endmodule":
                module.span = (module_start, stream[index][3])
                index += 1
                break
            if word in ("input", "output", "inout", "wire"):
                width = 1
                index += 1
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    width = abs(high - low) + 1
                    index = expect(index + 4, "]")
                while True:
                    if stream[index][0] != "name":
                        fail(index, "expected a name")
                    if word != "wire":
                        module.ports.append((word, plain(stream[index][1]), width))
                    index += 1
                    if stream[index][1] == ";":
                        break
                    index = expect(index, ",")
                index += 1
            elif word == "assign":
                index, body = statement(index + 1)
                left, _, right = body.partition("=")
                module.assigns.append((left, right))
            elif stream[index][0] == "name" and stream[index + 1][0] == "name":
                master, name = plain(word), plain(stream[index + 1][1])
                instance_start = stream[index][2]
                index = expect(index + 2, "(")
                pins = {}
                while stream[index][1] != ")":
                    index = expect(index, ".")
                    pin = plain(stream[index][1])
                    index = expect(index + 1, "(")
                    depth, first = 1, index
                    while depth:
                        depth += {"(": 1, ")": -1}.get(stream[index][1], 0)
                        index += 1
                    last = index - 1
                    start = stream[first][2] if first < last else stream[last][2]
                    end = stream[last][2]
                    pins[pin] = (text[start:end], start, end)
                    if stream[index][1] == ",":
                        index += 1
                index = expect(index + 1, ";")
                if name in module.instances:
                    fail(index, f"instance {name} appears twice")
                module.instances[name] = (master, pins)
                module.spans[name] = (instance_start, stream[index - 1][3])
            else:
                fail(index, f"unexpected {word!r}")
        modules[module.name] = module
    return text, modules


# CHAIN LISTS
def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
        if not match:
            raise ScanError(f"{path}:{number}: unparsed line {line!r}")
        chain, position, name = int(match[1]), int(match[2]), match[3].replace("\\", "")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append(name)
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[chain] for chain in range(len(chains))]


def check_list(module, chains, path):
    listed = set()
    for chain, flops in enumerate(chains):
        for name in flops:
            if name in listed:
                raise ScanError(f"{path}: {name} is listed twice")
            listed.add(name)
            if name not in module.instances:
                raise ScanError(f"{path}: chain {chain} flop {name} is not in {module.name}")
            master = module.instances[name][0]
            if not SCAN_FLOP.match(master):
                raise ScanError(f"{path}: chain {chain} flop {name} is a {master}")
    # A register copy made by layout (flow/clone_resets.tcl names it after its register,
    # with _clone and a number) shifts beside that register and is not a stage.
    copies = 0
    for name, (master, pins) in module.instances.items():
        if SCAN_FLOP.match(master) and name not in listed:
            if re.sub(r"_clone\d+$", "", name) in listed:
                copies += 1
                continue
            raise ScanError(f"{module.name}: scan flop {name} is in no chain of {path}")
    if copies:
        print(f"{module.name}: {copies} register copies shift beside a listed flop and are not checked")


def port_width(module, name):
    for _, port, width in module.ports:
        if port == name:
            return width
    raise ScanError(f"{module.name} has no port {name}")


# SHIFT CONE
# Only the fan-in of the scan outputs and of the SI, SE and CLK pins of the scan flops can
# change a shift, so the rest of the netlist is left out to keep the run short. The D pins
# are then open, and a scan flop whose SE is not 1 loads an unknown value. A cell missing
# from the cone can therefore only make the run fail.
def nets(expression):
    found = []
    stream = list(tokens(expression, "connection"))
    for at, (kind, value, _, _) in enumerate(stream):
        if kind != "name":
            continue
        index = ""
        if at + 3 < len(stream) and stream[at + 1][1] == "[" and stream[at + 3][1] == "]":
            index = stream[at + 2][1]
        found.append((plain(value), index))
    return found


def pin_directions(paths, modules):
    directions = {}
    for path in paths:
        for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", open(path).read(), re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?([^;]*);",
                                               body, re.M):
                for pin in names.split(","):
                    pins[plain(pin.strip())] = direction
            directions[name] = pins
    for module in modules.values():
        directions[module.name] = {name: direction for direction, name, _ in module.ports}
    return directions


def shift_cone(module, directions, used):
    drivers = {}
    for name, (master, pins) in module.instances.items():
        for pin, (expression, _, _) in pins.items():
            if directions[master].get(pin) == "output":
                for base, index in nets(expression):
                    drivers.setdefault(base, []).append((index, name, None))
    for left, right in module.assigns:
        for base, index in nets(left):
            drivers.setdefault(base, []).append((index, None, right))
    inputs = {name for direction, name, _ in module.ports if direction == "input"}

    kept, reached, work = set(), set(), [("scan_out", "")]
    for name, (master, pins) in module.instances.items():
        if SCAN_FLOP.match(master):
            kept.add(name)
            for pin in ("SI", "SE", "CLK"):
                work += nets(pins[pin][0]) if pin in pins else []
    seen = set()
    while work:
        base, index = work.pop()
        if (base, index) in seen:
            continue
        seen.add((base, index))
        if base in inputs:
            reached.add(base)
            continue
        for driven, instance, right in drivers.get(base, []):
            if index and driven and index != driven:
                continue
            if right is not None:
                work += nets(right)
                continue
            if instance in kept:
                continue
            kept.add(instance)
            master, pins = module.instances[instance]
            for pin, (expression, _, _) in pins.items():
                if directions[master].get(pin) == "input" and pin in used.get(master, [pin]):
                    work += nets(expression)
    return kept, reached


def module_text(text, module, kept):
    start, end = module.span
    pieces, position = [], start
    for name, (first, last) in sorted(module.spans.items(), key=lambda item: item[1][0]):
        if kept is None or name in kept:
            continue
        pieces.append(text[position:first])
        position = last
    pieces.append(text[position:end])
    return "".join(pieces) + "\n"


# BENCH
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_models(modules, libraries):
    defined = set(modules)
    for library in libraries:
        defined |= set(re.findall(r"^module\s+(\S+?)\s*\(", open(library).read(), re.M))
    extra = []
    for master in sorted({m for module in modules.values() for m, _ in module.instances.values()}):
        if master in defined:
            continue
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise ScanError(f"no simulation model for {master}")
    return "\n".join(extra)


def build(args):
    text, modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise ScanError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    chains = read_chains(args.chains)
    check_list(top, chains, args.chains)
    paths = [["dut." + escaped(name) for name in flops] for flops in chains]

    # The slice's chain k runs through chain k mod 8 of two partitions and then its own segment.
    if args.partition_netlist:
        partition_text, partition_modules = read_netlist(args.partition_netlist)
        partition = partition_modules.get(args.partition_module)
        if partition is None:
            raise ScanError(f"{args.partition_netlist} has no module {args.partition_module}")
        modules.update(partition_modules)
        lanes = read_chains(args.partition_chains)
        check_list(partition, lanes, args.partition_chains)
        for chain in range(len(chains)):
            head_flops = []
            head_paths = []
            for instance in (2 * (chain // len(lanes)), 2 * (chain // len(lanes)) + 1):
                name = args.partition_instance.format(instance)
                if top.instances.get(name, ("",))[0] != args.partition_module:
                    raise ScanError(f"{args.top} has no {args.partition_module} {name}")
                head_flops += [f"{name}/{flop}" for flop in lanes[chain % len(lanes)]]
                head_paths += [f"dut.{escaped(name)}.{escaped(flop)}" for flop in lanes[chain % len(lanes)]]
            chains[chain] = head_flops + chains[chain]
            paths[chain] = head_paths + paths[chain]

    count = len(chains)
    if port_width(top, "scan_in") != count or port_width(top, "scan_out") != count:
        raise ScanError(f"{args.top} has {port_width(top, 'scan_in')} scan inputs for {count} chains")
    longest = max(len(flops) for flops in chains)
    pattern_bits = longest + MARGIN
    cycles = pattern_bits + longest

    # Adjacent flops that trade places are seen only where the pattern does not alternate.
    rng = random.Random(args.seed)
    pattern = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    for chain, bits in enumerate(pattern):
        run = longest_alternation(bits[cycles - LOADS - longest:])
        if run > LOADS:
            raise ScanError(f"seed {args.seed}: chain {chain} pattern alternates for {run} bits")
    with open(f"{args.out}/pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(count))) + "\n")

    with open(f"{args.out}/models.v", "w") as handle:
        handle.write(cell_models(modules, args.library))

    used, kept = {}, {}
    if not args.full:
        directions = pin_directions(args.library + [f"{args.out}/models.v"], modules)
        if args.partition_netlist:
            kept[partition.name], used[partition.name] = shift_cone(partition, directions, {})
        kept[top.name], _ = shift_cone(top, directions, used)
    with open(f"{args.out}/dut.v", "w") as handle:
        for module in modules.values():
            source = partition_text if args.partition_netlist and module.name in partition_modules else text
            handle.write(module_text(source, module, kept.get(module.name)))
    total = sum(len(module.instances) for module in modules.values())
    if kept:
        print(f"shift cone: {sum(map(len, kept.values()))} of {total} cells")

    with open(f"{args.out}/scan_tb.sv", "w") as handle:
        handle.write(bench(top, args, paths, cycles))

    plan = {"top": args.top, "cycles": cycles, "loads": LOADS, "chains": chains}
    with open(f"{args.out}/plan.json", "w") as handle:
        json.dump(plan, handle)
    print(f"bench: {count} chains, {sum(map(len, chains))} flops, longest {longest}, {cycles} cycles")


def longest_alternation(bits):
    best = run = 1
    for before, after in zip(bits, bits[1:]):
        run = run + 1 if before != after else 1
        best = max(best, run)
    return best


def bench(top, args, paths, cycles):
    count = len(paths)
    held = {"test_mode": "1'b1", "scan_en": "1'b1"}
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]

    # PORTS
    for direction, name, width in top.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif direction == "input":
            value = held.get(name, "1'b0" if width == 1 else "'0")
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            raise ScanError(f"{top.name} port {name} is {direction}")
    for name in [args.clock, "test_mode", "scan_en"] + args.reset:
        port_width(top, name)
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in top.ports)
    lines += ["", f"  {top.name} dut (", connections, "  );", ""]

    # CHAIN STATE
    for chain, flops in enumerate(paths):
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{")
        lines.append(",\n".join(f"    {path}.QN" for path in flops))
        lines.append("  };")
    lines.append("")

    # SHIFT
    # Bits go in while the clock is low and are read 4 ns after the rising edge.
    half = args.period / 2
    lines += [
        f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer log, cycle;",
        "",
        "  initial begin",
        f'    $readmemb("{args.out}/pattern.txt", pattern);',
        f'    log = $fopen("{args.out}/shift.log", "w");',
    ]
    for name in args.reset:
        lines.append(f"    {name} = 1'b0;")
    lines += [f"    repeat (4) begin #{half} {args.clock} = 1'b1; #{half} {args.clock} = 1'b0; end"]
    for name in args.reset:
        lines.append(f"    {name} = 1'b1;")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        f"      #{half - 1} {args.clock} = 1'b1;",
        f"      #{half - 1}",
        '      $fwrite(log, "out %0d %b\\n", cycle, scan_out);',
        f"      if (cycle >= {cycles - LOADS}) begin",
    ]
    for chain in range(count):
        lines.append(f'        $fwrite(log, "load %0d {chain} %b\\n", cycle, chain_{chain});')
    lines += [
        "      end",
        f"      #1 {args.clock} = 1'b0;",
        "    end",
        '    $fwrite(log, "done %0d\\n", cycle);',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# CHECK
def check(args):
    plan = json.load(open(args.plan))
    chains, cycles = plan["chains"], plan["cycles"]
    count = len(chains)
    rows = [line.strip() for line in open(args.pattern)]
    if len(rows) != cycles or any(not re.fullmatch(f"[01]{{{count}}}", row) for row in rows):
        raise ScanError(f"{args.pattern} does not hold {cycles} patterns of {count} bits")
    pattern = ["".join(row[count - 1 - chain] for row in rows) for chain in range(count)]

    outputs = {}
    loads = {}
    done = None
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read {args.log}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        out = re.fullmatch(r"out (\d+) ([01xz]+)", line)
        load = re.fullmatch(r"load (\d+) (\d+) ([01xz]+)", line)
        end = re.fullmatch(r"done (\d+)", line)
        if out and len(out[2]) == count:
            outputs[int(out[1])] = out[2]
        elif load and int(load[2]) < count and len(load[3]) == len(chains[int(load[2])]):
            loads[(int(load[1]), int(load[2]))] = load[3]
        elif end:
            done = int(end[1])
        else:
            raise ScanError(f"{args.log}:{number}: unparsed line {line[:60]!r}")
    if done != cycles or sorted(outputs) != list(range(cycles)):
        raise ScanError(f"{args.log}: the shift stopped before {cycles} cycles")
    load_cycles = range(cycles - plan["loads"], cycles)
    if len(loads) != count * len(load_cycles):
        raise ScanError(f"{args.log}: {len(loads)} chain loads, expected {count * len(load_cycles)}")

    failed = 0
    for chain, flops in enumerate(chains):
        length = len(flops)
        stream = "".join(outputs[cycle][count - 1 - chain] for cycle in range(cycles))
        inverted = length % 2 == 1
        source = pattern[chain]
        flipped = source.translate(str.maketrans("01", "10"))

        # Scan out after exactly the chain's length, with the chain's inversion
        expected = (flipped if inverted else source)[:cycles - length + 1]
        received = stream[length - 1:]
        stream_good = sum(a == b for a, b in zip(expected, received))
        latency = "no stream out"
        for delay in range(1, cycles - MARGIN):
            tail = stream[delay - 1:]
            if tail == source[:len(tail)]:
                latency = f"out after {delay} cycles, not inverted"
                break
            if tail == flipped[:len(tail)]:
                latency = f"out after {delay} cycles, inverted"
                break

        # Every flop holds the bit that its position predicts
        wrong = []
        load_good = 0
        for position in range(length):
            bits = "".join(loads[(cycle, chain)][position] for cycle in load_cycles)
            want = predicted(source, position, load_cycles)
            load_good += sum(a == b for a, b in zip(bits, want))
            if bits != want:
                wrong.append((position, bits))

        good = stream_good == len(expected) and not wrong
        failed += not good
        print(f"chain {chain}: {length} flops, {latency}, stream {stream_good}/{len(expected)}, "
              f"loads {load_good}/{length * len(load_cycles)}: {'PASS' if good else 'FAIL'}")
        for position, bits in wrong[:4]:
            held = [other for other in range(length)
                    if predicted(source, other, load_cycles) == bits]
            if "x" in bits or "z" in bits:
                where = "unknown bits"
            elif held:
                where = f"the bits of position {held[0]}"
            else:
                where = "the bits of no position"
            print(f"  position {position} {flops[position]} holds {where}")
        if len(wrong) > 4:
            print(f"  and {len(wrong) - 4} more flops")

    print(f"{count - failed} passed, {failed} failed")
    return failed


def predicted(source, position, load_cycles):
    flip = (position + 1) % 2
    return "".join(str(int(source[cycle - position]) ^ flip) for cycle in load_cycles)


# MUTANTS
def mutate(args):
    text, modules = read_netlist(args.netlist)
    module = modules[args.top]
    chains = read_chains(args.chains)
    chain, position = map(int, (args.cut or args.swap).split(":"))
    flops = chains[chain]

    def si(name):
        _, pins = module.instances[name]
        if "SI" not in pins:
            raise ScanError(f"{name} has no SI connection")
        return pins["SI"]

    edits = []
    if args.cut:
        _, start, end = si(flops[position])
        edits.append((start, end, ""))
        print(f"cut: chain {chain} SI of {flops[position]} left open")
    else:
        if position + 2 >= len(flops):
            raise ScanError(f"chain {chain} has no flop after position {position + 1}")
        first, second, third = (si(flops[position + offset]) for offset in range(3))
        edits += [(first[1], first[2], third[0]), (second[1], second[2], first[0]),
                  (third[1], third[2], second[0])]
        print(f"swap: chain {chain} positions {position} and {position + 1} "
              f"({flops[position]}, {flops[position + 1]})")

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    open(args.out, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bench")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--library", action="append", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--clock", default="core_clk")
    command.add_argument("--period", type=float, default=10.0)
    command.add_argument("--reset", action="append", default=[])
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    command.add_argument("--partition-netlist")
    command.add_argument("--partition-chains")
    command.add_argument("--partition-module", default="attn_partition")
    command.add_argument("--partition-instance", default="g_partition[{}].u_partition")

    command = commands.add_parser("check")
    command.add_argument("--plan", required=True)
    command.add_argument("--pattern", required=True)
    command.add_argument("--log", required=True)

    command = commands.add_parser("mutate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    group = command.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", metavar="CHAIN:POSITION")
    group.add_argument("--swap", metavar="CHAIN:POSITION")

    args = parser.parse_args()
    try:
        if args.command == "bench":
            if bool(args.partition_netlist) != bool(args.partition_chains):
                raise ScanError("the partition netlist and chain list go together")
            build(args)
        elif args.command == "check":
            return 1 if check(args) else 0
        else:
            mutate(args)
    except ScanError as error:
        print(f"error: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
