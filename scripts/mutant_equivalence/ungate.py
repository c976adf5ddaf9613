# Gated clocks to enables

import re
import sys


def read_cell(lines, start):
    block = [lines[start]]
    index = start + 1
    while lines[index].strip() != "end":
        block.append(lines[index])
        index += 1
    block.append(lines[index])
    return block, index + 1


def connections(block):
    found = {}
    for line in block:
        match = re.match(r"\s*connect \\(\w+) (.*)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def ungate(text):
    lines = text.split("\n")

    # Take the clock-gate cells out and remember what each drives
    gates = {}
    kept = []
    module = None
    gated_module = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            module = line.split()[1]
        if re.match(r"\s*cell \\ICGx1_ASAP7_75t_R ", line):
            block, index = read_cell(lines, index)
            pins = connections(block)
            gates[pins["GCLK"]] = pins
            gated_module = module
            continue
        kept.append(line)
        index += 1

    # Clock each gated flop from the gate's clock, enabled by the gate's enable or test enable
    result = []
    wires = []
    cells = []
    enables = {}
    moved = 0
    index = 0
    while index < len(kept):
        line = kept[index]
        if re.match(r"\s*cell \$dff ", line):
            block, index = read_cell(kept, index)
            clock = connections(block).get("CLK")
            if clock in gates:
                if clock not in enables:
                    number = len(enables) + 1
                    enables[clock] = "$ungate$%d" % number
                    wires.append("  wire %s" % enables[clock])
                    cells.extend([
                        "  cell $or $ungate_or$%d" % number,
                        "    parameter \\A_SIGNED 0",
                        "    parameter \\B_SIGNED 0",
                        "    parameter \\A_WIDTH 1",
                        "    parameter \\B_WIDTH 1",
                        "    parameter \\Y_WIDTH 1",
                        "    connect \\A %s" % gates[clock]["ENA"],
                        "    connect \\B %s" % gates[clock]["SE"],
                        "    connect \\Y %s" % enables[clock],
                        "  end",
                    ])
                changed = []
                for entry in block:
                    if re.match(r"\s*cell \$dff ", entry):
                        changed.append(entry.replace("cell $dff ", "cell $dffe "))
                        changed.append("    parameter \\EN_POLARITY 1")
                    elif re.match(r"\s*connect \\CLK ", entry):
                        changed.append("    connect \\CLK %s" % gates[clock]["CLK"])
                        changed.append("    connect \\EN %s" % enables[clock])
                    else:
                        changed.append(entry)
                block = changed
                moved += 1
            result.extend(block)
            continue
        result.append(line)
        if gated_module is not None and line == "module %s" % gated_module:
            result.append("__UNGATE_ADDED__")
        index += 1

    # Declare the enables in the module that held the gates, and add their cells at its end
    text = "\n".join(result)
    text = text.replace("__UNGATE_ADDED__", "\n".join(wires))
    if cells:
        start = text.find("module %s\n" % gated_module)
        finish = text.find("\nend\n", start)
        text = text[:finish] + "\n" + "\n".join(cells) + text[finish:]
    unused = len([clock for clock in gates if clock not in enables])
    return text, len(gates), moved, unused


def main():
    source, destination = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    text, gates, moved, unused = ungate(text)
    with open(destination, "w") as handle:
        handle.write(text)
    print("ungate: %d clock gates, %d flops moved onto enables, %d gates with no flop" % (gates, moved, unused))


if __name__ == "__main__":
    main()
