#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "cmp_partition"

# CELL ROLES ON A CHAIN
# Each entry gives the input pin that the chain enters, the output pin that it
# leaves by, and whether the cell inverts in shift mode. SDFH and SDFL have
# only QN, so every scan flop inverts.
ROLES = [
    (re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$"), "flop", "SI", "QN", True),
    (re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$"), "latch", "D", "Q", False),
    (re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$"), "buffer", "A", "Y", False),
    (re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$"), "inverter", "A", "Y", True),
]

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def role_of(cell):
    for pattern, kind, pin_in, pin_out, inverts in ROLES:
        if pattern.match(cell):
            return kind, pin_in, pin_out, inverts
    return None


class Netlist:
    def __init__(self, path):
        self.loads = {}        # net -> [(kind, instance, pin or bit)]
        self.outputs = {}      # (instance, pin or bit) -> net
        self.cells = {}        # instance -> cell
        self.scan_flops = set()
        self.other_flops = []
        self.module = None
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.parse(statement.strip())
        if self.module is None:
            raise ValueError(f"{path}: no module found")

    def add_load(self, net, entry):
        self.loads.setdefault(net, []).append(entry)

    def parse(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head == "module":
            if self.module is not None:
                raise ValueError("more than one module in the netlist")
            self.module = statement.split(None, 2)[1].split("(")[0]
            return
        if head in ("input", "output", "inout", "wire", "endmodule"):
            return
        if head == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"assign not understood: {statement[:120]}")
            target, source = net_name(match.group(1)), net_name(match.group(2))
            self.add_load(source, ("assign", target, None))
            return
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"statement not understood: {statement[:120]}")
        cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        self.cells[instance] = cell
        if cell.startswith(("DFF", "ASYNC", "DHL", "DLL")) and not instance.startswith("scan_lockup"):
            self.other_flops.append(instance)
        if cell == PARTITION:
            for pin, value in CONNECTION.findall(body):
                if pin not in ("scan_in", "scan_out"):
                    continue
                bits = [net_name(b) for b in value.strip("{}").split(",")] if value.startswith("{") else None
                if bits is None:
                    raise ValueError(f"{instance}.{pin} is not connected bit by bit")
                width = len(bits)
                for index, net in enumerate(bits):
                    bit = width - 1 - index
                    if pin == "scan_in":
                        self.add_load(net, ("partition", instance, bit))
                    else:
                        self.outputs[(instance, f"scan_out[{bit}]")] = net
            return
        role = role_of(cell)
        if role is None:
            return
        kind, pin_in, pin_out, _ = role
        if kind == "flop":
            self.scan_flops.add(instance)
        for pin, value in CONNECTION.findall(body):
            if value == "":
                continue
            if pin == pin_in:
                self.add_load(net_name(value), (kind, instance, pin))
            elif pin == pin_out:
                self.outputs[(instance, pin)] = net_name(value)

    def successor(self, net):
        """Follows buffers, inverters and assigns from net to the next chain
        element. Returns (element, parity, buffers) or raises on a cut or a fork."""
        found = []
        frontier = [(net, False, 0)]
        seen = set()
        while frontier:
            current, parity, depth = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append((("port", current, None), parity, depth))
            for entry in self.loads.get(current, []):
                kind, instance, pin = entry
                if kind == "assign":
                    frontier.append((instance, parity, depth))
                elif kind in ("buffer", "inverter"):
                    out = self.outputs.get((instance, "Y"))
                    if out is not None:
                        frontier.append((out, parity ^ (kind == "inverter"), depth + 1))
                elif kind == "flop" and pin == "SI":
                    found.append((entry, parity, depth))
                elif kind == "latch" and instance.startswith("scan_lockup"):
                    found.append((entry, parity, depth))
                elif kind == "partition":
                    found.append((entry, parity, depth))
        if not found:
            raise ChainError(f"net {net} reaches no scan input, latch or scan_out")
        if len(found) > 1:
            names = ", ".join(e[1] if e[2] is None else f"{e[1]}.{e[2]}" for e, _, _ in found[:4])
            raise ChainError(f"net {net} forks to {names}")
        return found[0]


class ChainError(Exception):
    pass


def trace(netlist, index, partition_chains):
    result = {"flops": 0, "latches": 0, "inversions": 0, "buffers": 0, "error": None, "members": [], "order": []}
    net = f"scan_in[{index}]"
    visited = set()
    try:
        while True:
            element, parity, buffers = netlist.successor(net)
            result["inversions"] += parity
            result["buffers"] += buffers
            kind, instance, pin = element
            if kind == "port":
                if instance != f"scan_out[{index}]":
                    raise ChainError(f"chain ends at {instance}")
                return result
            if instance in visited and kind != "partition":
                raise ChainError(f"chain loops at {instance}")
            visited.add(instance)
            if kind == "flop":
                result["members"].append(instance)
                result["order"].append(instance)
                result["flops"] += 1
                result["inversions"] += 1
                net = netlist.outputs.get((instance, "QN"))
            elif kind == "latch":
                result["latches"] += 1
                net = netlist.outputs.get((instance, "Q"))
            else:
                if partition_chains is None:
                    raise ChainError(f"{instance} is a partition, and no partition netlist was given")
                if pin != index:
                    raise ChainError(f"chain {index} enters {instance} on scan_in[{pin}]")
                key = (instance, index)
                if key in visited:
                    raise ChainError(f"chain loops at {instance}")
                visited.add(key)
                inner = partition_chains[pin]
                if inner["error"] or inner["flops"] == 0:
                    raise ChainError(f"{instance} chain {pin} is broken")
                for field in ("flops", "latches", "inversions", "buffers"):
                    result[field] += inner[field]
                result.setdefault("partitions", []).append(instance)
                result["order"].append(instance)
                net = netlist.outputs.get((instance, f"scan_out[{pin}]"))
            if net is None:
                raise ChainError(f"{instance} has no output net")
    except ChainError as error:
        result["error"] = str(error)
        result["flops"] = 0
        return result


def trace_all(netlist, count, partition_chains=None):
    return [trace(netlist, index, partition_chains) for index in range(count)]


def stitcher_report(path):
    """Reads the stitcher's lines from a placement log: flops per own chain,
    lockup latches less the tails taken out again, and the flop that each
    partition chain leaves the top from."""
    chains = {}
    latches = None
    removed = 0
    ends = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^scan: chain (\d+) has (\d+) flops", line)
            if match:
                chains[int(match.group(1))] = int(match.group(2))
            match = re.match(r"^scan: (\d+) flops in (\d+) chains, (\d+) lockup latches", line)
            if match:
                latches = int(match.group(3))
            match = re.match(r"^scan: (\d+) tail lockup latches removed", line)
            if match:
                removed += int(match.group(1))
            match = re.match(r"^scan: scan_out\[(\d+)\] leaves from (\S+)", line)
            if match:
                ends[int(match.group(1))] = match.group(2)
    if latches is not None:
        latches -= removed
    return chains, latches, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--partition-log", required=True, help="partition placement log")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--top-log", help="top placement log")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    arguments = parser.parse_args()

    failures = 0

    # PARTITION
    partition = Netlist(arguments.partition)
    if partition.module != PARTITION:
        print(f"FAIL {arguments.partition} holds {partition.module}, not {PARTITION}")
        return 1
    partition_chains = trace_all(partition, 8)
    reported, reported_latches, _ = stitcher_report(arguments.partition_log)
    failures += check_level(PARTITION, partition, partition_chains, reported, reported_latches, 0, {})
    chains = partition_chains

    # TOP
    if arguments.top:
        top = Netlist(arguments.top)
        if top.module != "hearne_cmp":
            print(f"FAIL {arguments.top} holds {top.module}, not hearne_cmp")
            return 1
        chains = trace_all(top, 10, partition_chains)
        reported, reported_latches, ends = stitcher_report(arguments.top_log)
        failures += check_level("hearne_cmp", top, chains, reported, reported_latches, 8, ends)

    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+length{index}={chain['flops']}\n")
            handle.write(f"+invert{index}={chain['inversions'] % 2}\n")
    return 1 if failures else 0


def check_level(level, netlist, chains, reported, reported_latches, first_own, ends):
    """Prints the chain table of a level and compares its own chains, and the
    level's own flops on the chains through the partitions, with the
    stitcher's report. Returns the number of failures."""
    failures = 0
    print(f"{level}: chain  flops  latches  buffers  inversions  from the stitcher")
    on_chains = 0
    latch_total = 0
    for index, chain in enumerate(chains):
        own = index - first_own
        expected = reported.get(own) if own >= 0 else None
        note = "" if expected is None else str(expected)
        if chain["error"]:
            print(f"FAIL {level} chain {index}: {chain['error']}")
            failures += 1
            continue
        if chain["flops"] == 0:
            print(f"FAIL {level} chain {index}: no flop on the chain")
            failures += 1
            continue
        if own < 0 and index in ends:
            note = f"ends in {ends[index]}"
        print(f"{level}: {index:5d}  {chain['flops']:5d}  {chain['latches']:7d}  {chain['buffers']:7d}  {chain['inversions']:10d}  {note}")
        on_chains += len(chain["members"])
        if own >= 0:
            latch_total += chain["latches"]
            if expected != chain["flops"]:
                print(f"FAIL {level} chain {index}: {chain['flops']} flops traced, {expected} reported by the stitcher")
                failures += 1
        elif first_own > 0:
            # A chain through the partitions leaves the top from exactly the
            # one flop that the stitcher put beside its pin, after u_part7.
            wanted = [ends[index]] if index in ends else []
            tail = chain["order"][-2:]
            if chain["members"] != wanted or tail != ["u_part7"] + wanted:
                print(f"FAIL {level} chain {index}: the chain ends {tail}, "
                      f"the stitcher reports u_part7 then {wanted}")
                failures += 1
    if first_own == 0 and not reported:
        print(f"FAIL {level}: the placement log has no stitcher report")
        failures += 1
    own_count = len(chains) - first_own
    if len(reported) != own_count:
        print(f"FAIL {level}: the stitcher reports {len(reported)} chains, the level has {own_count}")
        failures += 1
    if reported_latches is None or reported_latches != latch_total:
        print(f"FAIL {level}: {latch_total} lockup latches traced, {reported_latches} reported by the stitcher")
        failures += 1
    if on_chains != len(netlist.scan_flops) and not any(c["error"] for c in chains):
        print(f"FAIL {level}: {len(netlist.scan_flops) - on_chains} scan flops are on no chain")
        failures += 1
    print(f"{level}: {len(netlist.scan_flops)} scan flops, {len(netlist.other_flops)} other flops and latches kept out")
    return failures


if __name__ == "__main__":
    sys.exit(main())
