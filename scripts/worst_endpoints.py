#!/usr/bin/env python3
# =============================================================================
# worst_endpoints.py    Worst setup and hold endpoints of a sign-off run
# =============================================================================
import argparse
import pathlib
import sys


def endpoints(tsv, kind):
    check = "max" if kind == "setup" else "min"
    found = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != check or fields[2] != kind:
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit(f"worst_endpoints: FAIL unparsed line in {tsv}: {line}")
        endpoint, start = fields[5], fields[6]
        if endpoint not in found or slack < found[endpoint][0]:
            found[endpoint] = (slack, start)
    if not found:
        sys.exit(f"worst_endpoints: FAIL no {kind} slack in {tsv}")
    return sorted((slack, endpoint, start) for endpoint, (slack, start) in found.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the sign-off's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
        tsv = args.timing / args.mode / corner / "sta.tsv"
        if not tsv.is_file():
            sys.exit(f"worst_endpoints: FAIL no {tsv}")
        rows = endpoints(tsv, kind)[:args.count]
        width = max(len(row[1]) for row in rows)
        start_width = max(len(row[2]) for row in rows)
        rule = f"{'=' * 9}  {'=' * width}  {'=' * start_width}"
        print(f"{kind.capitalize()}, {corner}, {args.mode}\n")
        print(rule)
        print(f"{'Slack ns':9}  {'Endpoint':{width}}  Startpoint")
        print(rule)
        for slack, endpoint, start in rows:
            print(f"{slack:+9.3f}  {endpoint:{width}}  {start}")
        print(rule + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
