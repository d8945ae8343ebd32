#!/usr/bin/env python3
import argparse
import json
import re
import sys

MACROS = {
    # type: read enable, read address, write enable, write address, write data, clocks, read data
    "fakeram_256x128": ("ce_in", "addr_in", "ce_in&we_in", "addr_in", "wd_in", ["clk"], "rd_out"),
    "fakeram7_128x64": ("ce_in", "addr_in", "ce_in&we_in", "addr_in", "wd_in", ["clk"], "rd_out"),
    "fakeregfile_64x64": ("ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in&wmask_in",
                          ["wclk", "rclk"], "rdata_out"),
}
GATE_CELL = "ICGx1_ASAP7_75t_R"
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


class Copy:
    def __init__(self, module, clock):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.next_bit = 1 + max(
            bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        if clock not in self.ports:
            fail(f"no clock port {clock}")
        self.clock = self.ports[clock]["bits"][0]
        self.macros = {}
        self.flops = {}

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def add_port(self, name, direction, bits):
        if name in self.ports:
            fail(f"port {name} exists")
        self.ports[name] = {"direction": direction, "bits": bits}

    def add_cell(self, name, kind, parameters, directions, connections):
        self.cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    # CLOCK GATES
    # A flop behind a gate cell takes its edge only when ENA or SE was high before it,
    # so it becomes a flop on the gate's own clock with that enable.
    def open_gates(self):
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == GATE_CELL}
        for name, gate in gates.items():
            connections = gate["connections"]
            gated = connections["GCLK"][0]
            enable = self.bits(1)
            self.add_cell(f"$gate_enable${name}", "$or",
                          {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                          {"A": "input", "B": "input", "Y": "output"},
                          {"A": connections["ENA"], "B": connections["SE"], "Y": enable})
            for cell_name, cell in list(self.cells.items()):
                if cell["type"] in FLOP_TYPES and cell["connections"]["CLK"] == [gated]:
                    self.add_enable(cell_name, cell, enable[0])
                    cell["connections"]["CLK"] = connections["CLK"]
                elif cell_name != name and any(
                        gated in bits for pin, bits in cell["connections"].items()
                        if cell["port_directions"].get(pin) == "input"):
                    fail(f"gated clock of {name} reaches {cell_name} ({cell['type']})")
            del self.cells[name]

    def add_enable(self, name, cell, enable):
        kind = cell["type"]
        if kind in ("$dff", "$sdff"):
            cell["type"] = "$dffe" if kind == "$dff" else "$sdffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            return
        both = self.bits(1)
        polarity = int(str(cell["parameters"].get("EN_POLARITY", 1)), 2) if isinstance(
            cell["parameters"].get("EN_POLARITY", 1), str) else cell["parameters"].get("EN_POLARITY", 1)
        own = cell["connections"]["EN"]
        if not polarity:
            inverted = self.bits(1)
            self.add_cell(f"$gate_enable_not${name}", "$not",
                          {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                          {"A": "input", "Y": "output"}, {"A": own, "Y": inverted})
            own = inverted
        self.add_cell(f"$gate_enable_and${name}", "$and",
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": own, "B": [enable], "Y": both})
        cell["parameters"]["EN_POLARITY"] = 1
        cell["connections"]["EN"] = both

    # MACROS
    # Every macro pin becomes a port of the copy, and the miter models the macro.
    def cut_macros(self):
        for name, cell in sorted(self.cells.items()):
            if cell["type"] not in MACROS:
                continue
            clocks = MACROS[cell["type"]][5]
            for pin in clocks:
                if cell["connections"][pin] != [self.clock]:
                    fail(f"macro {name} pin {pin} is not on the clock")
            key = f"proof_m{len(self.macros)}"
            pins = {}
            for pin, bits in cell["connections"].items():
                if pin in clocks:
                    continue
                direction = "output" if cell["port_directions"][pin] == "input" else "input"
                self.add_port(f"{key}_{pin}", direction, bits)
                pins[pin] = len(bits)
            self.macros[name] = (key, cell["type"], pins)
            del self.cells[name]
        for name, cell in self.cells.items():
            if not cell["type"].startswith("$"):
                fail(f"instance {name} of {cell['type']} is left in the copy")

    # START STATE
    # Each flop reads a free value in the first cycle, and both copies share it.
    def free_start(self, first_port):
        first = self.bits(1)
        self.add_port(first_port, "input", first)
        for name, cell in sorted(self.cells.items()):
            kind = cell["type"]
            if "latch" in kind or kind in ("$sr", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
                fail(f"{kind} {name} cannot be modelled")
            if kind not in FLOP_TYPES:
                if "dff" in kind:
                    fail(f"{kind} {name} is not handled")
                continue
            if cell["connections"]["CLK"] != [self.clock]:
                fail(f"flop {name} is not on the clock")
            polarity = cell["parameters"].get("CLK_POLARITY", 1)
            if int(str(polarity), 2 if isinstance(polarity, str) else 10) != 1:
                fail(f"flop {name} takes the falling edge")
            state = cell["connections"]["Q"]
            raw = self.bits(len(state))
            start = self.bits(len(state))
            key = f"proof_s{len(self.flops)}"
            self.add_port(key, "input", start)
            cell["connections"]["Q"] = raw
            self.add_cell(f"$free_start${name}", "$mux", {"WIDTH": len(state)},
                          {"A": "input", "B": "input", "S": "input", "Y": "output"},
                          {"A": raw, "B": start, "S": first, "Y": state})
            self.flops[name] = (key, len(state))


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def harness(gold, gate, clock, reset, active_low, reset_cycles):
    inputs = [(name, len(port["bits"])) for name, port in gold.module["ports"].items()
              if port["direction"] == "input" and not re.fullmatch(r"proof_.*", name)]
    outputs = [(name, len(port["bits"])) for name, port in gold.module["ports"].items()
               if port["direction"] == "output" and not re.fullmatch(r"proof_.*", name)]
    gate_inputs = sorted((name, len(port["bits"])) for name, port in gate.module["ports"].items()
                         if port["direction"] == "input" and not re.fullmatch(r"proof_.*", name))
    gate_outputs = sorted((name, len(port["bits"])) for name, port in gate.module["ports"].items()
                          if port["direction"] == "output" and not re.fullmatch(r"proof_.*", name))
    if sorted(inputs) != gate_inputs or sorted(outputs) != gate_outputs:
        fail("the copies have different ports")
    if sorted(gold.macros) != sorted(gate.macros):
        fail("the copies have different macros")

    lines = ["module miter (", f"  input {escape(clock)},"]
    for name, width in inputs:
        if name not in (clock,):
            label = "proof_reset" if name == reset else name
            lines.append(f"  input [{width - 1}:0] {escape(label)},")
    shared = []
    for name, (key, width) in sorted(gold.flops.items()):
        if name in gate.flops and gate.flops[name][1] == width:
            shared.append(name)
    for name, (key, width) in sorted(gold.flops.items()):
        lines.append(f"  input [{width - 1}:0] gold_{key},")
    for name, (key, width) in sorted(gate.flops.items()):
        if name not in shared:
            lines.append(f"  input [{width - 1}:0] gate_{key},")
    for name, (key, kind, pins) in sorted(gold.macros.items()):
        width = pins[MACROS[kind][6]]
        for label in ("shared", "gold", "gate", "start"):
            lines.append(f"  input [{width - 1}:0] {key}_{label},")
    lines.append("  output bad")
    lines.append(");")
    lines.append("")

    # RESET AND FIRST CYCLE
    # The count stops once the reset is released, so it adds few states.
    lines.append("  reg [3:0] proof_cycle = 4'd0;")
    lines.append("  wire proof_first = proof_cycle == 4'd0;")
    lines.append(f"  always @(posedge {escape(clock)}) if (proof_cycle < 4'd{max(reset_cycles, 1)}) "
                 "proof_cycle <= proof_cycle + 4'd1;")
    if reset:
        held = "1'b0" if active_low else "1'b1"
        lines.append(f"  wire [0:0] {escape(reset)} = proof_cycle < 4'd{reset_cycles} ? {held} : proof_reset;")
    lines.append("")

    # MACRO MODELS
    checks = []
    for name, (key, kind, pins) in sorted(gold.macros.items()):
        read, read_addr, write, write_addr, write_data, _, data = MACROS[kind]
        width = pins[data]
        for side in ("gold", "gate"):
            for pin, pin_width in pins.items():
                if pin != data:
                    lines.append(f"  wire [{pin_width - 1}:0] {side}_{key}_{pin};")
            lines.append(f"  reg [{width - 1}:0] {side}_{key}_held;")
            lines.append(f"  wire [{width - 1}:0] {side}_{key}_{data} = proof_first ? {key}_start : {side}_{key}_held;")
        def expr(side, text):
            return " & ".join(f"{side}_{key}_{part}" for part in text.split("&"))
        # Both copies see the same word when they read the same address, or when both are idle
        # and have done the same reads since the last such read.
        lines.append(f"  wire {key}_same_read = {expr('gold', read)} && {expr('gate', read)} && "
                     f"gold_{key}_{read_addr} == gate_{key}_{read_addr};")
        lines.append(f"  wire {key}_both_idle = !({expr('gold', read)}) && !({expr('gate', read)});")
        lines.append(f"  reg {key}_in_step = 1'b1;")
        lines.append(f"  wire {key}_same_word = {key}_same_read || ({key}_both_idle && {key}_in_step);")
        lines.append(f"  always @(posedge {escape(clock)}) begin")
        lines.append(f"    {key}_in_step <= {key}_same_word;")
        lines.append(f"    gold_{key}_held <= {key}_same_word ? {key}_shared : {key}_gold;")
        lines.append(f"    gate_{key}_held <= {key}_same_word ? {key}_shared : {key}_gate;")
        lines.append("  end")
        lines.append(f"  wire {key}_write_differs = ({expr('gold', write)}) != ({expr('gate', write)}) || "
                     f"(({expr('gold', write)}) && (gold_{key}_{write_addr} != gate_{key}_{write_addr} || "
                     f"({expr('gold', write_data)}) != ({expr('gate', write_data)})));")
        checks.append(f"{key}_write_differs")
        lines.append("")

    # COPIES
    for side, copy in (("gold", gold), ("gate", gate)):
        connections = [f".{escape(clock)}({escape(clock)})"]
        for name, width in inputs:
            if name != clock:
                connections.append(f".{escape(name)}({escape(name)})")
        for index, (name, width) in enumerate(outputs):
            lines.append(f"  wire [{width - 1}:0] {side}_out{index};")
            connections.append(f".{escape(name)}({side}_out{index})")
        connections.append(".proof_first(proof_first)")
        for name, (key, width) in sorted(copy.flops.items()):
            source = "gold_" + gold.flops[name][0] if name in shared else f"gate_{key}"
            connections.append(f".{key}({source})")
        for name, (key, kind, pins) in sorted(copy.macros.items()):
            for pin in pins:
                connections.append(f".{key}_{pin}({side}_{key}_{pin})")
        lines.append(f"  {side} u_{side} (")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
        lines.append("")
    for index, (name, width) in enumerate(outputs):
        checks.append(f"gold_out{index} != gate_out{index}")
    lines.append("  assign bad = " + " ||\n               ".join(checks) + ";")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(shared), len(gold.flops), len(gate.flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset")
    parser.add_argument("--active-low", action="store_true")
    parser.add_argument("--reset-cycles", type=int, default=4, choices=range(1, 16))
    parser.add_argument("--json", required=True)
    parser.add_argument("--verilog", required=True)
    args = parser.parse_args()

    copies = {}
    for side, path in (("gold", args.gold), ("gate", args.gate)):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules")
        copy = Copy(design["modules"][tops[0]], args.clock)
        copy.open_gates()
        copy.cut_macros()
        copy.free_start("proof_first")
        copies[side] = copy

    modules = {}
    for side, copy in copies.items():
        copy.module["attributes"] = {}
        modules[side] = copy.module
    json.dump({"modules": modules}, open(args.json, "w"))
    text, shared, gold_flops, gate_flops = harness(
        copies["gold"], copies["gate"], args.clock, args.reset, args.active_low, args.reset_cycles)
    open(args.verilog, "w").write(text)
    print(f"miter: {gold_flops} flops in gold, {gate_flops} in the mutant, {shared} with a shared start, "
          f"{len(copies['gold'].macros)} macros modelled")


if __name__ == "__main__":
    main()
