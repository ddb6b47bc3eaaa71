import argparse
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BITS = re.compile(r"\\\S+\s|[^\s,{}]+")
PORTS = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)\s*;", re.M)


def saif_name(name):
    # The STA tool finds an instance only when brackets and dots stand
    # unescaped, as the SAIF grammar allows them in a name.
    return "".join(ch if ch.isalnum() or ch in "_$[]." else "\\" + ch for ch in name)


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_nets(path, scope):
    """Net statistics of one scope, keyed by the name in the netlist."""
    stack = []
    nets = {}
    duration = None
    timescale = None
    with open(path) as saif:
        for line in saif:
            match = NET.match(line)
            if match:
                if stack[:-1] == scope and stack[-1] is None:
                    name = match.group(1).replace("\\", "")
                    nets[name] = tuple(int(match.group(i)) for i in range(2, 8))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(match.group(1))
                continue
            if line.strip() == "(NET":
                stack.append(None)
                continue
            if line.strip() == ")":
                if stack:
                    stack.pop()
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            match = TIMESCALE.match(line)
            if match:
                timescale = match.group(1)
    if duration is None or timescale is None:
        sys.exit(f"activity: {path} has no DURATION or TIMESCALE")
    return nets, duration, timescale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="SAIF opened and closed at the window's start")
    parser.add_argument("--window", required=True, help="SAIF opened at the window's start, closed at its end")
    parser.add_argument("--netlist", required=True, help="netlist that the simulation ran")
    parser.add_argument("--renames", required=True, help="instances renamed in that netlist, database name first")
    parser.add_argument("--scope", required=True, help="scope of the netlist in the run, divided by /")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    # WINDOW
    # The writer counts one toggle for every bit that is 1 when it opens, so
    # the start file's counts come off, and its duration is the window's
    # opening time.
    start, opened, timescale = read_nets(args.start, scope)
    window, closed, _ = read_nets(args.window, scope)
    duration = closed - opened
    if duration <= 0:
        sys.exit(f"activity: the window closes at {closed}, not after it opens at {opened}")
    if not window:
        sys.exit(f"activity: no net of scope {args.scope} in {args.window}")
    activity = {}
    toggles = 0
    for name, (low, high, tristate, unknown, blocked, count) in window.items():
        if name not in start:
            sys.exit(f"activity: {name} is in the window file only")
        count -= start[name][5]
        if count < 0 or high + tristate + unknown > duration:
            sys.exit(f"activity: {name} has more activity at the start than in the window")
        activity[name] = (duration - high - tristate - unknown, high, tristate, unknown, blocked, count)
        toggles += count
    if toggles == 0:
        sys.exit(f"activity: no net of scope {args.scope} toggled in the window")

    # PINS
    # The STA tool annotates pins, not nets, so each net's activity goes onto
    # every pin that it connects, under the database's instance names.
    renamed = {}
    with open(args.renames) as renames:
        for line in renames:
            if line.strip():
                original, new = line.split()
                renamed[new] = original
    with open(args.netlist) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    ports = []
    for match in PORTS.finditer(body):
        name = plain_name(match.group(3))
        if match.group(1) is None:
            ports.append(name)
        else:
            high_bit, low_bit = int(match.group(1)), int(match.group(2))
            step = 1 if high_bit >= low_bit else -1
            ports += [f"{name}[{bit}]" for bit in range(low_bit, high_bit + step, step)]

    missing = set()
    pins = 0
    cells = 0
    with open(args.output, "w") as output:
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for level in scope:
            output.write(f"(INSTANCE {saif_name(level)}\n")
        output.write("(NET\n")
        for port in ports:
            if port in activity:
                output.write(f"({saif_name(port)} {stats(activity[port])})\n")
            else:
                missing.add(port)
        output.write(")\n")
        for match in CELL.finditer(body):
            master, instance, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = plain_name(instance)
            instance = renamed.get(instance, instance)
            entries = []
            for pin, connection in PIN.findall(connections):
                # A bus pin of a macro is joined to a list of nets, most
                # significant bit first.
                if connection.startswith("{"):
                    nets = [plain_name(net) for net in BITS.findall(connection)]
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                else:
                    bits = [(pin, plain_name(connection))]
                for name, net in bits:
                    if net in activity:
                        entries.append(f"({saif_name(name)} {stats(activity[net])})")
                    elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        missing.add(net)
            if entries:
                output.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
                pins += len(entries)
                cells += 1
        output.write(")\n" * len(scope))
        output.write(")\n")

    print(f"activity: {args.scope}: {len(activity)} nets, {toggles} toggles in {duration} {timescale}, "
          f"{pins} pins of {cells} cells written, {len(missing)} nets without activity")
    if missing:
        print("activity: nets without activity, first ten: " + " ".join(sorted(missing)[:10]))


def stats(values):
    low, high, tristate, unknown, blocked, count = values
    return f"(T0 {low}) (T1 {high}) (TZ {tristate}) (TX {unknown}) (TB {blocked}) (TC {count})"


if __name__ == "__main__":
    main()
