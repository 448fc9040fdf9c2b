#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route.py  router violations, unrouted nets and slack of a routed stage
# -----------------------------------------------------------------------------

import argparse
import sys

# Figure, and the smallest value that passes
BOUNDS = {
    "router_violations": None,
    "unrouted_nets":     None,
    "setup_wns_slow":    0.0,
    "hold_wns_slow":     0.0,
    "setup_wns_fast":    0.0,
    "hold_wns_fast":     0.0,
}


def main():
    parser = argparse.ArgumentParser(description="hold a routed stage to zero violations and positive slack")
    parser.add_argument("figures", nargs="+", help="figure files; a later file's figure replaces an earlier one's")
    args = parser.parse_args()

    figures = {}
    for path in args.figures:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"check_route: unparsed line in {path}: {line.rstrip()}")
                figures[fields[0]] = float(fields[1])

    failed = 0
    for name, least in BOUNDS.items():
        if name not in figures:
            print(f"FAIL  {name:18s} missing from {' '.join(args.figures)}")
            failed += 1
            continue
        value = figures[name]
        good = value == 0 if least is None else value >= least
        bound = "= 0" if least is None else f">= {least:g}"
        print(f"{'PASS' if good else 'FAIL'}  {name:18s} {value:10g}  ({bound})")
        failed += not good
    if failed:
        print(f"ROUTE CHECK FAILED: {failed} figures")
        sys.exit(1)
    print("ROUTE CHECK PASSED")


if __name__ == "__main__":
    main()
