import argparse
import statistics
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("report")
args = parser.parse_args()

groups = defaultdict(lambda: {"buffers": 0, "ends": 0, "distance": [], "fast_before": [], "slow_before": [], "fast_after": []})
for line in open(args.report).read().splitlines()[1:]:
    words = line.split()
    if len(words) != 13:
        raise SystemExit(f"hold_buffers_summary: unparsed line: {line}")
    source, end, count, distance, name = words[0], words[1], int(words[2]), float(words[3]), words[4]
    before = [float(value) for value in words[5:9]]
    after = [float(value) for value in words[9:13]]
    group = groups[(source, end)]
    group["buffers"] += count
    group["ends"] += 1
    if distance == distance:
        group["distance"].append(distance)
    if before[0] == before[0]:
        group["fast_before"].append(min(before[0], before[2]))
        group["slow_before"].append(min(before[1], before[3]))
        group["fast_after"].append(min(after[0], after[2]))

print(f"{'path':22s} {'buffers':>7s} {'ends':>5s} {'distance':>8s} {'FF before':>13s} {'FF after':>13s} {'FF before <0 / 0-15 / >=15':>27s}")
for (source, end), group in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
    fast = group["fast_before"]
    distance = statistics.median(group["distance"]) if group["distance"] else float("nan")
    if fast:
        low = sum(1 for value in fast if value < 0)
        middle = sum(1 for value in fast if 0 <= value < 15)
        bands = f"{low} / {middle} / {len(fast) - low - middle}"
        before = f"{min(fast):6.1f} {statistics.median(fast):6.1f}"
        after = f"{min(group['fast_after']):6.1f} {statistics.median(group['fast_after']):6.1f}"
    else:
        bands, before, after = "not timed", "-", "-"
    print(f"{source + ' -> ' + end:22s} {group['buffers']:7d} {group['ends']:5d} {distance:8.1f} {before:>13s} {after:>13s} {bands:>27s}")
