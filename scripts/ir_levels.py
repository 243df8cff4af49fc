#!/usr/bin/env python3
"""IR drop across the levels"""

import argparse
import csv
import math
import os
import sys

NETS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ("instance", "terminal", "voltage")


class FormatError(Exception):
    pass


def read_voltages(path):
    """Return (instance, pin, volts) for each row of a voltage file.

    Rows of wire segments have no instance or no pin."""
    if not os.path.isfile(path):
        raise FormatError(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip().lower() for field in next(reader, [])]
        if not all(name in header for name in COLUMNS):
            raise FormatError(f"{path}:1: header {','.join(header) or '(empty)'} lacks one of {', '.join(COLUMNS)}")
        instance_at, pin_at, volts_at = (header.index(name) for name in COLUMNS)
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise FormatError(f"{path}:{line}: {len(row)} fields, the header has {len(header)}: {','.join(row)}")
            try:
                volts = float(row[volts_at])
            except ValueError:
                raise FormatError(f"{path}:{line}: voltage '{row[volts_at]}' is not a number") from None
            if not math.isfinite(volts):
                raise FormatError(f"{path}:{line}: voltage '{row[volts_at]}' is not finite")
            rows.append((row[instance_at].strip(), row[pin_at].strip(), volts))
    if not rows:
        raise FormatError(f"{path}: no rows below the header")
    return rows


def drop(volts, net, supply):
    """Return the drop in volts of a node: below the supply, or above ground."""
    return supply - volts if NETS[net] == "power" else volts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/biberach_sut/ir")
    parser.add_argument("--partition", default="build/signoff/sut_port/ir")
    parser.add_argument("--instances", default="u_port0,u_port1,u_port2,u_port3")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts at the sign-off power corner (TT)")
    parser.add_argument("--limit", type=float, default=3.0, help="limit on the sum, in percent of the supply")
    args = parser.parse_args()
    instances = args.instances.split(",")
    limit = args.limit / 100 * args.supply
    failed = 0
    table = []

    # Sum the top's worst drop at each partition's pins and the partition's own worst drop
    for net in NETS:
        print(f"ir_levels: reading {net}", flush=True)
        try:
            partition = read_voltages(os.path.join(args.partition, f"{net}.voltage.csv"))
            top = read_voltages(os.path.join(args.top, f"{net}.voltage.csv"))
        except FormatError as error:
            print(f"ir_levels: FAIL {error}")
            failed += 1
            continue
        # A node beyond the rail means the files are of another corner
        outside = [volts for _, _, volts in partition + top if drop(volts, net, args.supply) < -1e-6]
        if outside:
            print(f"ir_levels: FAIL {net} reaches {max(outside) if NETS[net] == 'power' else min(outside):.6f} V, "
                  f"beyond its rail at {args.supply if NETS[net] == 'power' else 0.0} V")
            failed += 1
            continue
        own = max(drop(volts, net, args.supply) for _, _, volts in partition)
        # The solver ties a partition's pin pieces to one node, whose voltage
        # is their mean, so the top's worst drop anywhere bounds the drop at
        # the partition's pins
        anywhere = max(drop(volts, net, args.supply) for _, _, volts in top)
        for instance in instances:
            at_pins = [drop(volts, net, args.supply) for owner, pin, volts in top if owner == instance and pin == net]
            if not at_pins:
                print(f"ir_levels: FAIL no {net} pin of {instance} in the top's voltage file")
                failed += 1
                continue
            top_drop = max(max(at_pins), anywhere)
            total = top_drop + own
            passed = total <= limit
            failed += not passed
            table.append((net, instance, len(at_pins), top_drop, own, total, passed))

    print(f"ir_levels: {'net':5} {'instance':10} {'pins':>5} {'top_mV':>8} {'own_mV':>8} {'sum_mV':>8} {'sum_pct':>8}  result")
    for net, instance, pins, top_drop, own, total, passed in table:
        print(f"ir_levels: {net:5} {instance:10} {pins:5d} {top_drop * 1e3:8.2f} {own * 1e3:8.2f} "
              f"{total * 1e3:8.2f} {100 * total / args.supply:7.2f}%  {'pass' if passed else 'FAIL'}")
    print(f"ir_levels: limit {args.limit}% of {args.supply} V, {limit * 1e3:.1f} mV")
    print(f"ir_levels: {'FAIL' if failed or not table else 'PASS'}")
    return 1 if failed or not table else 0


if __name__ == "__main__":
    sys.exit(main())
