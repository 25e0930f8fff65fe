#!/usr/bin/env python3
"""Worst setup and hold slack of the clock gates' enable checks in a sign-off run."""

import argparse
import pathlib
import sys


def read_gating(path):
    worst = {}
    gates = set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[2] not in ("setup", "hold", "recovery", "removal", "output setup", "output hold"):
                raise ValueError(f"{path}:{number}: cannot read {line.strip()[:80]}")
            endpoint = fields[5]
            if not endpoint.endswith("/GATE"):
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: no slack in {line.strip()[:80]}")
            check = fields[2]
            gates.add(endpoint)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, endpoint, fields[6] if len(fields) > 6 else "")
    return worst, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("--modes", nargs="+", default=["func", "pdoff", "shift"])
    parser.add_argument("--least-gates", type=int, default=1,
                        help="fail when a mode and corner times fewer gate enables than this")
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    faults = 0
    summary = []
    print(f"{'mode':6} {'corner':18} {'gates':>5} {'setup_ns':>9} {'hold_ns':>9}  worst setup endpoint")
    for mode in args.modes:
        corners = sorted(path for path in (timing / mode).glob("*") if path.is_dir())
        if not corners:
            print(f"gating: no corners of mode {mode} in {timing}")
            faults += 1
            continue
        for corner in corners:
            table = corner / "sta.tsv"
            if not table.is_file():
                print(f"gating: {table} is missing")
                faults += 1
                continue
            try:
                worst, gates = read_gating(table)
            except ValueError as error:
                print(f"gating: {error}")
                faults += 1
                continue
            if len(gates) < args.least_gates or "setup" not in worst or "hold" not in worst:
                print(f"gating: {mode} at {corner.name} times {len(gates)} gate enables, under {args.least_gates}")
                faults += 1
                continue
            setup, hold = worst["setup"], worst["hold"]
            print(f"{mode:6} {corner.name:18} {len(gates):5d} {setup[0]:9.3f} {hold[0]:9.3f}  {setup[1]}")
            summary.append((setup[0], hold[0], mode, corner.name, len(gates)))
    if faults:
        print(f"gating: {faults} faults")
        return 1
    setup = min(summary)
    hold = min(summary, key=lambda row: row[1])
    print(f"gating: {args.run}: worst setup {setup[0]:.3f} ns ({setup[2]}, {setup[3]}), "
          f"worst hold {hold[1]:.3f} ns ({hold[2]}, {hold[3]}), {max(row[4] for row in summary)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
