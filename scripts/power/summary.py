import argparse
import json
import os
import sys

COPIES = 8
GROUPS = ("Sequential", "Combinational", "Clock")
LEAST_ANNOTATED = 0.95


def problem(text):
    print(f"power: {text}")
    print("FAIL")
    sys.exit(1)


def standard_cells(folder, scope, window):
    """Internal, switching and leakage power in mW, macros and pads left out."""
    path = os.path.join(folder, f"{scope}.{window}.json")
    if not os.path.exists(path):
        problem(f"no power report {path}")
    with open(path) as report:
        try:
            groups = json.load(report)
        except json.JSONDecodeError as error:
            problem(f"{path} is not read: {error}")
    power = [0.0, 0.0, 0.0]
    for group in GROUPS:
        if group not in groups:
            problem(f"{path} has no {group} group")
        for index, kind in enumerate(("internal", "switching", "leakage")):
            power[index] += 1000.0 * float(groups[group][kind])
    if sum(power) <= 0.0:
        problem(f"{scope} shows no power in the {window} window")
    return power


def annotated(folder, scope, window):
    """Share of pins whose activity came from the simulation."""
    path = os.path.join(folder, f"{scope}.{window}.annotation")
    if not os.path.exists(path):
        problem(f"no annotation report {path}")
    counts = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    total = sum(counts.values())
    if total == 0 or "saif" not in counts:
        problem(f"{path} shows no pin annotated from the simulation")
    return counts["saif"] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder of the power reports")
    parser.add_argument("--parts", required=True, help="partition copies simulated as netlists")
    parser.add_argument("--target", type=float, required=True, help="idle power limit, percent of load")
    parser.add_argument("--load", required=True, help="load window, start and end in ns")
    parser.add_argument("--idle", required=True, help="idle window, start and end in ns")
    args = parser.parse_args()
    parts = [f"u_part{part}" for part in args.parts.split()]
    if not parts:
        problem("no partition copy was simulated as a netlist")

    print(f"power: load window {args.load} ns, idle window {args.idle} ns")
    print(f"{'scope':<10} {'window':<6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'annotated':>9}")
    figures = {}
    for scope in parts + ["dut"]:
        for window in ("load", "idle"):
            power = standard_cells(args.power, scope, window)
            share = annotated(args.power, scope, window)
            figures[scope, window] = sum(power)
            print(f"{scope:<10} {window:<6} {power[0]:9.3f} {power[1]:9.3f} {power[2]:9.4f} {sum(power):9.3f} {100 * share:8.1f}%")
            if share < LEAST_ANNOTATED:
                problem(f"only {100 * share:.1f}% of the pins of {scope} have simulated activity in the {window} window")
    print("(mW, standard cells only, at the typical corner)")

    # LEVELS
    # Copies that ran as RTL take the mean of the copies that ran as netlists.
    levels = []
    for scope in parts:
        levels.append((f"cmp_partition ({scope})", figures[scope, "load"], figures[scope, "idle"], True))
    levels.append(("hearne_cmp own logic", figures["dut", "load"], figures["dut", "idle"], False))
    copies = {window: sum(figures[scope, window] for scope in parts) / len(parts) for window in ("load", "idle")}
    levels.append((f"hearne_cmp ({len(parts)} of {COPIES} copies simulated)",
                   figures["dut", "load"] + COPIES * copies["load"],
                   figures["dut", "idle"] + COPIES * copies["idle"], True))

    print()
    print(f"{'level':<42} {'load mW':>9} {'idle mW':>9} {'idle/load':>9}")
    verdict = True
    for name, load, idle, judged in levels:
        ratio = 100.0 * idle / load
        note = ""
        if judged:
            met = ratio <= args.target
            verdict &= met
            note = f"  {'met' if met else 'missed'} against {args.target:g}%"
        print(f"{name:<42} {load:9.3f} {idle:9.3f} {ratio:8.2f}%{note}")
    partition_ratio = max(figures[scope, "idle"] / figures[scope, "load"] for scope in parts)
    total_ratio = levels[-1][2] / levels[-1][1]
    print(f"RESULT cmp_partition idle_power_ratio {partition_ratio:.4f}")
    print(f"RESULT hearne_cmp idle_power_ratio {total_ratio:.4f}")
    print("PASS" if verdict else "FAIL")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
