#!/usr/bin/env python3
"""Summary of a sign-off run's report for a run record.

    signoff_summary.py REPORT.json [ITEMS]

Prints the verdict, then one row a check (state, time, items by state) and,
below the table, the text of every item that did not pass (at most ITEMS a
check, 12 unless given). The summary only reads the command's report; it
judges nothing. Exits 1 if the report lacks its verdict or its checks.
"""
import json
import sys
import textwrap


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_summary.py REPORT.json [ITEMS]")
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else 12
    with open(sys.argv[1]) as f:
        report = json.load(f)
    if "verdict" not in report or not report.get("checks"):
        print("signoff_summary.py: the report has no verdict or no checks", file=sys.stderr)
        sys.exit(1)
    print(f"Verdict: SIGNOFF {report['verdict']} (release bars: {report.get('release')})")
    if report.get("not_run"):
        print(f"Not run: {', '.join(report['not_run'])}")
    print()
    rows = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        states = {}
        for item in items:
            states[item.get("status", "?")] = states.get(item.get("status", "?"), 0) + 1
        counts = ", ".join(f"{n} {s}" for s, n in sorted(states.items()))
        rows.append((name, check.get("status", "?"), f"{check.get('seconds', 0):.0f}", counts))
    head = ("check", "state", "seconds", "items")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(4)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(line)
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(line)
    for name, check in report["checks"].items():
        bad = [i for i in check.get("items", []) if i.get("status") != "pass"]
        if not bad:
            continue
        print()
        print(f"{name} ({check.get('status')}):")
        print()
        for item in bad[:limit]:
            text = f"{item.get('name')}: {item.get('status')}: {item.get('text', '')}"
            print(textwrap.fill(text, 76, initial_indent="* ", subsequent_indent="  "))
        if len(bad) > limit:
            print(f"* and {len(bad) - limit} more")


if __name__ == "__main__":
    main()
