import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gates"))
import gate_bist as gates  # noqa: E402

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


# NETLIST
def statements(text):
    # Instance statements of one module: master, name, {pin: net}, span of the pin list.
    found = []
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text,
                             re.M | re.S):
        if match.group(1) in gates.KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        found.append((gates.plain(match.group(1)), gates.plain(match.group(2)), pins, match.span(3)))
    return found


# PREPARE
def prepare(args):
    texts = {path: gates.ATTRIBUTE.sub("", gates.read(path)) for path in [args.netlist] + args.partition}
    defined_here = {}
    for path, text in texts.items():
        for name in gates.modules(text):
            if name in defined_here:
                raise gates.GateError(f"{path} and {defined_here[name]} both define {name}")
            defined_here[name] = path
    top_modules = gates.modules(texts[args.netlist])
    if args.top not in top_modules:
        raise gates.GateError(f"{args.netlist} has no module {args.top}")

    if args.partition:
        if gates.PARTITION not in defined_here:
            raise gates.GateError(f"{args.partition[0]} has no module {gates.PARTITION}")
        placed = {name: master for master, name in gates.instances(top_modules[args.top])}
        for name in gates.PARTITION_INSTANCES:
            if placed.get(name) != gates.PARTITION:
                raise gates.GateError(f"{args.top} has no {gates.PARTITION} {name}")
        count = sum(master == gates.PARTITION for master in placed.values())
        if count != len(gates.PARTITION_INSTANCES):
            raise gates.GateError(f"{args.top} holds {count} {gates.PARTITION} instances")

    # Models
    defined = set(defined_here)
    for library in args.library:
        defined |= set(gates.modules(gates.read(library)))
    masters = {}
    for text in texts.values():
        for body in gates.modules(text).values():
            for master, _ in gates.instances(body):
                masters[master] = masters.get(master, 0) + 1
    extra, missing = [], []
    for master in sorted(masters):
        if master in defined:
            continue
        if gates.CLOCK_GATE.match(master):
            extra.append(gates.CLOCK_GATE_MODEL.format(name=master))
        elif gates.PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise gates.GateError(f"no simulation model for {', '.join(missing)}")
    with open(args.extra, "w") as handle:
        handle.write("\n".join(extra))
    flops = sum(count for master, count in masters.items() if re.match(r"S?DFF|ASYNC_DFF|SDF", master))
    print(f"netlists: {sum(masters.values())} cells of {len(masters)} masters, {flops} of them flops, "
          f"each module counted once; {len(extra)} models written")


# RESET REMOVAL
# The first gate before each flop's D pin, past buffers and inverters, has exactly one input that the reset register reaches
# through buffers and inverters. That input is tied to the value it has out of reset, so
# the flop never takes its reset value.
def unreset(args):
    text = gates.read(args.netlist)
    body = gates.modules(text).get(args.module)
    if body is None:
        raise gates.GateError(f"{args.netlist} has no module {args.module}")
    offset = text.index(body)
    cells = statements(body)
    by_name = {name: (master, pins, span) for master, name, pins, span in cells}
    drivers = {}
    for master, name, pins, _ in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name, pins)

    def reset_value(net):
        # Value of the net out of reset if only buffers and inverters lie between it and
        # the reset register's inverted output, else None.
        inversions = 0
        while net in drivers:
            master, name, pins = drivers[net]
            register = name == args.reset_register or name.startswith(args.reset_register + "_clone")
            if register and pins.get("QN") == net:
                return inversions % 2
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            else:
                return None
        return None

    ties = {}
    for instance in args.instance:
        if instance not in by_name:
            raise gates.GateError(f"{args.module} has no instance {instance}")
        flop_pins = by_name[instance][1]
        if "D" not in flop_pins or flop_pins["D"] not in drivers:
            raise gates.GateError(f"{instance} has no driven D pin")
        gate_master, gate_name, gate_pins = drivers[flop_pins["D"]]
        while (BUFFER.match(gate_master) or INVERTER.match(gate_master)) and gate_pins.get("A") in drivers:
            gate_master, gate_name, gate_pins = drivers[gate_pins["A"]]
        found = [(pin, net, reset_value(net)) for pin, net in gate_pins.items() if pin not in OUTPUT_PINS]
        found = [(pin, net, value) for pin, net, value in found if value is not None]
        if len(found) != 1:
            raise gates.GateError(f"{gate_name} ({gate_master}) before {instance} has {len(found)} "
                                  f"inputs from {args.reset_register}, not one")
        ties[gate_name] = found[0]
        pin, net, value = found[0]
        print(f"unreset: {instance}, {gate_name} ({gate_master}) pin {pin} ({net}) tied to {value}")

    # From the last pin list back, so that the offsets of the others stay valid.
    for gate_name in sorted(ties, key=lambda name: by_name[name][2][0], reverse=True):
        pin, net, value = ties[gate_name]
        start, end = by_name[gate_name][2]
        changed, count = re.subn(r"\.\s*" + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)",
                                 f".{pin}(1'b{value})", body[start:end])
        if count != 1:
            raise gates.GateError(f"cannot tie {gate_name} pin {pin}")
        text = text[:offset + start] + changed + text[offset + end:]
    with open(args.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--partition", action="append", default=[])
    command.add_argument("--library", action="append", default=[])
    command.add_argument("--extra", required=True)

    command = commands.add_parser("unreset")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", default=gates.PARTITION)
    command.add_argument("--instance", action="append", required=True)
    command.add_argument("--reset-register", default="rst_n$_DFF_P_")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            unreset(args)
    except gates.GateError as error:
        print(f"error: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
