#!/usr/bin/env python3
"""Stage times of a flow run against the machine's load.

    stage_times.py LOG_DIR LOAD_LOG [EXTRA ...]

LOG_DIR is the flow's log folder of one variant. Each step's log ends with
the flow's line "Elapsed time: ...[h:]min:sec. CPU time: user U sys S (P%).
Peak memory: MKB."; the step ends at the log's date and began its elapsed
time before. LOAD_LOG has one line a minute, "ISO-DATE LOAD1 LOAD5 LOAD15".
EXTRA names further steps as NAME=START,END (ISO dates), for stages outside
the flow's logs. Prints an RST table: step, start, end, elapsed, CPU share,
peak memory, and the one-minute load's mean and peak over the step.
A step log without its elapsed line (still running, or stopped) is listed
as not ended. Exits 1 if LOG_DIR holds no step log or the load log has no
line that parses.
"""
import datetime as dt
import os
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. "
                     r"CPU time: user ([\d.]+) sys ([\d.]+) \((\d+)%\)\. Peak memory: (\d+)KB")


def fail(msg):
    print(f"stage_times.py: {msg}", file=sys.stderr)
    sys.exit(1)


def read_load(path):
    load = []
    with open(path) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 4:
                fail(f"{path}: line does not parse: {line.strip()}")
            try:
                load.append((dt.datetime.fromisoformat(parts[0]), float(parts[1])))
            except ValueError:
                fail(f"{path}: line does not parse: {line.strip()}")
    if not load:
        fail(f"{path}: no load line")
    return load


def hms(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def load_over(load, start, end):
    vals = [v for t, v in load if start <= t <= end]
    if not vals:
        return "no sample"
    return f"{sum(vals) / len(vals):.1f} / {max(vals):.1f}"


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip().splitlines()[2])
    log_dir, load_path = sys.argv[1], sys.argv[2]
    load = read_load(load_path)
    rows = []
    logs = sorted(f for f in os.listdir(log_dir)
                  if re.match(r"\d_\d*_?.*\.log$", f) and not f.endswith(".tmp.log"))
    running = sorted(f for f in os.listdir(log_dir) if f.endswith(".tmp.log"))
    if not logs and not running:
        fail(f"{log_dir}: no step log")
    for name in logs + running:
        path = os.path.join(log_dir, name)
        end = dt.datetime.fromtimestamp(os.path.getmtime(path))
        with open(path, errors="replace") as f:
            found = ELAPSED.findall(f.read())
        step = name[:-len(".tmp.log")] if name.endswith(".tmp.log") else name[:-4]
        if not found:
            rows.append((step, "", end.strftime("%H:%M:%S") + " (last write)", "not ended", "", "", ""))
            continue
        h, m, s, user, sys_, pct, mem = found[-1]
        elapsed = int(h or 0) * 3600 + int(m) * 60 + float(s)
        start = end - dt.timedelta(seconds=elapsed)
        rows.append((step, start.strftime("%H:%M:%S"), end.strftime("%H:%M:%S"), hms(elapsed),
                     f"{pct}%", f"{int(mem) / 1048576:.1f} GB", load_over(load, start, end)))
    for extra in sys.argv[3:]:
        name, _, span = extra.partition("=")
        try:
            start, end = (dt.datetime.fromisoformat(x) for x in span.split(","))
        except ValueError:
            fail(f"extra step does not parse: {extra}")
        rows.append((name, start.strftime("%H:%M:%S"), end.strftime("%H:%M:%S"),
                     hms((end - start).total_seconds()), "", "", load_over(load, start, end)))
    head = ("step", "start", "end", "elapsed", "CPU", "peak memory", "load mean / peak")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
