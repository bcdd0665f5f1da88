#!/usr/bin/env python3
# exit 0: every chain runs as reported, 1: a chain does not, 2: an input cannot be read
import argparse
import re
import sys

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


class CannotRun(Exception):
    pass


class Mismatch(Exception):
    pass


def net_name(token):
    # an escaped name without special characters is the plain name
    if token.startswith("\\") and PLAIN.match(token[1:]):
        return token[1:]
    return token


class Netlist:
    def __init__(self, path, module):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.cells = {}
        self.sinks = {}
        self.assigns = {}
        self.assigned = {}
        found = False
        for statement in self.statements(TOKEN.findall(text)):
            head = statement[0]
            if head == "module":
                found = found or statement[1] == module
            elif head in ("input", "output", "inout", "wire", "endmodule"):
                continue
            elif head == "assign":
                if len(statement) != 4 or statement[2] != "=":
                    raise CannotRun(f"{path}: unparsed assign {' '.join(statement)}")
                self.assigns.setdefault(net_name(statement[3]), []).append(net_name(statement[1]))
                self.assigned[net_name(statement[1])] = self.assigned.get(net_name(statement[1]), 0) + 1
            else:
                self.instance(path, statement)
        if not found:
            raise CannotRun(f"{path}: no module {module}")

    @staticmethod
    def statements(tokens):
        statement = []
        for token in tokens:
            if token == ";":
                if statement:
                    yield statement
                statement = []
            elif token != "endmodule":
                statement.append(token)
            else:
                statement = []
        if statement:
            yield statement

    def instance(self, path, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise CannotRun(f"{path}: unparsed statement {' '.join(statement[:6])}")
        cell, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise CannotRun(f"{path}: unparsed connection of {name}")
            pin = statement[position + 1]
            close = statement.index(")", position + 3)
            nets = [net_name(token) for token in statement[position + 3:close] if token not in "{},"]
            # a concatenation lists the most significant bit first
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            position = close + 1
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            self.sinks.setdefault(net, []).append((name, pin))

    def reach(self, start, targets):
        # through buffers, inverters and assigns
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in targets:
                found.append((net, inversions))
            for alias in self.assigns.get(net, []):
                pending.append((alias, inversions))
            for name, pin in self.sinks.get(net, []):
                cell, pins = self.cells[name]
                if pin == "A" and re.match(r"^(BUF|HB)", cell):
                    pending.append((pins.get("Y"), inversions))
                elif pin == "A" and re.match(r"^(INV|CKINV)", cell):
                    pending.append((pins.get("Y"), inversions + 1))
                elif (name, pin) in targets:
                    found.append(((name, pin), inversions))
        return found

    def connections(self, net):
        return len(self.sinks.get(net, [])) + self.assigned.get(net, 0)

    def flops(self):
        return {name for name, (cell, pins) in self.cells.items() if cell.startswith("SDFH")}

    def trace(self, chain, members):
        targets = {(name, "SI") for name in members}
        targets.add(f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        order = []
        inversions = 0
        while True:
            found = self.reach(net, targets)
            if len(found) != 1:
                where = order[-1] if order else net
                pins = ", ".join(target if isinstance(target, str) else f"{target[0]}/{target[1]}"
                                 for target, _ in found) or "none"
                raise Mismatch(f"after {where} the chain reaches {len(found)} scan pins ({pins})")
            target, count = found[0]
            inversions += count
            if target == f"scan_out[{chain}]":
                return order, inversions
            order.append(target[0])
            targets.discard(target)
            net = self.cells[target[0]][1].get("QN")


def read_chains(path, bank_lines):
    # a header per chain, then its flip-flops in shift order
    chains = {}
    banks = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    for line in lines:
        header = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line)
        bank = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (u_bank\d) chain (\d+)$", line)
        if header:
            number, port_in, port_out, length = map(int, header.groups())
            if not number == port_in == port_out or number in chains:
                raise CannotRun(f"{path}: chain {number} on other ports or listed twice")
            chains[number] = (length, [])
            current = number
        elif bank and bank_lines:
            number, port_in, port_out = map(int, bank.groups()[:3])
            if not number == port_in == port_out or number in banks:
                raise CannotRun(f"{path}: chain {number} on other ports or listed twice")
            banks[number] = (bank.group(4), int(bank.group(5)))
            current = None
        elif line.startswith("  ") and line.strip() and current is not None:
            # the report escapes the brackets of a name, the netlist the whole name
            chains[current][1].append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip():
            raise CannotRun(f"{path}: unexpected line: {line}")
    for number, (length, names) in chains.items():
        if length != len(names) or length == 0:
            raise CannotRun(f"{path}: chain {number} reports {length} flip-flops and lists {len(names)}")
    return chains, banks


def follow(netlist, chain, length, members):
    try:
        order, inversions = netlist.trace(chain, members)
    except Mismatch as error:
        return None, str(error)
    if order != members:
        return None, f"runs through {len(order)} flip-flops, not the {length} of the report in its order"
    return inversions, None


def check(arguments):
    top_chains, _ = read_chains(arguments.top_report, False)
    scan_chains, bank_chains = read_chains(arguments.scan_report, True)
    bank_report, _ = read_chains(arguments.bank_report, False)
    if not top_chains or sorted(top_chains) != list(range(len(top_chains))):
        raise CannotRun(f"{arguments.top_report}: top chains not numbered from 0")
    if sorted(scan_chains) != sorted(top_chains):
        raise CannotRun(f"{arguments.scan_report} and {arguments.top_report} list other top chains")
    if not bank_report or sorted(bank_report) != list(range(len(bank_report))):
        raise CannotRun(f"{arguments.bank_report}: bank chains not numbered from 0")
    pairs = [(bank, bit) for bank in BANKS for bit in sorted(bank_report)]
    if bank_chains != {len(top_chains) + index: pair for index, pair in enumerate(pairs)}:
        raise CannotRun(f"{arguments.scan_report}: bank chains are not {len(bank_report)} on each of {', '.join(BANKS)}")
    problems = []

    # bank chains in the bank netlist
    bank = Netlist(arguments.bank_netlist, "rob_bank")
    bank_traced = {}
    for chain, (length, members) in sorted(bank_report.items()):
        inversions, problem = follow(bank, chain, length, members)
        if problem:
            problems.append(f"bank chain {chain} {problem}")
            inversions = 0
        bank_traced[chain] = (length, inversions)
    unlisted = bank.flops() - {name for _, members in bank_report.values() for name in members}
    if unlisted:
        problems.append(f"{len(unlisted)} bank flip-flops on no chain, {sorted(unlisted)[0]} first")

    # top chains, and the bank chains between the top ports and the banks
    # A scan output is driven from one place only, a buffer or an assign.
    top = Netlist(arguments.top_netlist, "rob_top")
    for chain in range(len(top_chains) + len(bank_chains)):
        drivers = top.connections(f"scan_out[{chain}]")
        if drivers != 1:
            problems.append(f"scan_out[{chain}] has {drivers} drivers in the top netlist")
    results = []
    for chain, (length, members) in sorted(top_chains.items()):
        inversions, problem = follow(top, chain, length, members)
        if problem:
            problems.append(f"top chain {chain} {problem}")
            inversions = 0
        results.append((chain, length, inversions, ""))
    unlisted = top.flops() - {name for _, members in top_chains.values() for name in members}
    if unlisted:
        problems.append(f"{len(unlisted)} top flip-flops on no chain, {sorted(unlisted)[0]} first")
    for chain, (instance, bit) in sorted(bank_chains.items()):
        length, inversions = bank_traced[bit]
        results.append((chain, length, inversions, f"{instance} chain {bit}"))
        if top.cells.get(instance, ("",))[0] != "rob_bank":
            problems.append(f"top chain {chain} has no rob_bank instance {instance}")
            continue
        found = top.reach(f"scan_in[{chain}]", {(instance, f"scan_in[{bit}]")})
        if len(found) != 1:
            problems.append(f"top chain {chain} does not reach {instance} scan_in[{bit}] from scan_in[{chain}]")
            continue
        leaving = top.cells[instance][1].get(f"scan_out[{bit}]")
        found_out = top.reach(leaving, {f"scan_out[{chain}]"})
        if len(found_out) != 1:
            problems.append(f"top chain {chain} does not reach scan_out[{chain}] from {instance} scan_out[{bit}]")
            continue
        results[-1] = (chain, length, inversions + found[0][1] + found_out[0][1], results[-1][3])

    with open(arguments.out, "w") as out:
        for chain, length, inversions, through in results:
            out.write(f"{chain} {length} {inversions}\n")
            print(f"scan_chains: chain {chain}: {length} flip-flops, {inversions} inverters {through}".rstrip())
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        raise Mismatch(f"{len(problems)} chain problems")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CannotRun as error:
        print(f"scan_chains: cannot run: {error}")
        sys.exit(2)
    except Mismatch as error:
        print(f"scan_chains: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan_chains: cannot run: {type(error).__name__}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
