#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_groups.py   Capture endpoints grouped by cause, and the mask list
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
MACRO_MASTER = "fakeregfile_128x64"
GENERATOR = "flow/capture_groups.py"


class CaptureError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_domains(path):
    if not path.is_file():
        raise CaptureError(f"missing domain list {path}")
    domains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("core_clk", "cfg_clk"):
            raise CaptureError(f"{path}:{number}: unreadable line: {line}")
        instance, master, clock = fields
        domains[instance] = (master, clock)
    if not domains:
        raise CaptureError(f"{path} lists no register")
    return domains


def read_endpoints(path):
    if not path.is_file():
        raise CaptureError(f"missing endpoint list {path}")
    endpoints = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise CaptureError(f"{path}:{number}: unreadable line: {line}")
        try:
            slack = float(fields[0])
        except ValueError:
            raise CaptureError(f"{path}:{number}: unreadable slack: {line}") from None
        endpoints.append((slack, fields[1], fields[2]))
    return endpoints


def read_summary(path):
    if not path.is_file():
        raise CaptureError(f"missing summary {path}")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[1] in CHECKS:
            rows[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
    if set(rows) != set(CHECKS):
        raise CaptureError(f"{path} lacks a setup or hold row")
    return rows


# =============================================================================
# Causes
# =============================================================================

def split_pin(name):
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return instance, pin
    return None, name


def owner(instance, domains, name):
    if instance not in domains:
        raise CaptureError(f"cannot classify {name}: {instance} has no functional clock")
    return domains[instance]


def classify(start, end, domains):
    start_instance, start_pin = split_pin(start)
    end_instance, end_pin = split_pin(end)

    if start_instance is None:
        return "scan input port" if start_pin.startswith("scan_in") else "functional input port"
    if end_instance is None:
        return "scan output port" if end_pin.startswith("scan_out") else "functional output port"

    start_master, start_clock = owner(start_instance, domains, start)
    end_master, end_clock = owner(end_instance, domains, end)

    if start_master == MACRO_MASTER:
        return "from a history macro"
    if end_master == MACRO_MASTER:
        return "into a history macro"
    if end_master.startswith("ICG"):
        return "clock gate enable"
    if "reset_sync" in start_instance or "reset_sync" in end_instance:
        return "reset synchronizer"
    if start_clock != end_clock:
        return f"crossing {start_clock} to {end_clock}"
    # Chain links are timed although scan_en is 0, because the timer keeps
    # the scan input checks whose library condition asks for scan_en 1.
    if end_pin == "SI":
        return "chain link (SI)"
    if end_master.startswith("SDF") or end_master.startswith("DFF"):
        return f"within {end_clock}"
    raise CaptureError(f"cannot classify {start} to {end}")


# =============================================================================
# Tables
# =============================================================================

def group_endpoints(folder, domains):
    groups = {}
    failing = {}
    for corner in CORNERS:
        for check in CHECKS:
            path = folder / f"endpoints_{corner}_{check}.txt"
            for slack, start, end in read_endpoints(path):
                cause = classify(start, end, domains)
                listed, below, worst = groups.get((corner, check, cause), (0, 0, None))
                groups[(corner, check, cause)] = (
                    listed + 1,
                    below + (slack < 0),
                    slack if worst is None else min(worst, slack))
                if slack < 0:
                    failing.setdefault(end, []).append((corner, check, slack, cause))
    return groups, failing


def write_groups(path, groups, summaries, limit):
    lines = [f"# Capture endpoints by cause, written by {GENERATOR}",
             f"# listed: endpoints below {limit}; failing: below 0 ps", ""]
    lines.append(f"{'corner':<7}{'check':<7}{'worst_ps':>10}{'tns_ps':>11}{'failing':>9}")
    for corner in CORNERS:
        for check in CHECKS:
            worst, tns, count = summaries[corner][check]
            lines.append(f"{corner:<7}{check:<7}{worst:>10.2f}{tns:>11.2f}{count:>9d}")
    lines.append("")
    lines.append(f"{'corner':<7}{'check':<7}{'cause':<34}{'listed':>7}{'failing':>9}{'worst_ps':>10}")
    if not groups:
        lines.append("(no endpoint listed)")
    for (corner, check, cause), (listed, below, worst) in sorted(
            groups.items(), key=lambda item: (CORNERS.index(item[0][0]), CHECKS.index(item[0][1]), item[1][2])):
        lines.append(f"{corner:<7}{check:<7}{cause:<34}{listed:>7d}{below:>9d}{worst:>10.2f}")
    path.write_text("\n".join(lines) + "\n")
    return lines


def write_mask(path, failing, domains):
    flops = sorted(end.rsplit("/", 1)[0] for end in failing
                   if "/" in end and domains.get(end.rsplit("/", 1)[0], ("",))[0].startswith("SDF"))
    others = sorted(end for end in failing if end.rsplit("/", 1)[0] not in flops)
    lines = [f"# Chain flops whose captured value the patterns must mask, written by {GENERATOR}",
             "# A flop is listed when any of its pins has negative capture setup or hold slack",
             "# at SS or FF. Failing endpoints that are no chain flop follow as comments."]
    lines += sorted(set(flops))
    for end in others:
        causes = ", ".join(f"{corner} {check} {slack:.2f} ps ({cause})"
                           for corner, check, slack, cause in failing[end])
        lines.append(f"# not a chain flop: {end}: {causes}")
    path.write_text("\n".join(lines) + "\n")
    return len(set(flops)), len(others)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Groups the capture endpoints by cause.")
    parser.add_argument("folder", type=pathlib.Path, help="output folder of the capture timing")
    folder = parser.parse_args().folder

    try:
        domains = read_domains(folder / "domains.txt")
        summaries = {corner: read_summary(folder / f"summary_{corner}.txt") for corner in CORNERS}
        limits = set()
        for corner in CORNERS:
            header = (folder / f"summary_{corner}.txt").read_text()
            match = re.search(r"^# slack limit (\S+) ps$", header, re.MULTILINE)
            if not match:
                raise CaptureError(f"summary_{corner}.txt names no slack limit")
            limits.add(match.group(1))
        if len(limits) != 1:
            raise CaptureError(f"the corners were listed at different slack limits {sorted(limits)}")
        limit = f"{limits.pop()} ps"
        groups, failing = group_endpoints(folder, domains)
        for corner in CORNERS:
            for check in CHECKS:
                counted = sum(below for (c, k, _), (_, below, _) in groups.items() if (c, k) == (corner, check))
                if counted != summaries[corner][check][2]:
                    raise CaptureError(f"{corner} {check}: {counted} failing endpoints grouped, "
                                       f"{summaries[corner][check][2]} in the summary")
    except CaptureError as error:
        print(f"CAPTURE GROUPS FAIL {error}")
        return 1

    for line in write_groups(folder / "groups.txt", groups, summaries, limit):
        print(line)
    flops, others = write_mask(folder / "mask.txt", failing, domains)
    print(f"CAPTURE mask {flops} chain flops, {others} other failing endpoints, in {folder / 'mask.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
