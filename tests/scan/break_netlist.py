#!/usr/bin/env python3
import re
import sys

from chains import Netlist, trace


def edit_instance(text, instance, pin, value):
    """Replaces one pin connection of one instance in the netlist text."""
    name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.find(" " + name + " (")
    if start < 0:
        raise SystemExit(f"instance {instance} not found")
    end = text.index(";", start)
    statement = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"{instance}.{pin} not found")
    return text[:start] + edited + text[end:]


def main():
    source, target = sys.argv[1], sys.argv[2]
    netlist = Netlist(source)
    with open(source) as handle:
        text = handle.read()

    # CUT LINK IN CHAIN 3
    members = trace(netlist, 3, None)["members"]
    if not members:
        raise SystemExit("chain 3 is not whole in the source netlist")
    cut = members[len(members) // 2]
    text = edit_instance(text, cut, "SI", "")
    print(f"mutant: chain 3, scan input of {cut} cut")

    # SCAN ENABLE TIED LOW IN CHAIN 5
    members = trace(netlist, 5, None)["members"]
    if not members:
        raise SystemExit("chain 5 is not whole in the source netlist")
    held = members[len(members) // 2]
    text = edit_instance(text, held, "SE", "1'b0")
    print(f"mutant: chain 5, scan enable of {held} tied low")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
