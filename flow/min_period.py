#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# min_period.py   Minimum clock periods from sign-off's timing
# -----------------------------------------------------------------------------
"""Writes the minimum period of each clock of one mode and corner: the clock's
period less the worst setup slack that sign-off's timing gives a path
launched and captured by that clock between registers or macros."""

import argparse
import sys


class PeriodError(Exception):
    pass


def read_timing(path):
    clocks, sinks, setups, worst = {}, {}, [], None
    try:
        stream = open(path)
    except OSError as error:
        raise PeriodError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    clocks[fields[1]] = (float(fields[2]), fields[4].split())
                elif kind == "sink":
                    instance = fields[2].rsplit("/", 1)[0]
                    sinks.setdefault(instance, set()).add(fields[1])
                elif kind == "slack" and fields[1] == "max" and fields[2] == "setup":
                    setups.append((float(fields[4]), fields[3] == "1", fields[5], fields[6]))
                elif kind == "worst" and fields[1] == "max":
                    worst = float(fields[2])
            except (IndexError, ValueError):
                raise PeriodError(f"{path}:{number}: unparsed {kind} line")
    if not clocks or not sinks or not setups or worst is None:
        raise PeriodError(f"{path}: clocks, sinks, setup slacks or the worst setup slack missing")
    return clocks, sinks, setups


def min_periods(clocks, sinks, setups):
    worst = {}
    for slack, to_port, end, start in setups:
        if to_port or "/" not in start:
            continue
        shared = sinks.get(end.rsplit("/", 1)[0], set()) & sinks.get(start.rsplit("/", 1)[0], set())
        for clock in shared:
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, end, start)
    rows = []
    for clock, (period, sources) in sorted(clocks.items()):
        if clock not in worst:
            raise PeriodError(f"no path between registers of {clock}")
        slack, end, start = worst[clock]
        for source in sources:
            rows.append((clock, source, period, slack, period - slack, end, start))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("output", help="table of minimum periods to write")
    args = parser.parse_args()
    try:
        rows = min_periods(*read_timing(args.timing))
    except PeriodError as error:
        print(f"MIN PERIOD FAIL {error}")
        return 1
    with open(args.output, "w") as stream:
        stream.write(f"# Written by flow/min_period.py from {args.timing}, times in ns\n")
        stream.write("# clock\tsource\tperiod\tworst_setup_slack\tminimum_period\tendpoint\tstartpoint\n")
        for clock, source, period, slack, minimum, end, start in rows:
            stream.write(f"{clock}\t{source}\t{period:.6f}\t{slack:.6f}\t{minimum:.6f}\t{end}\t{start}\n")
            print(f"{clock} ({source}): period {period * 1000:.1f} ps, worst setup slack "
                  f"{slack * 1000:.1f} ps, minimum period {minimum * 1000:.1f} ps, at {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
