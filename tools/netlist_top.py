#!/usr/bin/env python3
"""Give a synthesized bfw_top the parameters the top-level testbench sets."""

import argparse
import re
import sys


def drop_multiplier_c(text):
    """Drops the C inputs that Yosys ties low on its inferred multipliers.

    The project's MULT18X18D model has no C input, so a tied-low pin is
    removed, and a C input driven by anything else stops the script.
    """
    out, inside, dropped = [], False, 0
    for line in text.splitlines(keepends=True):
        if re.match(r"^  MULT18X18D ", line):
            inside = True
        elif inside and line.startswith("  );"):
            inside = False
        elif inside and re.match(r"^\s*\.C\d+\(", line):
            if not re.match(r"^\s*\.C\d+\(1'h0\),\s*$", line):
                raise ValueError(f"a multiplier's C input is driven: {line.strip()}")
            dropped += 1
            continue
        out.append(line)
    return "".join(out), dropped


# DP16KD parameters that the project's model does not declare, with the one
# value each may have for the model to be right. A pin's own MUX parameter
# must name the pin itself, that is, not invert it.
NEUTRAL_RAM_PARAMETERS = {"INIT_DATA": '"STATIC"', "WID": "32'd0"}


def drop_ram_parameters(text):
    """Drops the zero initial contents and plain clock muxes of the block RAMs.

    The project's DP16KD model starts from zeros and has neither, so any other
    value stops the script.
    """
    out, inside = [], False
    for line in text.splitlines(keepends=True):
        if re.match(r"^  DP16KD #\($", line):
            inside = True
        elif inside and line.startswith("  ) "):
            inside = False
            # the last parameter kept must not end in a comma
            if out[-1].rstrip().endswith(","):
                out[-1] = out[-1].rstrip()[:-1] + "\n"
        elif inside:
            match = re.match(r"^\s*\.(\w+)\((.*)\),?\s*$", line)
            if match and match.group(1).startswith("INITVAL_"):
                if set(match.group(2).split("'h")[-1]) - {"0"}:
                    raise ValueError(f"a block RAM has initial contents: {line.strip()}")
                continue
            if match and match.group(1).endswith("MUX"):
                if match.group(2) != f'"{match.group(1)[:-3]}"':
                    raise ValueError(f"a block RAM inverts a pin: {line.strip()}")
                continue
            if match and match.group(1) in NEUTRAL_RAM_PARAMETERS:
                if match.group(2) != NEUTRAL_RAM_PARAMETERS[match.group(1)]:
                    raise ValueError(f"a block RAM parameter the model does not have: {line.strip()}")
                continue
        out.append(line)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="write_verilog output of the synthesized design")
    parser.add_argument("out")
    parser.add_argument("--top", default="bfw_top")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter the design was synthesized with")
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        text, _ = drop_multiplier_c(text)
        text = drop_ram_parameters(text)
    except ValueError as error:
        print(f"netlist_top.py: {error}", file=sys.stderr)
        return 1
    header = re.search(rf"^module {re.escape(args.top)}\(.*?\);\n", text, re.M | re.S)
    if header is None:
        print(f"netlist_top.py: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    if re.search(r"^\s*parameter\b", text[header.end():text.find("endmodule", header.end())], re.M):
        print(f"netlist_top.py: {args.top} has parameters of its own already", file=sys.stderr)
        return 1

    # The values are fixed by synthesis, so a testbench asking for others
    # must stop rather than run the wrong design.
    lines = []
    checks = []
    for item in args.parameter:
        name, value = item.split("=", 1)
        lines.append(f"  parameter {name} = {int(value)};\n")
        checks.append(f"    if ({name} != {int(value)}) begin\n"
                      f"      $display(\"FAIL netlist parameters: {name} is %0d, synthesized with {int(value)}\", {name});\n"
                      f"      $finish;\n"
                      f"    end\n")
    if checks:
        lines.append("  initial begin\n" + "".join(checks) + "  end\n")
    with open(args.out, "w") as out:
        out.write(text[:header.end()] + "".join(lines) + text[header.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
