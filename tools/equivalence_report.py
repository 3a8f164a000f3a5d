import json
import sys

# one line of verdict and counts from the checker's report, then one line for
# each compare point that differs
try:
    report = json.load(open(sys.argv[1]))
    golden = report["designs"][0]["compare_points"]
    verdict = {"EQUIVALENT": "equal", "NOT-EQUIVALENT": "different"}.get(report["verdict"], "undecided")
    print(f"verdict {verdict} exit {report['exit_code']} points {golden['collected']} "
          f"one_sided {golden['one_sided']} open {golden['open']} broken {golden['broken']} "
          f"wall {report['resources']['wall_s']:.1f}")
    if verdict == "undecided":
        print(f"why {report['verdict']}: {report['why']}")
    for difference in report["comparison"]["differences"]:
        print(f"differs {difference['golden']}")
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"verdict unread {sys.argv[1]}: {error!r}")
    sys.exit(1)
