#!/usr/bin/env python3
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches no)")
ITEMS = ("unconstrained_endpoints", "macros", "supply_pins", "power_grid", "placement")


def main():
    session_log, *stage_logs = sys.argv[1:]
    failures = 0

    unmatched = []
    for path in [session_log] + stage_logs:
        with open(path) as handle:
            unmatched += [line.rstrip() for line in handle if UNMATCHED.search(line)]
    state = "FAIL" if unmatched else "PASS"
    print(f"{state} unmatched_constraints: {len(unmatched)} warnings of objects that the constraints name and the design lacks")
    for line in unmatched[:20]:
        print(f"  {line}")
    failures += bool(unmatched)

    with open(session_log) as handle:
        lines = handle.read().splitlines()
    seen = set()
    for line in lines:
        match = re.match(r"(PASS|FAIL) (\w+):", line)
        if match:
            seen.add(match.group(2))
            failures += match.group(1) == "FAIL"
        if match or line.startswith("  "):
            print(line)

    # a crash or a missing item is a failure, never a pass
    for item in ITEMS:
        if item not in seen:
            print(f"FAIL {item}: no result in {session_log}")
            failures += 1
    if not any(line.startswith("place checks:") for line in lines):
        print("FAIL session: the check did not run to its end")
        failures += 1

    print(f"place checks: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
