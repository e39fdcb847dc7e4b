#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage files."""
import argparse
import collections
import re
import sys

FIELD = re.compile(r"\x01([^\x02]*)\x02([^\x01]*)")
ENTRY = re.compile(r"^C '(.*)' (\d+)$")


def read_points(paths):
    """Hit count of every (file, line) point, summed over the files."""
    points = collections.Counter()
    for path in paths:
        with open(path, encoding="latin-1") as data:
            for number, line in enumerate(data, 1):
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                match = ENTRY.match(line)
                if not match:
                    raise SystemExit("%s:%d: unparsed line" % (path, number))
                fields = dict(FIELD.findall(match.group(1)))
                if "f" not in fields or "l" not in fields:
                    raise SystemExit("%s:%d: point without file or line" % (path, number))
                # A point lists the lines of its block in S, for example "12-14,17".
                point = (fields["f"], fields["l"], fields.get("n", ""), fields.get("S", ""))
                points[point] += int(match.group(2))
    return points


def point_lines(point):
    path, first, _, spans = point
    lines = set()
    for span in filter(None, spans.split(",")):
        low, _, high = span.partition("-")
        lines.update(range(int(low), int(high or low) + 1))
    return path, lines or {int(first)}


def line_hits(points):
    """A line is covered when every point that includes it was hit."""
    covered = {}
    for point, count in points.items():
        path, lines = point_lines(point)
        for line in lines:
            key = (path, line)
            covered[key] = covered.get(key, True) and count > 0
    return covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", nargs="+", help="coverage.dat files")
    parser.add_argument("--prefix", default="rtl/", help="only files whose path contains this")
    parser.add_argument("--target", type=float, default=90.0, help="percent of lines")
    parser.add_argument("--worst", type=int, default=8, help="least covered files to list")
    parser.add_argument("--uncovered", help="write the uncovered lines to this file")
    args = parser.parse_args()

    covered_lines = line_hits(read_points(args.data))
    per_file = collections.defaultdict(lambda: [0, 0])
    uncovered = []
    for key in sorted(covered_lines):
        path, line = key
        at = path.find(args.prefix)
        if at < 0:
            continue
        name = path[at:]
        per_file[name][1] += 1
        if covered_lines[key]:
            per_file[name][0] += 1
        else:
            uncovered.append("%s:%d" % (name, line))
    if not per_file:
        raise SystemExit("no coverage points in files under %s" % args.prefix)

    covered = sum(hit for hit, _ in per_file.values())
    total = sum(count for _, count in per_file.values())
    percent = 100.0 * covered / total
    print("%-40s %7s %7s %7s" % ("File", "Lines", "Hit", "Percent"))
    ranked = sorted(per_file.items(), key=lambda item: item[1][0] / item[1][1])
    for name, (hit, count) in ranked[:args.worst]:
        print("%-40s %7d %7d %6.1f%%" % (name, count, hit, 100.0 * hit / count))
    print("%-40s %7d %7d %6.1f%%" % ("all of " + args.prefix, total, covered, percent))
    if args.uncovered:
        with open(args.uncovered, "w") as out:
            out.write("\n".join(uncovered) + "\n")
    if percent < args.target:
        print("line coverage %.1f%% is below the target of %.1f%%" % (percent, args.target))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
