#!/usr/bin/env python3
# Wrapper around the block's timing model

import re
import sys


def main(netlist_path, out_path):
    text = open(netlist_path).read()
    header = text[text.index("module creek_mse "):]
    header = header[:header.index("\n\n")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", header, re.M)
    if not declarations:
        raise SystemExit(f"wrapper: no ports in the header of {netlist_path}")

    # Give the wrapper the block's ports and connect each by name
    names = [name for direction, width, name in declarations]
    lines = ["module creek_mse_wrapper (" + ", ".join(names) + ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  creek_mse u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"wrapper: {len(names)} ports written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_wrapper.py NETLIST.v OUT.v")
    main(*sys.argv[1:])
