#!/usr/bin/env python3
# Skew run summary over seeds

import re
import sys


def main():
    build, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    failed = []
    draws = 0
    overflows = 0
    underflows = 0
    latencies = set()
    for seed in range(first, last + 1):
        path = f"{build}/seed_{seed}.log"
        try:
            with open(path) as log:
                text = log.read()
        except OSError:
            failed.append((seed, "no log"))
            continue

        # A seed passes only with its verdict, its summary line and no error.
        summary = re.search(r"^SKEW draws (\d+) latency (-?\d+) (-?\d+) overflows (\d+) underflows (\d+)$", text, re.M)
        if "BENCH PASS" not in text or "BENCH FAIL" in text or re.search(r"^ERROR|%Error", text, re.M):
            failed.append((seed, "failed"))
        if summary is None:
            if not failed or failed[-1][0] != seed:
                failed.append((seed, "no summary line"))
            continue
        draws += int(summary.group(1))
        latencies.update((int(summary.group(2)), int(summary.group(3))))
        overflows += int(summary.group(4))
        underflows += int(summary.group(5))

    seeds = last - first + 1
    latency = "none" if not latencies else f"{min(latencies)} to {max(latencies)} cycles"
    print(f"bench-seeds: {seeds - len(failed)} of {seeds} seeds passed, {draws} draws, latency {latency}, "
          f"{overflows} overflows, {underflows} underflows")
    for seed, why in failed:
        print(f"bench-seeds: seed {seed} {why}, see {build}/seed_{seed}.log")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
