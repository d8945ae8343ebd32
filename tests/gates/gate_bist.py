import argparse
import re
import sys

CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always",
            "initial", "begin", "end", "if", "else", "case", "endcase", "for", "supply0", "supply1"}
PARTITION = "attn_partition"
PARTITION_INSTANCES = [f"g_partition[{index}].u_partition" for index in range(4)]


class GateError(Exception):
    pass


# NETLIST SCAN
# Module headers, port declarations and instance statements are matched by pattern, which
# covers the Verilog that Yosys and OpenROAD write. Attributes are dropped first.
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;#]", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*);", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise GateError(f"cannot read {path}: {error.strerror}")


def modules(text):
    found = {}
    starts = [(match.start(), plain(match.group(1))) for match in MODULE.finditer(text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        found[name] = text[start:end]
    return found


def ports(body):
    found = []
    for direction, high, low, names in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            found.append((direction, plain(name.strip()), width))
    return found


def instances(body):
    return [(plain(master), plain(name)) for master, name in INSTANCE.findall(body)
            if master not in KEYWORDS]


# PREPARE
def bench_ports(path, top):
    text = read(path)
    match = re.search(rf"^\s*{top}\s+dut\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise GateError(f"{path} has no {top} dut instance")
    return re.findall(r"\.(\w+)\s*\(", match.group(1))


def prepare(args):
    top_text = ATTRIBUTE.sub("", read(args.netlist))
    partition_text = ATTRIBUTE.sub("", read(args.partition_netlist))
    top_modules, partition_modules = modules(top_text), modules(partition_text)
    if args.top not in top_modules:
        raise GateError(f"{args.netlist} has no module {args.top}")
    if PARTITION not in partition_modules:
        raise GateError(f"{args.partition_netlist} has no module {PARTITION}")
    shared = set(top_modules) & set(partition_modules)
    if shared:
        raise GateError(f"both netlists define {', '.join(sorted(shared))}")

    # Partition instances
    placed = {name: master for master, name in instances(top_modules[args.top])}
    for name in PARTITION_INSTANCES:
        if placed.get(name) != PARTITION:
            raise GateError(f"{args.top} has no {PARTITION} {name}")
    count = sum(master == PARTITION for master in placed.values())
    if count != len(PARTITION_INSTANCES):
        raise GateError(f"{args.top} holds {count} {PARTITION} instances")

    # Models
    defined = set(top_modules) | set(partition_modules)
    for library in args.library:
        defined |= set(modules(read(library)))
    masters = {}
    for body in list(top_modules.values()) + list(partition_modules.values()):
        for master, _ in instances(body):
            masters[master] = masters.get(master, 0) + 1
    extra, missing = [], []
    for master in sorted(masters):
        if master in defined:
            continue
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise GateError(f"no simulation model for {', '.join(missing)}")
    with open(f"{args.out}/cells_extra.v", "w") as handle:
        handle.write("\n".join(extra))

    # Ports that the bench leaves open are held at 0 in a wrapper.
    netlist_ports = ports(top_modules[args.top])
    driven = bench_ports(args.bench, args.top)
    names = {name for _, name, _ in netlist_ports}
    absent = [name for name in driven if name not in names]
    if absent:
        raise GateError(f"{args.top} netlist has no port {', '.join(absent)}")
    held = [(direction, name, width) for direction, name, width in netlist_ports if name not in driven]
    for direction, name, width in held:
        if direction != "input":
            raise GateError(f"{args.top} netlist has {direction} {name} that the bench does not connect")
    top_path = f"{args.out}/top.v"
    if held:
        inner = f"{args.top}_netlist"
        text = re.sub(rf"^(\s*module\s+){args.top}(\s*\()", rf"\g<1>{inner}\2", read(args.netlist),
                      count=1, flags=re.M)
        text += wrapper(args.top, inner, netlist_ports, held)
        for _, name, width in held:
            print(f"held at 0: {name} ({width} bits)")
    else:
        text = read(args.netlist)
    with open(top_path, "w") as handle:
        handle.write(text)

    def logic(body):
        return sum(not PHYSICAL.match(master) for master, _ in instances(body))

    own = logic(top_modules[args.top]) - count
    inside = logic(partition_modules[PARTITION])
    print(f"netlists: {own} cells in {args.top}, {inside} in {PARTITION}, "
          f"{own + 4 * inside} in the flat design (tap, fill and decap cells left out)")
    print(f"models: {len(extra)} written for {', '.join(sorted(m for m in masters if m not in defined))}")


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


def wrapper(top, inner, netlist_ports, held):
    lines = ["", f"module {top} ("]
    kept = [(direction, name, width) for direction, name, width in netlist_ports
            if (direction, name, width) not in held]
    declarations = []
    for direction, name, width in kept:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {vector}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", "", f"  {inner} netlist ("]
    connections = [f"    .{name}({name})" for _, name, _ in kept]
    connections += [f"    .{name}({width}'d0)" for _, name, width in held]
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    return "\n".join(lines)


# STUCK BIT
# One bit of a macro's read data is cut from its net, and the net is tied to the stuck value.
def stuck(args):
    text = read(args.netlist)
    module_text = modules(text).get(args.module)
    if module_text is None:
        raise GateError(f"{args.netlist} has no module {args.module}")
    offset = text.index(module_text)
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+" + re.escape(escaped(args.instance)) + r"\s*\(", re.M)
    match = pattern.search(module_text)
    if not match:
        raise GateError(f"{args.module} has no instance {args.instance}")
    statement_end = module_text.index(";", match.end())
    pin = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\(\s*\{(.*?)\}\s*\)", re.S)
    connection = pin.search(module_text, match.end(), statement_end)
    if not connection:
        raise GateError(f"{args.instance} pin {args.pin} is not connected to a concatenation")
    bits = split_concatenation(connection.group(1))
    if not 0 <= args.bit < len(bits):
        raise GateError(f"{args.instance} pin {args.pin} has {len(bits)} bits, no bit {args.bit}")
    net = bits[len(bits) - 1 - args.bit].strip()
    opened = "gate_bist_open"
    bits[len(bits) - 1 - args.bit] = f" {opened} "

    header_end = offset + re.search(r"\)\s*;", module_text).end()
    start, end = offset + connection.start(1), offset + connection.end(1)
    endmodule = re.compile(r"^[ \t]*endmodule\b", re.M).search(text, end).start()
    text = (text[:header_end] + f"\n  wire {opened};" + text[header_end:start] + ",".join(bits)
            + text[end:endmodule] + f"  assign {net} = 1'b{args.value};\n" + text[endmodule:])
    open(args.out, "w").write(text)
    print(f"stuck: {args.instance} {args.pin}[{args.bit}] ({net}) at {args.value}")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name


def split_concatenation(body):
    parts, depth, current = [], 0, ""
    for character in body:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


# LOG CHECK
def check(args):
    text = read(args.log)
    failed = re.findall(r"^CHECK FAILED.*$", text, re.M)

    # Failed checks are grouped by their message with the numbers and hex values taken out.
    kinds = {}
    for line in failed:
        message = line.split("): ", 1)[-1]
        kind = re.sub(r"\b(?:[0-9a-fA-FxXzZ]*[0-9][0-9a-fA-FxXzZ]*|[0-9a-fA-FxXzZ]{4,})\b", "N", message)
        kinds.setdefault(kind, []).append(line)
    for kind, lines in kinds.items():
        print(lines[0])
        if len(lines) > 1:
            print(f"  and {len(lines) - 1} more like it")
    figures = re.findall(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if figures:
        print(f"FIGURE mbist_cycles {figures[0]}")
    print(verdict.group(0) if verdict else "no bench verdict in the log")
    if not verdict:
        return 2
    if passed and not failed and len(figures) == 1 and int(figures[0]) < args.limit:
        return 0
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--partition-netlist", required=True)
    command.add_argument("--top", default="attn_slice")
    command.add_argument("--bench", required=True)
    command.add_argument("--library", action="append", default=[])
    command.add_argument("--out", required=True)

    command = commands.add_parser("stuck")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", default=PARTITION)
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--value", choices=("0", "1"), required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--log", required=True)
    command.add_argument("--limit", type=int, default=50000)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        elif args.command == "stuck":
            stuck(args)
        else:
            return check(args)
    except GateError as error:
        print(f"error: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
