#!/usr/bin/env python3
"""Holds the static IR drop of each rail in a sign-off report to a budget.

The budget is compared with the full value that the report prints (1.6433 %, not 1.64 %), so the
budgets are given to four decimals. They are release 1.5's own figures, so that the chip keeps the
share of the drop that its grid was given: 1.6433 % on VDD and 1.6863 % on VSS at 889 ps, and
1.8276 % and 1.8731 % at 800 ps. A figure equal to its budget passes.
"""

import argparse
import json
import re
import sys
from decimal import Decimal, InvalidOperation

FIGURE = re.compile(r"^(\d+(?:\.\d+)?) % ")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def budget(text):
    try:
        rail, value = text.split("=")
        return rail, Decimal(value)
    except (ValueError, InvalidOperation):
        raise argparse.ArgumentTypeError("a budget is RAIL=PERCENT, not %r" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--budget", type=budget, nargs="+", required=True, metavar="RAIL=PERCENT")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("FAIL cannot read %s: %s" % (arguments.report, error))
        return 1

    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        print("FAIL %s holds no ir check" % arguments.report)
        return 1
    if check.get("status") != "pass":
        fail("the ir check's status is %s" % check.get("status"))
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}

    for rail, limit in arguments.budget:
        name = "drop/" + rail
        item = items.get(name)
        if item is None:
            fail("%s: no such item in the ir check" % name)
            continue
        if item.get("status") != "pass":
            fail("%s: status %s" % (name, item.get("status")))
        match = FIGURE.match(str(item.get("text", "")))
        if not match:
            fail("%s: cannot read a figure in %r" % (name, item.get("text")))
            continue
        figure = Decimal(match.group(1))
        if figure > limit:
            fail("%s: %s %% over the budget of %s %%" % (name, figure, limit))
        else:
            print("     %s: %s %%, within the budget of %s %%" % (name, figure, limit))

    verdict = "FAIL, %d failure%s" % (len(failures), "" if len(failures) == 1 else "s") if failures else "PASS"
    print("drop in %s: %s" % (arguments.report, verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
