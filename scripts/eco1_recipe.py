#!/usr/bin/env python3
"""Gates of metal-only change 1"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
REGISTER = re.compile(r"^(SDF|DFF|ICG)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cells[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return cells, drivers


def read_functions(platform, masters):
    functions = {}
    wanted = set(masters)
    for path in sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted or cell in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            functions[cell] = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body))
    return functions


def odb_name(name):
    """Netlist name as the layout database holds it"""
    if not name.startswith("\\"):
        return name
    return name[1:].replace("[", "\\[").replace("]", "\\]")


class Cone:
    """Functions of the nets in a register's fan-in cone, over the registers and ports at its edge"""

    def __init__(self, cells, drivers, functions, net, depth=10):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.leaves = {}
        self.nets = []
        self._collect(net, depth, set())
        self.width = 1 << len(self.leaves)
        self.mask = (1 << self.width) - 1
        self.values = {}
        for index, leaf in enumerate(self.leaves):
            pattern = 0
            for bit in range(self.width):
                if bit >> index & 1:
                    pattern |= 1 << bit
            self.leaves[leaf] = pattern

    def _combinational(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        master = self.cells[driver[0]][0]
        if REGISTER.match(master) or driver[1] in ("H", "L"):
            return None
        return driver

    def _collect(self, net, depth, seen):
        if net in seen:
            return
        seen.add(net)
        driver = self._combinational(net)
        if driver is None or depth == 0:
            self.leaves.setdefault(self._leaf_name(net), 0)
            return
        self.nets.append(net)
        for pin, source in self.cells[driver[0]][1].items():
            if pin not in OUTPUTS:
                self._collect(source, depth - 1, seen)

    def _leaf_name(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("net", net)
        name, pin = driver
        if pin == "L":
            return ("const", 0)
        return ("register", name, pin)

    def register(self, name):
        """Value of a register (its Q) as a pattern, or None where the cone does not reach it"""
        for leaf, pattern in self.leaves.items():
            if leaf[0] == "register" and leaf[1] == name:
                return pattern if leaf[2] == "Q" else pattern ^ self.mask
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self._combinational(net)
        leaf = self._leaf_name(net)
        if driver is None or net not in self.nets:
            result = 0 if leaf[0] == "const" else self.leaves[leaf]
        else:
            master, pins = self.cells[driver[0]]
            function = self.functions[master][driver[1]]
            inputs = {pin: self.value(source) for pin, source in pins.items() if pin not in OUTPUTS}
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            result = eval(expression, {}, inputs) & self.mask
        self.values[net] = result
        return result

    def find(self, target):
        """Nets of the cone equal to the target or to its complement"""
        found = []
        for net in self.nets + [leaf[1] for leaf in self.leaves if leaf[0] == "net"]:
            value = self.value(net)
            if value == target:
                found.append((net, False))
            elif value == target ^ self.mask:
                found.append((net, True))
        return found


def pin_net(cells, instance, pin):
    if instance not in cells:
        sys.exit(f"eco1_recipe: no cell {instance}")
    net = cells[instance][1].get(pin)
    if net is None:
        sys.exit(f"eco1_recipe: {instance} has no pin {pin}")
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the parent revision's routed netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    functions = read_functions(args.platform, {master for master, _ in cells.values()})
    print(f"eco1_recipe: {len(cells)} cells read from {args.netlist}")

    fault_valid = "\\u_core_regs.fault_valid$_DFF_P_"
    fault_gate = "\\u_core_regs.u_fault_gate.u_cell"
    status_illegal = "\\u_core_regs.status[0]$_DFF_P_"
    read_bit = "\\u_axi_regs.axi_rdata[8]$_DFF_P_"
    core_reset = "\\u_core_reset.rst$_DFF_P_"
    axi_reset = "\\u_axi_reset.rst$_DFF_P_"
    illegal = "\\u_ingress.u_op_decode.ev_illegal$_DFF_P_"
    disabled = "\\u_ingress.u_op_decode.ev_disabled$_DFF_P_"

    # Check that FAULT.VALID is still loaded by the record's gate with the inverse of the core reset.
    valid_input = pin_net(cells, fault_valid, "D")
    cone = Cone(cells, drivers, functions, valid_input)
    reset = cone.register(core_reset)
    if reset is None or cone.value(valid_input) != reset ^ cone.mask:
        sys.exit("eco1_recipe: FAULT.VALID's input is not the inverse of the core reset; is this release 1.0?")
    clock = pin_net(cells, fault_valid, "CLK")
    while clock in drivers and cells[drivers[clock][0]][0].startswith("BUF"):
        clock = cells[drivers[clock][0]][1]["A"]
    if clock != pin_net(cells, fault_gate, "GCLK"):
        sys.exit("eco1_recipe: FAULT.VALID is not clocked by the record's gate")

    # Find the write of 1 to STATUS.ILLEGAL in the cone of the STATUS.ILLEGAL register.
    cone = Cone(cells, drivers, functions, pin_net(cells, status_illegal, "D"))
    register = {name: cone.register(f"\\u_axi_regs.{name}$_DFF_P_") for name in
                ("core_write_request", "axi_phase", "write_strobe", "write_index[0]", "write_index[1]",
                 "write_index[2]", "write_data[0]")}
    register["phase_seen"] = cone.register("\\u_core_regs.phase_seen$_DFF_P_")
    register["axi_reset"] = cone.register(axi_reset)
    missing = [name for name, value in register.items() if value is None]
    if missing:
        sys.exit(f"eco1_recipe: the STATUS.ILLEGAL cone does not reach {' '.join(missing)}")
    mask = cone.mask
    write_edge = register["core_write_request"] & ~register["axi_reset"] & (register["axi_phase"] ^ register["phase_seen"])
    status_write = write_edge & register["write_strobe"] & ~register["write_index[2]"] & register["write_index[1]"] \
        & ~register["write_index[0]"] & mask
    clear = status_write & register["write_data[0]"]
    data_inverse = pin_net(cells, "\\u_axi_regs.write_data[0]$_DFF_P_", "QN")
    recipe = []
    candidates = cone.find(clear)
    if candidates:
        net, inverted = candidates[0]
        clear_net = net
        if inverted:
            recipe.append(("fault", "clear", "INV", {"A": net}))
            clear_net = "eco1_clear"
        print(f"eco1_recipe: clear of STATUS.ILLEGAL found as {'the inverse of ' if inverted else ''}{net}")
    else:
        candidates = sorted(cone.find(status_write), key=lambda candidate: not candidate[1])
        if not candidates:
            sys.exit("eco1_recipe: no net of the STATUS.ILLEGAL cone carries the STATUS write")
        net, inverted = candidates[0]
        if not inverted:
            recipe.append(("fault", "status_write_n", "INV", {"A": net}))
            net = "eco1_status_write_n"
        recipe.append(("fault", "clear", "NOR2", {"A": net, "B": data_inverse}))
        clear_net = "eco1_clear"
        print(f"eco1_recipe: STATUS write found as {'the inverse of ' if inverted else ''}{candidates[0][0]}")

    # FAULT: load = event and not (valid and not clear); next valid = not reset and (load or valid and not clear).
    # FAULT.VALID moves to the free clock leaf of STATUS.ILLEGAL, which arrives with the register block's other
    # flops. The gate's own input comes a buffer higher up the tree, too early for the scan hop to the record.
    valid_inverse = pin_net(cells, fault_valid, "QN")
    reset_inverse = valid_input
    illegal_inverse = pin_net(cells, illegal, "QN")
    disabled_inverse = pin_net(cells, disabled, "QN")
    recipe += [
        ("fault", "kept", "NOR2", {"A": valid_inverse, "B": clear_net}),
        ("fault", "load", "AOI21", {"A1": illegal_inverse, "A2": disabled_inverse, "B": "eco1_kept"}),
        ("fault", "valid_next_n", "OAI21", {"A1": "eco1_load", "A2": "eco1_kept", "B": reset_inverse}),
        ("fault", "valid_next", "INV", {"A": "eco1_valid_next_n"}),
        ("fault", "load_n", "INV", {"A": "eco1_load"}),
        ("fault", "gate_enable", "NAND2", {"A": "eco1_load_n", "B": reset_inverse}),
    ]
    moves = [
        (fault_valid, "D", "eco1_valid_next"),
        (fault_valid, "CLK", pin_net(cells, status_illegal, "CLK")),
        (fault_gate, "ENA", "eco1_gate_enable"),
    ]

    # REVISION bit 8: OR the old input of axi_rdata[8] with a mapped read of index 0 outside reset.
    old_input = pin_net(cells, read_bit, "D")
    select = None
    for bit in range(8):
        cone = Cone(cells, drivers, functions, pin_net(cells, f"\\u_axi_regs.axi_rdata[{bit}]$_DFF_P_", "D"))
        index = [cone.register(f"\\u_axi_regs.read_index[{i}]$_DFF_P_") for i in range(3)]
        mapped = cone.register("\\u_axi_regs.read_mapped$_DFF_P_")
        reset = cone.register(axi_reset)
        if None in index or mapped is None or reset is None:
            continue
        target = ~index[0] & ~index[1] & ~index[2] & mapped & ~reset & cone.mask
        candidates = cone.find(target)
        if candidates:
            select = candidates[0]
            print(f"eco1_recipe: REVISION read select found as {'the inverse of ' if select[1] else ''}{select[0]}"
                  f" in the cone of axi_rdata[{bit}]")
            break
    index_inverse = [pin_net(cells, f"\\u_axi_regs.read_index[{i}]$_DFF_P_", "QN") for i in range(3)]
    if select is None:
        index_inverse = [pin_net(cells, f"\\u_axi_regs.read_index[{i}]$_DFF_P_", "QN") for i in range(3)]
        recipe += [
            ("revision", "index_low", "NAND2", {"A": index_inverse[0], "B": index_inverse[1]}),
            ("revision", "index_high", "NAND2", {"A": index_inverse[2], "B": pin_net(cells, axi_reset, "QN")}),
            ("revision", "mapped_low", "NOR2", {"A": "eco1_index_low",
                                                "B": pin_net(cells, "\\u_axi_regs.read_mapped$_DFF_P_", "QN")}),
            ("revision", "select_high", "INV", {"A": "eco1_index_high"}),
            ("revision", "read_bit_n", "AOI21", {"A1": "eco1_mapped_low", "A2": "eco1_select_high", "B": old_input}),
            ("revision", "read_bit", "INV", {"A": "eco1_read_bit_n"}),
        ]
    elif select[1]:
        recipe += [
            ("revision", "old_bit_n", "INV", {"A": old_input}),
            ("revision", "read_bit", "NAND2", {"A": "eco1_old_bit_n", "B": select[0]}),
        ]
    else:
        recipe += [
            ("revision", "read_bit_n", "NOR2", {"A": old_input, "B": select[0]}),
            ("revision", "read_bit", "INV", {"A": "eco1_read_bit_n"}),
        ]
    moves.append((read_bit, "D", "eco1_read_bit"))

    # Evaluate the new logic against the specification's equations before writing it.
    fault_inputs = {
        valid_inverse: (lambda v: ~v["valid"], ["valid"]),
        illegal_inverse: (lambda v: ~v["illegal"], ["illegal"]),
        disabled_inverse: (lambda v: ~v["disabled"], ["disabled"]),
        reset_inverse: (lambda v: ~v["reset"], ["reset"]),
        clear_net: (lambda v: v["clear"], ["clear"]),
    }

    def load(v):
        return (v["illegal"] | v["disabled"]) & (~v["valid"] | v["clear"])

    check_recipe([gate for gate in recipe if gate[0] == "fault" and gate[1] not in ("clear", "status_write_n")],
                 fault_inputs, {
        "eco1_valid_next": lambda v: ~v["reset"] & (load(v) | (v["valid"] & ~v["clear"])),
        "eco1_gate_enable": lambda v: load(v) | v["reset"],
    })
    read_inputs = {old_input: (lambda v: v["old"], ["old"])}
    if select is None:
        for i in range(3):
            read_inputs[index_inverse[i]] = (lambda v, i=i: ~v[f"index{i}"], [f"index{i}"])
        read_inputs[pin_net(cells, axi_reset, "QN")] = (lambda v: ~v["reset"], ["reset"])
        read_inputs[pin_net(cells, "\\u_axi_regs.read_mapped$_DFF_P_", "QN")] = (lambda v: ~v["mapped"], ["mapped"])
        wanted = lambda v: v["old"] | (~v["index0"] & ~v["index1"] & ~v["index2"] & v["mapped"] & ~v["reset"])
    else:
        read_inputs[select[0]] = ((lambda v: ~v["select"]) if select[1] else (lambda v: v["select"]), ["select"])
        wanted = lambda v: v["old"] | v["select"]
    check_recipe([gate for gate in recipe if gate[0] == "revision"], read_inputs, {"eco1_read_bit": wanted})

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco1_recipe.py from the parent revision's netlist\n")
        for group, name, family, pins in recipe:
            connections = " ".join(f"{pin} {{{odb_name(net)}}}" for pin, net in pins.items())
            handle.write(f"gate {group} eco1_{name} {family} {connections}\n")
        for instance, pin, net in moves:
            handle.write(f"move {{{odb_name(instance)}}} {pin} {{{odb_name(net)}}}\n")
    print(f"eco1_recipe: {len(recipe)} spare gates and {len(moves)} pin moves written to {args.out}")


FAMILY_FUNCTIONS = {
    "INV": lambda p: ~p["A"],
    "NAND2": lambda p: ~(p["A"] & p["B"]),
    "NOR2": lambda p: ~(p["A"] | p["B"]),
    "AOI21": lambda p: ~((p["A1"] & p["A2"]) | p["B"]),
    "OAI21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]),
}


def check_recipe(recipe, inputs, expected):
    """Simulate the new gates over every value of the nets they read, and compare with the equations"""
    names = sorted({name for pattern in inputs.values() for name in pattern[1]})
    width = 1 << len(names)
    mask = (1 << width) - 1
    variables = {name: sum(1 << bit for bit in range(width) if bit >> index & 1) for index, name in enumerate(names)}
    values = {net: function(variables) & mask for net, (function, _) in inputs.items()}
    for _, name, family, pins in recipe:
        if "eco1_" + name in values:
            continue
        values["eco1_" + name] = FAMILY_FUNCTIONS[family]({pin: values[net] for pin, net in pins.items()}) & mask
    for net, function in expected.items():
        if values.get(net) != function(variables) & mask:
            sys.exit(f"eco1_recipe: {net} does not follow the specification's equation")
    print(f"eco1_recipe: {', '.join(expected)} follow the specification's equations for all {width} input values")


if __name__ == "__main__":
    main()
