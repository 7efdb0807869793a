"""Pin activity from a net dump"""

import re
import sys

# The timer reads activity by instance pin, while the simulator dumps the flat netlist's nets.
# Each pin is declared in its instance's scope under the code of the net it sits on, so the
# value changes stay as dumped and only vector nets are split into bits. An escaped net name
# is dumped as one bit under its own name, backslash and brackets included.

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
BIT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)\]$")
NAME = re.compile(r"^[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"^\d*'[bh][0-9a-fA-FxzXZ]+$")
SKIPPED = ("module", "input", "output", "inout", "wire", "assign", "endmodule", "reg")


# Stop with a message
def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(2)


# Read each instance's pins and the nets they sit on
def read_instances(netlist):
    instances = []
    statement = ""
    skipping = False
    with open(netlist) as source:
        for line in source:
            if not statement and not skipping:
                words = line.split()
                if not words or words[0].startswith("//") or words[0] == "endmodule":
                    continue
                skipping = words[0] in SKIPPED
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"cannot read the netlist statement '{statement.strip()[:120]}'")
            cell, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = []
            for pin, expression in CONNECTION.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    parts = [part.strip() for part in expression.strip("{}").split(",")]
                    for index, part in enumerate(parts):
                        pins.append((f"{pin}[{len(parts) - 1 - index}]", part))
                else:
                    pins.append((pin, expression))
            instances.append((cell, name, pins))
            statement = ""
    if statement.strip():
        fail("the netlist ends inside a statement")
    return instances


# Read the single-bit nets and the vectors under the design's scope
def read_header(vcd):
    header = []
    nets = {}
    vectors = {}
    depth = 0
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            depth += 1
        elif words[:1] == ["$upscope"]:
            depth -= 1
        elif words[:1] == ["$var"] and depth == 3:
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                nets[name] = code
            else:
                range_match = re.match(r"\[(\d+):(\d+)\]", words[5])
                if not range_match:
                    fail(f"cannot read the vector '{line.strip()}'")
                vectors[name] = (code, int(range_match.group(1)), int(range_match.group(2)))
        elif words[:1] == ["$enddefinitions"]:
            return header, nets, vectors
    fail("the dump has no end of definitions")


def main():
    if len(sys.argv) != 4:
        fail("usage: idle_power.py NETLIST DUMP PIN_DUMP")
    netlist, dump, pin_dump = sys.argv[1:]

    # Read the netlist's pins
    instances = read_instances(netlist)
    print(f"power: {len(instances)} instances in {netlist}")

    with open(dump) as vcd, open(pin_dump, "w") as out:
        header, nets, vectors = read_header(vcd)
        if not nets:
            fail(f"no nets under the design's scope in {dump}")
        longest = max(len(code) for code in list(nets.values()) + [entry[0] for entry in vectors.values()])

        # Give each bit of a vector net a code of its own
        counter = 0
        bit_codes = {}
        for name, (code, high, low) in vectors.items():
            for bit in range(min(high, low), max(high, low) + 1):
                counter += 1
                bit_codes[(name, bit)] = "~" * (longest + 1) + format(counter, "x")
        splits = {code: (name, high, low) for name, (code, high, low) in vectors.items()}

        # Declare every pin under its net's code
        declared = 0
        unmatched = 0
        used = set()
        lines = []
        for cell, name, pins in instances:
            entries = []
            for pin, expression in pins:
                if not expression or CONSTANT.match(expression):
                    continue
                bit = BIT.match(expression)
                if bit and (bit.group(1), int(bit.group(2))) in bit_codes:
                    code = bit_codes[(bit.group(1), int(bit.group(2)))]
                    used.add(code)
                elif (NAME.match(expression) or expression.startswith("\\")) and expression in nets:
                    code = nets[expression]
                else:
                    unmatched += 1
                    continue
                pin_bit = BIT.match(pin)
                reference = f"{pin_bit.group(1)} [{pin_bit.group(2)}]" if pin_bit else pin
                entries.append(f"$var wire 1 {code} {reference} $end\n")
            if entries:
                lines.append(f"$scope module {name} $end\n")
                lines.extend(entries)
                lines.append("$upscope $end\n")
                declared += len(entries)
        if unmatched:
            fail(f"{unmatched} pins sit on nets that the dump does not hold")
        print(f"power: {declared} pins declared on {len(nets)} nets and {len(vectors)} vectors")

        # Put the pins inside the design's scope and the bit codes beside it
        closing = [index for index, line in enumerate(header) if line.startswith("$upscope")]
        if len(closing) < 3:
            fail("the dump's scopes are not nested three deep")
        design_end = closing[0]
        out.writelines(header[:design_end] + lines + header[design_end:])

        # Copy the changes up to the end of the window, splitting vectors into bits
        last = {}
        changes = 0
        for line in vcd:
            if line.startswith("$dumpoff"):
                break
            if line[0] in "bB":
                value, code = line[1:].split()
                if code in splits:
                    name, high, low = splits[code]
                    width = abs(high - low) + 1
                    value = value.rjust(width, "0" if value[0] in "01" else value[0])
                    for position, level in enumerate(value):
                        bit = high - position if high >= low else high + position
                        bit_code = bit_codes[(name, bit)]
                        if bit_code in used and last.get(bit_code) != level:
                            last[bit_code] = level
                            out.write(f"{level}{bit_code}\n")
            out.write(line)
            changes += 1
    print(f"power: {changes} lines of changes written to {pin_dump}")


if __name__ == "__main__":
    main()
