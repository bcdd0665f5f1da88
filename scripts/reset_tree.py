#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

RESET_REGISTERS = ["core_rst_n", "bank_rst_n[0]", "bank_rst_n[1]", "bank_rst_n[2]", "bank_rst_n[3]"]
SYNCHRONIZER = "u_reset_sync.sync_rst_n"
READY_COPIES = ["u_ingress.ready_reg", "u_ingress.port_open"]
HANDSHAKES = ["req_ready", "gnt_valid", "rsp_ready", "dlv_valid"]
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.MULTILINE)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", re.MULTILINE)


def cannot_run(message):
    print(f"RESET_TREE INCOMPLETE {message}")
    return 2


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# pin directions of every library cell
def library_pins(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs[name] = {pin for pin, direction in LIB_PIN.findall(body) if direction == "output"}
            if re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.MULTILINE):
                sequential.add(name)
    return outputs, sequential


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    for kind, name, body in CELL.findall(path.read_text()):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(name)] = (kind, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


def check(netlist, libraries):
    if not netlist.is_file():
        return cannot_run(f"missing netlist {netlist}")
    for path in libraries:
        if not path.is_file():
            return cannot_run(f"missing library {path}")
    outputs, sequential = library_pins(libraries)
    cells = read_netlist(netlist)
    if not cells:
        return cannot_run(f"no cell read from {netlist}")

    # drivers and loads of every net; a cell without a library view is a macro
    drivers = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        if kind not in outputs:
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
            continue
        for pin, net in pins.items():
            if pin in outputs[kind]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    misses = []

    def inputs_of(name):
        kind, pins = cells[name]
        return [net for pin, net in pins.items() if pin not in outputs.get(kind, set())]

    # the cell behind a net, past buffers and inverters
    def source(net):
        for _ in range(64):
            if net not in drivers:
                return None
            name = drivers[net][0]
            kind = cells[name][0]
            if kind in sequential or len(inputs_of(name)) != 1:
                return name
            net = inputs_of(name)[0]
        return None

    registers = {}

    def register(base):
        if base not in registers:
            found = [name for name, (kind, _) in cells.items()
                     if kind in sequential and re.fullmatch(re.escape(base) + r"\$_\w+", name)]
            if len(found) != 1:
                misses.append(f"{base}: {len(found)} flip-flops, expected 1")
            registers[base] = found[0] if len(found) == 1 else None
        return registers[base]

    def output_nets(name):
        kind, pins = cells[name]
        return [net for pin, net in pins.items() if pin in outputs.get(kind, set())]

    # combinational fanout of a register up to sequential cells, macros and ports
    def cone(name):
        seen = set()
        reached = []
        nets = list(output_nets(name))
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                kind = cells[load][0]
                if kind in outputs and kind not in sequential:
                    nets.extend(output_nets(load))
                else:
                    reached.append((load, kind, pin))
        return reached

    synchronizer = register(SYNCHRONIZER)
    for base in RESET_REGISTERS + READY_COPIES:
        register(base)

    # each reset register on its own, fed by the synchronizer through buffers only
    for base in RESET_REGISTERS:
        name = register(base)
        if name is None:
            continue
        data = cells[name][1].get("D")
        if synchronizer is None or source(data) != synchronizer:
            misses.append(f"{base}: D is {data}, not the synchronizer output")
        reached = cone(name)
        gates = [f"{load}/{pin}" for load, kind, pin in reached if kind.startswith("ICG")]
        print(f"FIGURE reset_loads_{base.replace('[', '_').replace(']', '')} {len(reached)}")
        if gates:
            misses.append(f"{base} reaches {len(gates)} clock gate enables, first {gates[0]}")
        banks = sorted({load for load, kind, pin in reached if load in BANKS and pin == "rst_n"})
        expected = [BANKS[int(base[-2])]] if base.startswith("bank_rst_n") else []
        if banks != expected:
            misses.append(f"{base} drives the reset pins of {banks or 'no bank'}, expected {expected or 'none'}")

    # each handshake output one gate after its register and the reset register
    core = register("core_rst_n")
    for port in HANDSHAKES:
        gate = source(port)
        if gate is None or cells[gate][0] in sequential:
            misses.append(f"{port}: driven by {gate or 'no cell'}, expected one gate")
            continue
        kind = cells[gate][0]
        sources = [source(net) for net in inputs_of(gate)]
        flops = [name for name in sources if name and cells[name][0] in sequential]
        if len(sources) != 2 or len(flops) != 2 or core is None or core not in flops:
            misses.append(f"{port}: {kind} {gate} with inputs from {sources}, expected a register and core_rst_n")
        else:
            print(f"NOTE {port}: {kind} of {flops[0]} and {flops[1]}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"FIGURE reset_tree_misses {len(misses)}")
    if misses:
        print(f"RESET_TREE FAIL {len(misses)} misses in {netlist}")
        return 1
    print("RESET_TREE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    try:
        result = check(args.netlist, args.liberty)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        result = cannot_run(str(error))
    if args.expect_fail:
        messages = {1: "missed on the bad input, as expected", 0: "passed on the bad input, so the check is blind to it"}
        print(f"RESET_TREE: {messages.get(result, 'could not run on the bad input')}")
        return {1: 0, 0: 1}.get(result, 2)
    return result


if __name__ == "__main__":
    sys.exit(main())
