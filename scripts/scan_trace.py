#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist, with each chain's length and polarity."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

from liberty import Expression, read_liberty


# Cell roles

def classify(cells):
    """Roles by function: buffer, inverter, and scan flop with its shift polarity."""
    roles = {}
    for name, cell in cells.items():
        inputs = cell["inputs"]
        outputs = {pin: function for pin, function in cell["outputs"].items() if function}
        if cell["ff"] is None and not cell["other"] and len(inputs) == 1 and len(outputs) == 1:
            (output, function), = outputs.items()
            expression = Expression(function)
            if expression.names() != {inputs[0]}:
                continue
            values = [expression.evaluate({inputs[0]: bit}) for bit in (0, 1)]
            if values in ([0, 1], [1, 0]):
                roles[name] = ("buffer", inputs[0], output, values[0])
        elif cell["ff"] and "SI" in inputs and "SE" in inputs and "next_state" in cell["ff"]:
            state, inverse = cell["ff"]["state"], cell["ff"]["inverse"]
            next_state = Expression(cell["ff"]["next_state"])
            for output, function in outputs.items():
                output_function = Expression(function)
                shifted = []
                for scan_bit in (0, 1):
                    seen = set()
                    for data in (0, 1):
                        values = {pin: 0 for pin in inputs}
                        values.update(SE=1, SI=scan_bit, D=data)
                        stored = next_state.evaluate(values)
                        seen.add(output_function.evaluate({state: stored, inverse: 1 - stored}))
                    shifted.append(seen.pop() if len(seen) == 1 else None)
                if shifted in ([0, 1], [1, 0]):
                    roles[name] = ("flop", "SI", output, shifted[0])
    return roles


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, rest = token.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.vectors = {}      # name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits, msb first]})
        self.assigns = []      # (lhs bits, rhs bits)


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    index = 0
    module = None

    def bits_of(expression):
        bits = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                position += 1
                continue
            name = token
            position += 1
            if position < len(expression) and expression[position] == "[":
                close = expression.index("]", position)
                select = expression[position + 1:close]
                position = close + 1
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(f"{name}[{select[0]}]")
            elif name in module.vectors:
                high, low = module.vectors[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            module = None
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if module is None or not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            body = statement[1:]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, msb, lsb)
            continue
        if keyword == "assign":
            equal = statement.index("=")
            module.assigns.append((bits_of(statement[1:equal]), bits_of(statement[equal + 1:])))
            continue
        # Instance: CELL [#(...)] NAME ( .PIN(expr), ... )
        cell = keyword
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = statement[position]
        position += 2
        pins = {}
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                pins[pin] = bits_of(statement[start:position])
            position += 1
        module.instances.append((cell, name, pins))
    return modules


# Tracing

def trace(module, roles, blocks):
    loads = defaultdict(list)
    drivers = {}
    alias = {}

    def root(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    # Simple assigns are wires: the left side joins the right
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            if root(left) != root(right):
                alias[root(left)] = root(right)

    flops = []
    for cell, name, pins in module.instances:
        if cell in roles:
            kind, input_pin, output_pin, _ = roles[cell]
            for bit in pins.get(input_pin, []):
                loads[root(bit)].append((cell, name, input_pin))
            if output_pin in pins and pins[output_pin]:
                drivers[(name, output_pin)] = root(pins[output_pin][0])
            if kind == "flop":
                flops.append(name)
        elif cell in blocks:
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - offset}]"
                    if pin == "scan_in":
                        loads[root(bit)].append((cell, name, pin_bit))
                    elif pin == "scan_out":
                        drivers[(name, pin_bit)] = root(bit)

    # Only scan outputs end a chain; other ports are functional loads
    outputs = {}
    for port, (direction, msb, lsb) in module.ports.items():
        if direction != "output" or port != "scan_out":
            continue
        if msb is None:
            outputs[root(port)] = outputs.get(root(port), []) + [port]
        else:
            step = -1 if msb >= lsb else 1
            for bit in range(msb, lsb + step, step):
                outputs.setdefault(root(f"{port}[{bit}]"), []).append(f"{port}[{bit}]")

    def next_elements(net):
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            current, parity, path = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                found.append(("port", port, parity, path))
            for cell, name, pin in loads.get(current, []):
                if cell in blocks:
                    found.append(("block", (cell, name, pin), parity, path))
                    continue
                kind, _, output_pin, inverts = roles[cell]
                if kind == "flop":
                    found.append(("flop", (cell, name), parity, path))
                else:
                    output = drivers.get((name, output_pin))
                    if output is not None:
                        pending.append((output, parity ^ inverts, path + [name]))
        return found

    chains = []
    errors = []
    visited = {}
    _, msb, lsb = module.ports["scan_in"]
    count = 1 if msb is None else abs(msb - lsb) + 1
    for index in range(count):
        start = "scan_in" if msb is None else f"scan_in[{index}]"
        net = root(start)
        length = 0
        parity = 0
        own_flops = 0
        gates = 0
        segments = []
        end = None
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                what = "ends on no flop or port" if not found else "forks into " + ", ".join(
                    str(element[1][1] if element[0] != "port" else element[1]) for element in found[:4])
                errors.append(f"chain {index}: {what} {where} (net {net})")
                break
            kind, element, step_parity, path = found[0]
            parity ^= step_parity
            gates += len(path)
            if kind == "port":
                end = element
                break
            if kind == "flop":
                cell, name = element
                if name in visited:
                    errors.append(f"chain {index}: flop {name} reached again (first on chain {visited[name]})")
                    break
                visited[name] = index
                length += 1
                own_flops += 1
                parity ^= roles[cell][3]
                net = drivers.get((name, roles[cell][2]))
                if net is None:
                    errors.append(f"chain {index}: flop {name} has no output net")
                    break
            else:
                cell, name, pin = element
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                table = blocks[cell][block_chain]
                length += table["length"]
                parity ^= table["inverted"]
                segments.append({"instance": name, "chain": block_chain, "length": table["length"]})
                key = (name, block_chain)
                if key in visited:
                    errors.append(f"chain {index}: {name} chain {block_chain} reached again")
                    break
                visited[key] = index
                net = drivers.get((name, pin.replace("scan_in", "scan_out")))
                if net is None:
                    errors.append(f"chain {index}: {name} scan_out of chain {block_chain} is open")
                    break
        expected = "scan_out" if msb is None else f"scan_out[{index}]"
        if end is not None and end != expected:
            errors.append(f"chain {index}: ends on {end}, not {expected}")
        chains.append({"index": index, "scan_in": start, "scan_out": end, "length": length,
                       "inverted": parity, "own_flops": own_flops, "gates": gates, "blocks": segments})
    on_chains = sum(1 for key in visited if isinstance(key, str))
    return chains, errors, len(flops), on_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=chains.json of a lower level")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.txt")
    arguments = parser.parse_args()

    roles = classify(read_liberty(arguments.liberty))
    blocks = {}
    for item in arguments.block:
        name, path = item.split("=", 1)
        blocks[name] = {chain["index"]: chain for chain in json.load(open(path))["chains"]}

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    if "scan_in" not in module.ports:
        sys.exit(f"{arguments.top} has no scan_in port")
    chains, errors, flops, on_chains = trace(module, roles, blocks)
    if not errors and on_chains != flops:
        errors.append(f"{flops - on_chains} scan flops are on no chain")

    result = {"netlist": arguments.netlist, "top": arguments.top, "scan_flops": flops,
              "scan_flops_on_chains": on_chains, "chains": chains, "errors": errors}
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length']} {chain['inverted']}\n")

    for chain in chains:
        through = {}
        for segment in chain["blocks"]:
            through.setdefault(segment["instance"].lstrip("\\"), []).append(str(segment["chain"]))
        threaded = "".join(f", {name} chains {' '.join(numbers)}" for name, numbers in through.items())
        print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, "
              f"{'inverted' if chain['inverted'] else 'true'}, {chain['own_flops']} own{threaded}, "
              f"{chain['gates']} buffers and inverters, to {chain['scan_out']}")
    print(f"{on_chains} of {flops} scan flops of {arguments.top} on the chains")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
