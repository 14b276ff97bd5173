#!/usr/bin/env python3
import argparse
import sys

KEYS = ("worst_slack_ps", "worst_hold_slack_ps", "tns_ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    with open(args.summary) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2 and words[0] in KEYS:
                figures[words[0]] = float(words[1])
    missing = [key for key in KEYS if key not in figures]
    if missing:
        print(f"FAIL route slack: {', '.join(missing)} missing from {args.summary}")
        return 1

    # A miss may land only while the open-items list names it.
    listed = set()
    try:
        with open(args.pending) as pending:
            listed = {line.split()[0] for line in pending if line.strip()}
    except FileNotFoundError:
        pass

    failed = False
    for key, value in figures.items():
        verdict = "pass" if value >= 0 else ("open" if f"route_{key}" in listed else "FAIL")
        print(f"{verdict} {key} {value:.1f}")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
