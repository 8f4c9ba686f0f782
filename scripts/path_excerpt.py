"""Print the path with the least slack from an OpenSTA report_checks file.

usage: python3 scripts/path_excerpt.py REPORT [GROUP]

Paths start at a 'Startpoint:' line and end at their 'slack' line. With
GROUP, only paths of that path group count (for example clk_core). The script
stops with an error when the file holds no path, or when a path has no slack
line, so that an empty or cut report is never read as a pass.
"""
import re
import sys


def paths(lines):
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            if current is not None:
                raise SystemExit("path_excerpt: a path ends without a slack line")
            current = [line]
        elif current is not None:
            current.append(line)
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                yield float(match.group(1)), current
                current = None
    if current is not None:
        raise SystemExit("path_excerpt: the last path has no slack line")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    group = sys.argv[2] if len(sys.argv) == 3 else None
    with open(sys.argv[1]) as report:
        lines = report.read().splitlines()
    best = None
    for slack, path in paths(lines):
        if group is not None and not any(line == f"Path Group: {group}" for line in path):
            continue
        if best is None or slack < best[0]:
            best = (slack, path)
    if best is None:
        raise SystemExit(f"path_excerpt: no path{' of group ' + group if group else ''} in {sys.argv[1]}")
    print("\n".join(best[1]))


if __name__ == "__main__":
    main()
