#!/usr/bin/env python3
"""Per-iteration record of a detailed route, read from the router's log.

For each optimization iteration: markers at its end, elapsed time, memory and peak memory, and the marker
types by layer of the last iteration (or of each, with --all-tables). Pin access and track assignment are
listed as stages before the iterations.

    python3 scripts/route_record.py LOG [--all-tables] [--csv OUT]

Fails (exit 1) on a log that has no iteration, on an iteration without its marker count or its time line,
and on a marker table whose rows do not parse. A route that is still running is reported as such, with its
last complete iteration; the exit code is then 2, so that a record of an unfinished route is never taken for
a finished one.
"""
import re
import sys

# The schedule names its iterations by kind: optimization, guides tiles, stubborn tiles
ITER = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) ([a-z ]+?) iteration")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
TIME = re.compile(r"\[INFO DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+), memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")
STAGE = re.compile(r"\[INFO DRT-01(?:65|81|87|94)\] Start (.*)\.")
DONE = re.compile(r"\[INFO DRT-0198\] Complete detail routing")
TOTAL_WL = re.compile(r"Total wire length = ([\d.]+) um")


def seconds(text):
    parts = [int(p) for p in text.split(":")]
    total = 0
    for p in parts:
        total = total * 60 + p
    return total


def hms(value):
    return "%d:%02d:%02d" % (value // 3600, value // 60 % 60, value % 60)


def parse(lines):
    stages = []
    iterations = []
    current = None
    pending_stage = None
    done = False
    i = 0
    while i < len(lines):
        line = lines[i]
        m = ITER.search(line)
        if m:
            current = {"iteration": int(m.group(1)), "kind": m.group(2), "markers": None, "elapsed": None, "memory": None,
                       "peak": None, "table": None}
            iterations.append(current)
            pending_stage = None
            i += 1
            continue
        m = STAGE.search(line)
        if m and current is None:
            pending_stage = m.group(1)
        m = COUNT.search(line)
        if m:
            if current is None:
                raise ValueError("line %d: marker count outside an iteration" % (i + 1))
            if current["markers"] is not None:
                raise ValueError("line %d: a second marker count in iteration %d (an iteration header "
                                 "that does not parse?)" % (i + 1, current["iteration"]))
            current["markers"] = int(m.group(1))
            # The table follows: a header row of layers, then one row per marker type, until the time line
            if i + 1 < len(lines) and lines[i + 1].startswith("Viol/Layer"):
                layers = lines[i + 1].split()[1:]
                table = {}
                j = i + 2
                while j < len(lines) and not lines[j].startswith("[INFO"):
                    row = lines[j].rstrip("\n")
                    m2 = re.match(r"^(.*?)\s+((?:\d+\s*)+)$", row)
                    if not m2:
                        raise ValueError("line %d: marker table row does not parse: %r" % (j + 1, row))
                    counts = [int(v) for v in m2.group(2).split()]
                    if len(counts) != len(layers):
                        raise ValueError("line %d: %d counts for %d layers" % (j + 1, len(counts), len(layers)))
                    table[m2.group(1).strip()] = dict(zip(layers, counts))
                    j += 1
                current["table"] = (layers, table)
                i = j
                continue
            if current["markers"] != 0:
                raise ValueError("line %d: %d markers without their table" % (i + 1, current["markers"]))
        m = TIME.search(line)
        if m:
            entry = {"cpu": seconds(m.group(1)), "elapsed": seconds(m.group(2)),
                     "memory": float(m.group(3)), "peak": float(m.group(4))}
            if current is not None and current["markers"] is not None and current["elapsed"] is None:
                current.update({k: entry[k] for k in ("elapsed", "memory", "peak")})
            elif current is None and pending_stage:
                stages.append((pending_stage, entry))
                pending_stage = None
        if DONE.search(line):
            done = True
        i += 1
    return stages, iterations, done


def main(argv):
    if len(argv) < 2:
        print("usage: route_record.py LOG [--all-tables] [--csv OUT]", file=sys.stderr)
        return 1
    path = argv[1]
    all_tables = "--all-tables" in argv
    csv_out = argv[argv.index("--csv") + 1] if "--csv" in argv else None
    try:
        with open(path) as handle:
            lines = handle.readlines()
        stages, iterations, done = parse(lines)
    except (OSError, ValueError) as error:
        print("FAIL route record: %s" % error)
        return 1

    complete = [it for it in iterations if it["markers"] is not None and it["elapsed"] is not None]
    running = [it for it in iterations if it not in complete]
    if not complete:
        print("FAIL route record: no complete iteration in %s" % path)
        return 1
    if running and (running[0] is not iterations[-1] or len(running) > 1):
        print("FAIL route record: iteration %d has no marker count or time line" % running[0]["iteration"])
        return 1

    print("Detailed route record of %s" % path)
    for name, entry in stages:
        print("  %-28s %s elapsed, peak %.1f GB" % (name, hms(entry["elapsed"]), entry["peak"] / 1000))
    print("  %9s %-16s %9s %10s %11s %9s" % ("iteration", "kind", "markers", "elapsed", "memory GB", "peak GB"))
    total = sum(e["elapsed"] for _, e in stages)
    for it in complete:
        total += it["elapsed"]
        print("  %9d %-16s %9d %10s %11.1f %9.1f" % (it["iteration"], it["kind"], it["markers"], hms(it["elapsed"]),
                                                it["memory"] / 1000, it["peak"] / 1000))
    print("  elapsed in the stages and iterations listed: %s; peak %.1f GB" %
          (hms(total), max([it["peak"] for it in complete] + [e["peak"] for _, e in stages]) / 1000))
    shown = complete if all_tables else [complete[-1]]
    for it in shown:
        if it["table"] is None:
            print("  iteration %d: no markers" % it["iteration"])
            continue
        layers, table = it["table"]
        print("  marker types by layer after iteration %d:" % it["iteration"])
        used = [l for l in layers if any(table[t][l] for t in table)]
        print("    %-16s" % "type" + "".join("%7s" % l for l in used) + "%8s" % "total")
        for kind in sorted(table):
            row = table[kind]
            print("    %-16s" % kind + "".join("%7d" % row[l] for l in used) + "%8d" % sum(row.values()))
    if csv_out:
        with open(csv_out, "w") as handle:
            handle.write("iteration,markers,elapsed_s,memory_mb,peak_mb\n")
            for it in complete:
                handle.write("%d,%d,%d,%.0f,%.0f\n" % (it["iteration"], it["markers"], it["elapsed"],
                                                         it["memory"], it["peak"]))
    if running or not done:
        print("Route still running or stopped: last complete iteration %d" % complete[-1]["iteration"])
        return 2
    print("Route complete after iteration %d with %d markers" % (complete[-1]["iteration"], complete[-1]["markers"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
