#!/usr/bin/env python3
# ============================================================================
# check_kept_macros.py
# Kept SRAM inputs, two registers deep, against async resets
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Registers whose output moves only on a clock edge
SYNC_REGISTERS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch",
}
SYNC_GATE_REGISTER = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]"
                                r"|SDFFCE_[NP][NP][01][NP]|FF|DLATCH_[NP])_$")

# Registers with an asynchronous clear, set or load
ASYNC_REGISTERS = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr",
}
ASYNC_GATE_REGISTER = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|ALDFF_[NP][NP]|ALDFFE_[NP][NP][NP]"
                                 r"|DFFSR_[NP][NP][NP]|DFFSRE_[NP][NP][NP][NP]|DLATCH_[NP][NP][01]"
                                 r"|DLATCHSR_[NP][NP][NP]|SR_[NP][NP])_$")

# Cells whose every output bit may depend on every input bit
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le",
    "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux",
    "$bwmux", "$bweqx", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa", "$tribuf", "$buf",
}
COMBINATIONAL_GATE = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16"
                                r"|AOI3|OAI3|AOI4|OAI4|TBUF)_$")

# The clock pins come from the clock tree, so the walk leaves them out
CLOCK_PIN = re.compile(r"CLK$")
CLOCK_PORTS = {"CLK", "C"}


class CheckError(Exception):
    pass


def register_kind(cell_type):
    if cell_type in ASYNC_REGISTERS or ASYNC_GATE_REGISTER.match(cell_type):
        return "async"
    if cell_type in SYNC_REGISTERS or SYNC_GATE_REGISTER.match(cell_type):
        return "sync"
    return None


def is_combinational(cell_type):
    return cell_type in COMBINATIONAL or bool(COMBINATIONAL_GATE.match(cell_type))


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def elaborate(top, files, liberty, work):
    netlist = os.path.join(work, "flat.json")
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [
        "read_slang -j 1 --top " + top + " " + " ".join(files),
        "hierarchy -check -top " + top,
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        "write_json " + netlist,
    ]
    script = os.path.join(work, "flat.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        lines = [l for l in result.stdout.splitlines() if l.strip()][-15:]
        raise CheckError("elaboration failed (log " + log + "):\n  " + "\n  ".join(lines))
    with open(netlist) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------

def output_ports(cell, modules):
    directions = cell.get("port_directions")
    if directions:
        return [p for p, d in directions.items() if d == "output"]
    model = modules.get(cell["type"])
    if model:
        return [p for p, v in model["ports"].items() if v["direction"] == "output"]
    return []


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                better = net.get("hide_name", 0) == 0
                if bit not in names or (better and names[bit][1] == 1):
                    names[bit] = (name, 0 if better else 1)
    return {bit: value[0] for bit, value in names.items()}


def net_aliases(module):
    aliases = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases.setdefault(bit, set()).add(name)
    return aliases


# The output net of a register also carries the names of the ports it leaves
# through (res_pointer for u_detect.u_results.pointer), so the name its cell
# was made from is preferred.
def register_name(register, cell, netlist):
    names, aliases = netlist[2], netlist[3]
    q_bits = [b for b in cell["connections"].get("Q", []) if isinstance(b, int)]
    for bit in q_bits:
        own = sorted(a for a in aliases.get(bit, ()) if register.endswith("$" + a) or register == a)
        if own:
            return own[0]
    return next((names[b] for b in q_bits if b in names), "?")


def register_controls(cell, names):
    controls = []
    for port in ("ARST", "SET", "CLR", "ALOAD", "L", "R", "S"):
        control = cell["connections"].get(port)
        if control:
            controls.append(f"{port} {names.get(control[0], control[0])}")
    return ", ".join(controls) or "asynchronous control"


def walk(start, where, netlist):
    """Registers met from the start bits through combinational cells, with the Q bits met."""
    drivers, port_bits, names = netlist[:3]
    registers = {}
    seen = set()
    stack = list(start)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_bits:
            continue
        if bit not in drivers:
            raise CheckError(f"{where} reaches net {names.get(bit, bit)}, which nothing drives")
        driver, driver_cell, port, index = drivers[bit]
        if register_kind(driver_cell["type"]):
            if port != "Q":
                raise CheckError(f"{where} reaches port {port} of register {driver}, which the walk cannot follow")
            registers.setdefault(driver, (driver_cell, set()))[1].add(index)
        elif is_combinational(driver_cell["type"]):
            for input_port, direction in driver_cell["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in driver_cell["connections"][input_port] if isinstance(b, int))
        else:
            raise CheckError(f"{where} reaches cell {driver} of type {driver_cell['type']}, "
                             "which the walk cannot follow")
    return registers


def register_inputs(name, cell, q_indices):
    """Bits that load the given Q bits: their D bits and every other input but the clock."""
    bits = []
    for port, direction in sorted(cell["port_directions"].items()):
        if direction != "input" or port in CLOCK_PORTS:
            continue
        connection = cell["connections"][port]
        if port == "D":
            if len(connection) != len(cell["connections"].get("Q", [])):
                raise CheckError(f"register {name} has D and Q of different widths")
            connection = [connection[i] for i in sorted(q_indices)]
        for bit in connection:
            if not isinstance(bit, int) and bit not in ("0", "1"):
                raise CheckError(f"register {name} has an undriven bit ({bit}) on {port}")
        bits += [b for b in connection if isinstance(b, int)]
    return bits


def check_macro(name, cell, netlist):
    names = netlist[2]
    directions = cell.get("port_directions")
    if not directions:
        raise CheckError(f"{name}: no port directions for cell type {cell['type']}")
    problems = []
    first = {}
    second = {}
    checked_bits = 0
    pins = sorted(p for p, d in directions.items() if d == "input" and not CLOCK_PIN.search(p))
    for pin in pins:
        bits = cell["connections"].get(pin)
        if bits is None:
            raise CheckError(f"{name}: pin {pin} has no connection")
        checked_bits += len(bits)
        for bit in bits:
            if not isinstance(bit, int) and bit not in ("0", "1"):
                raise CheckError(f"{name}: pin {pin} has an undriven bit ({bit})")

        # Level 1, the input registers
        reached = walk([b for b in bits if isinstance(b, int)], f"{name}: pin {pin}", netlist)
        for register, (register_cell, _) in sorted(reached.items()):
            first[register] = register_cell
            if register_kind(register_cell["type"]) == "async":
                problems.append(f"{name} pin {pin} comes from register "
                                f"{register_name(register, register_cell, netlist)} (cell {register}, "
                                f"{register_cell['type']}, {register_controls(register_cell, names)})")

        # Level 2, the registers that load them
        for register, (register_cell, q_indices) in sorted(reached.items()):
            if register_kind(register_cell["type"]) == "async":
                continue
            first_name = register_name(register, register_cell, netlist)
            loads = walk(register_inputs(register, register_cell, q_indices),
                         f"{name}: pin {pin} through register {first_name}", netlist)
            for source, (source_cell, _) in sorted(loads.items()):
                second[source] = source_cell
                if register_kind(source_cell["type"]) == "async":
                    problems.append(f"{name} pin {pin} reaches register {first_name}, which loads from register "
                                    f"{register_name(source, source_cell, netlist)} (cell {source}, "
                                    f"{source_cell['type']}, {register_controls(source_cell, names)})")
    return problems, len(pins), checked_bits, first, second


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fails if an input of a kept macro comes, two registers deep, "
                                                 "from a register with an asynchronous clear, set or load.")
    parser.add_argument("--design", required=True, help="design description (top and RTL files)")
    parser.add_argument("--top", help="top module, instead of the description's")
    parser.add_argument("--kept", action="append", required=True, metavar="TYPE:INSTANCE",
                        help="macro type and the name of the instance that holds it (repeatable)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty read as black boxes (repeatable)")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            description = json.load(handle)
        top = args.top or description["top"]
        files = [os.path.join(ROOT, f) for f in description["files"]]
        for path in files + args.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        kept = []
        for entry in args.kept:
            if entry.count(":") != 1 or not all(entry.split(":")):
                raise CheckError(f"--kept {entry} is not TYPE:INSTANCE")
            kept.append(tuple(entry.split(":")))

        os.makedirs(args.work, exist_ok=True)
        design = elaborate(top, files, args.liberty, args.work)
        modules = design["modules"]
        if top not in modules:
            raise CheckError(f"top module {top} missing from the elaborated netlist")
        module = modules[top]

        drivers = {}
        for name, cell in module["cells"].items():
            for port in output_ports(cell, modules):
                for index, bit in enumerate(cell["connections"].get(port, [])):
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell, port, index)
        port_bits = set()
        for port in module["ports"].values():
            if port["direction"] in ("input", "inout"):
                port_bits.update(b for b in port["bits"] if isinstance(b, int))
        netlist = (drivers, port_bits, net_names(module), net_aliases(module))

        failures = []
        first_total = set()
        second_total = set()
        for cell_type, instance in kept:
            matches = [n for n, c in module["cells"].items()
                       if c["type"] == cell_type and instance in re.split(r"[./]", n)]
            if len(matches) != 1:
                raise CheckError(f"{len(matches)} cells of type {cell_type} under an instance {instance}, expected one")
            name = matches[0]
            problems, pins, bits, first, second = check_macro(name, module["cells"][name], netlist)
            first_async = sum(1 for c in first.values() if register_kind(c["type"]) == "async")
            second_async = sum(1 for c in second.values() if register_kind(c["type"]) == "async")
            print(f"{name} ({cell_type}): {pins} input pins, {bits} bits, registers examined: "
                  f"{len(first)} at level 1 ({first_async} asynchronous), "
                  f"{len(second)} at level 2 ({second_async} asynchronous); level-1 registers:")
            for register, register_cell in sorted(first.items()):
                print(f"    {register} ({register_cell['type']})")
            failures += problems
            first_total.update(first)
            second_total.update(second)

        # A walk that met no register has checked nothing
        if not first_total or not second_total:
            raise CheckError(f"{len(first_total)} level-1 and {len(second_total)} level-2 registers examined, "
                             "expected some at both levels")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL kept macros: {error}")
        return 1

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"PASS kept macros: no input comes from an asynchronously reset register within two registers "
          f"({len(first_total)} level-1, {len(second_total)} level-2 registers examined)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
