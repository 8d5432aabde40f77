#!/usr/bin/env python3
"""Antenna values of the flow's LEF copies"""

import argparse
import re
import sys

DEFAULT_GATE_AREA = 0.06


def pin_blocks(lines):
    """Yield (macro, is_antenna_cell, pin_lines or None, line) over a LEF file."""
    macro = None
    antenna_cell = False
    pin = None
    pin_lines = []
    for line in lines:
        words = line.split()
        if pin is not None:
            pin_lines.append(line)
            if words[:2] == ["END", pin]:
                yield macro, antenna_cell, pin_lines, None
                pin = None
                pin_lines = []
            continue
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
            antenna_cell = False
        elif macro and words[:1] == ["CLASS"] and "ANTENNACELL" in words:
            antenna_cell = True
        elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
        elif macro and words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
            pin_lines = [line]
            continue
        yield macro, antenna_cell, None, line


def pin_facts(pin_lines):
    text = "".join(pin_lines)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
    use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
    return {
        "name": pin_lines[0].split()[1],
        "input": bool(direction) and direction.group(1) == "INPUT",
        "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
        "gate": re.search(r"^\s*ANTENNAGATEAREA\b", text, re.M) is not None,
        "diff": re.search(r"^\s*ANTENNADIFFAREA\b", text, re.M) is not None,
    }


def faults(lines):
    """List the pins whose antenna values the flow can't use as they are."""
    found = []
    for macro, antenna_cell, pin_lines, _ in pin_blocks(lines):
        if pin_lines is None:
            continue
        facts = pin_facts(pin_lines)
        if antenna_cell and facts["gate"]:
            found.append(f"{macro}/{facts['name']}: a diode pin with a gate area")
        elif not antenna_cell and facts["input"] and not facts["supply"] and not facts["gate"]:
            found.append(f"{macro}/{facts['name']}: an input without a gate area")
    return found


def copy(lines):
    """Drop the gate area of diode pins, and give every other input without one the default."""
    out = []
    dropped = added = 0
    for macro, antenna_cell, pin_lines, line in pin_blocks(lines):
        if pin_lines is None:
            out.append(line)
            continue
        facts = pin_facts(pin_lines)
        if antenna_cell and facts["gate"]:
            pin_lines = [text for text in pin_lines if not re.match(r"\s*ANTENNAGATEAREA\b", text)]
            dropped += 1
        elif not antenna_cell and facts["input"] and not facts["supply"] and not facts["gate"]:
            at = next(index for index, text in enumerate(pin_lines) if re.match(r"\s*DIRECTION\b", text))
            indent = re.match(r"\s*", pin_lines[at]).group(0)
            pin_lines.insert(at + 1, f"{indent}ANTENNAGATEAREA {DEFAULT_GATE_AREA} ;\n")
            added += 1
        out.extend(pin_lines)
    return out, dropped, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    copy_parser = sub.add_parser("copy", help="write a run-time copy of a LEF")
    copy_parser.add_argument("source")
    copy_parser.add_argument("target")
    check_parser = sub.add_parser("check", help="list pins that the copy would change")
    check_parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    # Check each file
    if args.command == "check":
        failed = False
        for path in args.lefs:
            with open(path) as handle:
                found = faults(handle.readlines())
            for fault in found:
                print(f"antenna_lef: {path}: {fault}")
            print(f"antenna_lef: {path}: {len(found)} pins to correct, {'FAIL' if found else 'PASS'}")
            failed = failed or bool(found)
        return 1 if failed else 0

    # Copy, then read the copy back
    with open(args.source) as handle:
        lines = handle.readlines()
    out, dropped, added = copy(lines)
    with open(args.target, "w") as handle:
        handle.writelines(out)
    left = faults(out)
    print(f"antenna_lef: {args.target}: gate area dropped from {dropped} diode pins, "
          f"{DEFAULT_GATE_AREA} um2 given to {added} inputs")
    if left:
        for fault in left:
            print(f"antenna_lef: FAIL {args.target}: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
