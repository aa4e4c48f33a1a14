"""Sums the probe lines of scripts/probe/config_wait.sh over the pix_clk phases.

usage: config_wait_summary.py SUMMARY
Prints, for each synchronizer variant, pix_clk period and class of CTRL write, the lowest and highest number of
data-phase cycles with ahb_readyout low and the number of transfers. A line it can't read, or a class without
transfers, ends it with an error.
"""
import collections
import re
import sys

LINE = re.compile(r"(rtl|late): period (\d+) ps phase (\d+) ps: CTRL (.+?): (\d+) to (\d+) cycles with "
                  r"ahb_readyout low in (\d+) transfers$")


def main(path):
    sums = collections.OrderedDict()
    phases = collections.defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unread line: {line}")
            variant, period, phase, kind, low, high, count = match.groups()
            key = (variant, int(period), kind)
            entry = sums.setdefault(key, [int(low), int(high), 0])
            entry[0] = min(entry[0], int(low))
            entry[1] = max(entry[1], int(high))
            entry[2] += int(count)
            phases[(variant, int(period))].add(int(phase))
    if not sums:
        sys.exit(f"{path}: no probe lines")
    kinds = {key[2] for key in sums}
    for variant, period in phases:
        for kind in kinds:
            if (variant, period, kind) not in sums:
                sys.exit(f"{path}: no {kind} transfers for {variant} at {period} ps")
    for (variant, period, kind), (low, high, count) in sorted(sums.items(), key=lambda item: (item[0][0] != "rtl",
                                                                                                 -item[0][1],
                                                                                                 item[0][2])):
        print(f"{variant:4} {period / 1000:.3f} ns, {len(phases[(variant, period)])} phases: CTRL {kind}: "
              f"{low} to {high} cycles with ahb_readyout low, {count} transfers")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
