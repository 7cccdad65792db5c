#!/usr/bin/env python3
"""Write zero-delay Verilog models of the standard cells from their Liberty functions."""
import argparse
import sys

from liberty import Expression, read_liberty


def clock_edge(text):
    expression = Expression(text)
    tree = expression.tree
    if tree[0] == "name":
        return f"posedge {tree[1]}"
    if tree[0] == "~" and tree[1][0] == "name":
        return f"negedge {tree[1][1]}"
    raise ValueError(f"clock '{text}' is not a pin")


def flop_body(ff):
    state, inverse = ff["state"], ff["inverse"]
    next_state = Expression(ff["next_state"]).verilog()
    lines = [f"  reg {state};", f"  reg {inverse};"]
    events = [clock_edge(ff["clocked_on"])]
    branches = []
    both = {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}
    if "clear" in ff:
        lines.append(f"  wire clear = {Expression(ff['clear']).verilog()};")
        events.append("posedge clear")
    if "preset" in ff:
        lines.append(f"  wire preset = {Expression(ff['preset']).verilog()};")
        events.append("posedge preset")
    if "clear" in ff and "preset" in ff:
        first = both.get(ff.get("clear_preset_var1", "X")) or "1'bx"
        second = both.get(ff.get("clear_preset_var2", "X")) or "1'bx"
        branches.append(f"if (clear && preset) begin {state} <= {first}; {inverse} <= {second}; end")
    if "clear" in ff:
        branches.append(f"if (clear) begin {state} <= 1'b0; {inverse} <= 1'b1; end")
    if "preset" in ff:
        branches.append(f"if (preset) begin {state} <= 1'b1; {inverse} <= 1'b0; end")
    branches.append(f"begin {state} <= {next_state}; {inverse} <= ~({next_state}); end")
    lines.append(f"  always @({' or '.join(events)})")
    lines.append("    " + "\n    else ".join(branches))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    written = 0
    skipped = []
    with open(arguments.output, "w") as handle:
        handle.write("// Zero-delay cell models written from Liberty functions\n")
        for name in sorted(cells):
            cell = cells[name]
            outputs = cell["outputs"]
            if cell["other"] or not outputs or not all(outputs.values()):
                skipped.append(name)
                continue
            pins = cell["inputs"] + list(outputs)
            lines = [f"module {name} ({', '.join(pins)});"]
            lines += [f"  input {pin};" for pin in cell["inputs"]]
            lines += [f"  output {pin};" for pin in outputs]
            if cell["ff"]:
                lines += flop_body(cell["ff"])
            for pin, function in outputs.items():
                lines.append(f"  assign {pin} = {Expression(function).verilog()};")
            lines.append("endmodule")
            handle.write("\n".join(lines) + "\n")
            written += 1
    print(f"{written} cell models written, {len(skipped)} cells without a plain function left out: "
          + " ".join(skipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
