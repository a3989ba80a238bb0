#!/usr/bin/env python3
# Map ring coverage check

import argparse
import re
import sys
from pathlib import Path

COVER = re.compile(r"^COVER map_ring ((?:\w+ \d+ ?)+)$")


def read_run(path):
    """The bench verdict and the ring counts of one run's log, or a reason why not."""
    if not path.is_file():
        return None, f"no log {path}"
    verdict = None
    counts = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH"):
            verdict = line.strip()
        match = COVER.match(line.strip())
        if match:
            if counts is not None:
                return None, "more than one COVER map_ring line"
            fields = match.group(1).split()
            counts = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
    if verdict != "BENCH PASS":
        return None, f"the run did not pass ({verdict or 'no BENCH line'})"
    if counts is None:
        return None, "no COVER map_ring line, the monitor was not bound"
    return counts, None


def main():
    parser = argparse.ArgumentParser(description="Hold ring case runs to the wrap and fill bars")
    parser.add_argument("logs", nargs="+", type=Path, help="logs of the ring case runs")
    parser.add_argument("--wraps", type=int, default=50, help="fewest head wraps and tail wraps")
    parser.add_argument("--fills", type=int, default=1, help="fewest times the ring became full")
    parser.add_argument("--reference", type=Path,
                        help="folder of logs of the same runs, whose COVER lines must be equal")
    arguments = parser.parse_args()

    # Check each run against the bars
    failed = 0
    for path in arguments.logs:
        counts, reason = read_run(path)
        name = path.stem
        if counts is None:
            print(f"ring cover: {name}: FAIL, {reason}")
            failed += 1
            continue
        misses = []
        for key in ("head_wraps", "tail_wraps", "full_times"):
            if key not in counts:
                misses.append(f"no {key} count")
        if misses:
            print(f"ring cover: {name}: FAIL, {', '.join(misses)}")
            failed += 1
            continue
        if counts["head_wraps"] < arguments.wraps:
            misses.append(f"head wraps {counts['head_wraps']} < {arguments.wraps}")
        if counts["tail_wraps"] < arguments.wraps:
            misses.append(f"tail wraps {counts['tail_wraps']} < {arguments.wraps}")
        if counts["full_times"] < arguments.fills:
            misses.append(f"full {counts['full_times']} times < {arguments.fills}")

        # Compare with the reference run
        if arguments.reference is not None:
            reference, reason = read_run(arguments.reference / path.name)
            if reference is None:
                misses.append(f"reference: {reason}")
            elif reference != counts:
                differ = [key for key in sorted(set(reference) | set(counts)) if reference.get(key) != counts.get(key)]
                misses.append("counts differ from the reference in " +
                              ", ".join(f"{key} {counts.get(key)} against {reference.get(key)}" for key in differ))
        summary = (f"head wraps {counts['head_wraps']}, tail wraps {counts['tail_wraps']}, "
                   f"full {counts['full_times']} times for {counts.get('full_cycles', 0)} cycles, "
                   f"max fill {counts.get('max_fill', 0)}")
        if misses:
            print(f"ring cover: {name}: FAIL, {'; '.join(misses)} ({summary})")
            failed += 1
        else:
            same = ", equal to the reference" if arguments.reference is not None else ""
            print(f"ring cover: {name}: pass, {summary}{same}")

    if failed:
        print(f"ring cover: FAIL, {failed} of {len(arguments.logs)} runs")
        return 1
    print(f"ring cover: PASS, {len(arguments.logs)} runs, each with at least {arguments.wraps} wraps of each pointer "
          f"and the ring full at least {arguments.fills} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
