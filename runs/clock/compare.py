#!/usr/bin/env python3
"""Clock arrivals by sink kind: the estimate against the extracted layout."""

import argparse
import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare: {path}:{number}: unparsed line")
            kind, pin, value = fields
            arrivals[pin] = (kind, float(value))
    if not arrivals:
        sys.exit(f"compare: {path} holds no sink")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    estimate = read(args.estimate)
    extracted = read(args.extracted)
    common = sorted(set(estimate) & set(extracted))
    print(f"compare: {len(estimate)} sinks estimated, {len(extracted)} extracted, {len(common)} in both")
    kinds = {}
    for pin in common:
        kinds.setdefault(extracted[pin][0], []).append(pin)
    header = f"{'kind':10} {'sinks':>6}  {'estimate min/mean/max':>23}  {'extracted min/mean/max':>23}  {'mean shift':>10}"
    print(header)
    for kind in sorted(kinds):
        pins = kinds[kind]
        first = [estimate[pin][1] for pin in pins]
        second = [extracted[pin][1] for pin in pins]
        shift = [b - a for a, b in zip(first, second)]
        print(f"{kind:10} {len(pins):6d}  {min(first):7.3f} {statistics.mean(first):7.3f} {max(first):7.3f}"
              f"  {min(second):7.3f} {statistics.mean(second):7.3f} {max(second):7.3f}  {statistics.mean(shift):+10.3f}")
    core = [pin for pin in common if extracted[pin][0] != "fab_clk"]
    for label, data in (("estimate", estimate), ("extracted", extracted)):
        values = [data[pin][1] for pin in core]
        print(f"compare: core_clk {label} spread {max(values) - min(values):.3f} ns "
              f"({min(values):.3f} to {max(values):.3f})")


if __name__ == "__main__":
    main()
