#!/usr/bin/env python3
import re
import sys

# SHIFT CONE
# In shift mode a scan flop loads SI whatever D holds (SDFH: QN = !SI while
# SE is 1), so the chains depend only on the cones that drive SI, SE and CLK
# of the scan flops and every input of the other sequential cells. This
# keeps those cones and drops the rest, and ties D of each scan flop low.
# A flop whose SE is not 1 then loads 0 in place of its functional data,
# which fails the chain just as well.

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DLL|DHL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pin_directions(model_files):
    """Reads each cell module's output pins from the simulation models."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(\w+)", header + ";" + body))
            outputs[name] = pins
    return outputs


def main():
    source, target = sys.argv[1], sys.argv[2]
    outputs = pin_directions(sys.argv[3:])
    with open(source) as handle:
        text = handle.read()
    parts = text.split(";")

    header = []
    instances = []         # (statement, cell, name, [(pin, net)])
    assigns = {}           # target net -> source net
    assign_text = []
    driver = {}
    for part in parts:
        statement = part.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "output", "inout", "wire"):
            header.append(part)
            continue
        if head == "endmodule":
            continue
        if head == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise SystemExit(f"assign not understood: {statement[:120]}")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            assign_text.append(part)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"statement not understood: {statement[:120]}")
        cell, name, body = match.groups()
        if cell not in outputs:
            raise SystemExit(f"no model for {cell}")
        pins = [(pin, value) for pin, value in CONNECTION.findall(body)]
        index = len(instances)
        instances.append((part, cell, name, pins))
        for pin, value in pins:
            if pin in outputs[cell] and value and not value.startswith("{"):
                driver[net_name(value)] = index

    keep = set()
    pending = []
    for index, (_, cell, _, _) in enumerate(instances):
        if SEQUENTIAL.match(cell):
            keep.add(index)
            pending.append(index)
    while pending:
        index = pending.pop()
        _, cell, name, pins = instances[index]
        for pin, value in pins:
            if pin in outputs[cell] or not value:
                continue
            if SCAN_FLOP.match(cell) and pin == "D":
                continue
            nets = [net_name(n) for n in value.strip("{}").split(",")]
            for net in nets:
                seen = set()
                while net in assigns and net not in seen:
                    seen.add(net)
                    net = assigns[net]
                source_index = driver.get(net)
                if source_index is not None and source_index not in keep:
                    keep.add(source_index)
                    pending.append(source_index)

    with open(target, "w") as handle:
        handle.write(";".join(header))
        handle.write(";\n")
        for index in sorted(keep):
            part, cell, _, _ = instances[index]
            if SCAN_FLOP.match(cell):
                part = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", part)
            handle.write(part.rstrip() + ";\n")
        for part in assign_text:
            handle.write(part.rstrip() + ";\n")
        handle.write("endmodule\n")
    print(f"shift_cone: {len(keep)} of {len(instances)} cells kept")


if __name__ == "__main__":
    main()
