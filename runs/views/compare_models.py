#!/usr/bin/env python3
# Timing models against block timing

import argparse
import json
import re
import statistics
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
GROUPS = ("smp_", "hit_", "ahb_", "scan_")
LOAD_PF = 0.020

# A model of another corner is off by a nanosecond or more
MATCH_NS = 0.050
STATES = ("signoff", "derated", "underated", "model")

# The core reset is bounded by a maximum delay in the block, so it has no check to pair with
ASYNCHRONOUS = ("core_rst_n",)


def log(message):
    print(message, flush=True)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def block(text, start):
    # Text of the brace group that opens after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def interpolate(axis, values, x):
    for index in range(len(axis) - 1):
        if axis[index] <= x <= axis[index + 1]:
            share = (x - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    raise ValueError(f"load {x} outside the table")


def read_model(path):
    # {(port, kind, clock): ns}, kind setup, hold or clock_to_output
    text = open(path).read()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = match.group(1)
        body = block(text, match.start())
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = block(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"(\w+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if not related:
                continue
            clock = related.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = []
                for table in re.finditer(r"(rise|fall)_constraint\(scalar\)\s*\{\s*values\(\"([^\"]+)\"\)", group):
                    values.append(float(table.group(2)))
                arcs[(port, kind.split("_")[0], clock)] = max(values)
            elif kind == "rising_edge":
                values = []
                for table in re.finditer(r"cell_(rise|fall)\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)", group):
                    values.append(interpolate(numbers(table.group(2)), numbers(table.group(3)), LOAD_PF))
                arcs[(port, "clock_to_output", clock)] = max(values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = numbers(" ".join(re.findall(r'values\("([^"]+)"\)', group)))
                arcs[(port, kind, port)] = max(values)
    return arcs


def read_block(path):
    # {(state, port, kind, clock): ns} in the model's terms, from the worst paths of each port
    figures = {}
    for line in open(path):
        state, direction, port, side, text = line.rstrip("\n").split("\t", 4)
        for check in json.loads(text).get("checks", []):
            if direction == "in":
                data = check["data_arrival_time"] - check["source_path"][0]["arrival"]
                if check["type"] != "check":
                    continue
                latency = check["target_clock_path"][-1]["arrival"]
                margin = check["margin"]
                kind = "setup" if side == "max" else "hold"
                value = data - latency + margin if side == "max" else latency - data + margin
                clock = check["target_clock"]
            else:
                # The launch edge is at time zero, so the arrival at the pin is the clock-to-output
                if check["source_clock_edge"] != "rise":
                    raise ValueError(f"{port} is launched on a falling edge")
                kind = "clock_to_output" if side == "max" else "clock_to_output_min"
                value = check["data_arrival_time"]
                clock = check["source_clock"]
            key = (state, port, kind, clock)
            figures[key] = max(figures.get(key, value * 1e9), value * 1e9)
    return figures


def group_of(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix + "*"
    return port


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty models with the block's own port timing.")
    parser.add_argument("--results", required=True, help="folder of 6_final.CORNER.lib")
    parser.add_argument("--work", required=True, help="folder of ports.CORNER.tsv from block_timing.tcl")
    args = parser.parse_args()

    failed = False
    models = {}
    log("models: block timed with the SDC's drivers and derates (signoff), with derates and a sharp clock edge "
        "(derated), with drivers and no derates (underated), and as the models are written (model)")
    for corner in CORNERS:
        log(f"models: reading {args.results}/6_final.{corner}.lib and the block timing of {corner}")
        try:
            models[corner] = read_model(f"{args.results}/6_final.{corner}.lib")
            timing = read_block(f"{args.work}/ports.{corner}.tsv")
            timing.update(read_block(f"{args.work}/ports.{corner}.model.tsv"))
        except (OSError, ValueError, KeyError) as error:
            log(f"models: FAIL {corner}: {error}")
            failed = True
            continue
        model = models[corner]

        # Pair every model arc with the block figures of the same port, kind and clock
        rows = {}
        unmatched = []
        for (port, kind, clock), value in sorted(model.items()):
            if kind.endswith("clock_tree_path"):
                continue
            if port in ASYNCHRONOUS:
                log(f"models: {corner} {port} {kind} {value:.3f} ns against {clock}, which the block bounds "
                    f"by a maximum delay instead")
                continue
            kinds = [kind, "clock_to_output_min"] if kind == "clock_to_output" else [kind]
            for block_kind in kinds:
                found = [timing.get((state, port, block_kind, clock)) for state in STATES]
                if None in found:
                    unmatched.append(f"{port} {block_kind} {clock}")
                    continue
                rows.setdefault((group_of(port), block_kind), []).append((port, *[value - figure for figure in found]))
        for state, port, kind, clock in timing:
            if state == "signoff" and kind != "clock_to_output_min" and (port, kind, clock) not in model:
                unmatched.append(f"{port} {kind} {clock}, which the model lacks")

        # Table of differences, model minus block
        log(f"models: {corner}, model minus block in ns, the largest in size / the median of each group")
        log(f"{'group':10s} {'arc':20s} {'ports':>5s}" + "".join(f" {state:>15s}" for state in STATES))
        for (group, kind), entries in sorted(rows.items()):
            line = f"{group:10s} {kind:20s} {len(entries):5d}"
            for column in range(1, len(STATES) + 1):
                differences = [entry[column] for entry in entries]
                line += f" {max(differences, key=abs):7.3f}/{statistics.median(differences):7.3f}"
            log(line)
            if kind != "clock_to_output_min":
                worst = max(entries, key=lambda entry: abs(entry[-1]))
                if abs(worst[-1]) > MATCH_NS:
                    log(f"models: FAIL {corner} {worst[0]} {kind}: the model is {worst[-1]:+.3f} ns off the block "
                        f"timed as the model is written")
                    failed = True
        for key in sorted(model):
            if key[1].endswith("clock_tree_path"):
                log(f"models: {corner} {key[0]} {key[1]} {model[key]:.3f} ns")
        for item in unmatched:
            log(f"models: FAIL {corner} no pair for {item}")
            failed = True

    # The fast model must not carry the slow corner's clock-to-output
    if "ss_100C_1v60" in models and "ff_n40C_1v95" in models:
        slow = models["ss_100C_1v60"]
        fast = models["ff_n40C_1v95"]
        keys = [key for key in slow if key[1] == "clock_to_output" and key in fast]
        same = [key for key in keys if abs(slow[key] - fast[key]) < 0.001]
        ratios = [fast[key] / slow[key] for key in keys]
        log(f"models: clock-to-output of {len(keys)} outputs, fast over slow {min(ratios):.3f} to {max(ratios):.3f}, "
            f"{len(same)} equal")
        if same or not keys:
            log("models: FAIL the fast model repeats the slow clock-to-output")
            failed = True

    log("models: FAIL" if failed else "models: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
