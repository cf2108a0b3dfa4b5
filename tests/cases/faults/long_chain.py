#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# long_chain.py   One scan chain made longer than its limit
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The first flops of one core_clk chain are moved to the end of the longest
# other core_clk chain, in the netlist and in the chain list alike, so the
# chains still trace and still shift, but one of them holds 986 flops, one
# above the limit of 985.
TARGET_LENGTH = 986
OUTPUTS = {"Y", "QN", "Q"}


def read_chains(path):
    chains, chain, comments = [], None, []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("#"):
            comments.append(line)
        elif fields[0] == "chain":
            chain = {"header": fields, "flops": [], "lockups": {}}
            chains.append(chain)
        elif fields[0] == "lockup":
            chain["lockups"][len(chain["flops"])] = fields[1]
        else:
            chain["flops"].append(fields[0])
    return comments, chains


def chain_lines(chain):
    lines = [" ".join(chain["header"]) + "\n"]
    for position, flop in enumerate(chain["flops"]):
        if position in chain["lockups"]:
            lines.append(f"  lockup {chain['lockups'][position]}\n")
        lines.append(f"  {flop}\n")
    return "".join(lines)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_pattern(flop):
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape(flop) + r"\s"
    return re.compile(r"^(\s*\w+\s+%s\s*\()(.*?)(\);)" % name, re.M | re.S)


def pin_net(text, flop, pin):
    match = instance_pattern(flop).search(text)
    if not match:
        sys.exit(f"instance {flop} not found")
    found = re.search(r"\.%s\(([^()]*)\)" % pin, match.group(2))
    if not found:
        sys.exit(f"instance {flop} has no pin {pin}")
    return found.group(1).strip()


def set_pin(text, instance, pin, net):
    match = instance_pattern(instance).search(text)
    if not match:
        sys.exit(f"instance {instance} not found")
    body = re.sub(r"(\.%s\()[^()]*(\))" % pin, lambda found: found.group(1) + net + found.group(2),
                  match.group(2), count=1)
    return text[:match.start(2)] + body + text[match.end(2):]


def reader_towards(text, port, source_net):
    """The buffer or inverter on the path to port whose input is source_net."""
    driver = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: re.sub(r"\s+", "", net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name.lstrip("\\"), master, pins)
    alias = {re.sub(r"\s+", "", left): re.sub(r"\s+", "", right)
             for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M)}
    net = port
    for _ in range(100):
        if net in alias:
            if alias[net] == re.sub(r"\s+", "", source_net):
                return None
            net = alias[net]
            continue
        if net not in driver:
            sys.exit(f"{port} is not driven through buffers from {source_net}")
        name, master, pins = driver[net]
        if not re.match(r"(BUF|HB|INV)\w*x", master):
            sys.exit(f"{port} is driven by {master} {name}, not a buffer")
        if pins["A"] == re.sub(r"\s+", "", source_net):
            return name
        net = pins["A"]
    sys.exit(f"no end to the path towards {port}")


def main():
    parser = argparse.ArgumentParser(description="Make one scan chain longer than the shift, in place.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    args = parser.parse_args()

    comments, chains = read_chains(args.chains)
    plain_chains = [index for index, chain in enumerate(chains)
                    if chain["header"][2] == "core_clk" and not chain["lockups"]]
    if len(plain_chains) < 2:
        sys.exit(f"{args.chains} has fewer than two core_clk chains without a lockup latch")
    long_index = max(plain_chains, key=lambda index: len(chains[index]["flops"]))
    donor_index = next(index for index in plain_chains if index != long_index)
    long_chain, donor = chains[long_index], chains[donor_index]
    count = TARGET_LENGTH - len(long_chain["flops"])
    if count < 1 or count + 2 > len(donor["flops"]):
        sys.exit(f"chains {long_index} and {donor_index} cannot make a chain of {TARGET_LENGTH}")
    last = plain(long_chain["flops"][-1])
    moved = plain(donor["flops"][0])
    moved_last = plain(donor["flops"][count - 1])
    second = plain(donor["flops"][count])

    text = open(args.netlist).read()
    last_out = pin_net(text, last, "QN")
    moved_out = pin_net(text, moved_last, "QN")
    donor_in = pin_net(text, moved, "SI")
    output_buffer = reader_towards(text, f"scan_out[{long_index}]", last_out)

    text = set_pin(text, moved, "SI", last_out)
    if output_buffer is None:
        assign = re.compile(r"^(\s*assign\s+scan_out\[%d\]\s*=\s*)([^;]*?)(\s*;)" % long_index, re.M)
        text, count = assign.subn(lambda found: found.group(1) + moved_out + found.group(3), text)
        if count != 1:
            sys.exit(f"scan_out[{long_index}] has {count} assignments")
    else:
        text = set_pin(text, output_buffer, "A", moved_out)
    text = set_pin(text, second, "SI", donor_in)

    long_chain["flops"] += donor["flops"][:count]
    del donor["flops"][:count]
    for chain in (long_chain, donor):
        chain["header"][3] = str(len(chain["flops"]))

    # Written beside and renamed, so that a linked or shared file is never
    # overwritten.
    for path, content in ((args.netlist, text),
                          (args.chains, "".join(comments) + "".join(chain_lines(chain) for chain in chains))):
        with open(path + ".damaged", "w") as out:
            out.write(content)
        os.replace(path + ".damaged", path)
    print(f"chain {long_index} now holds {len(long_chain['flops'])} flops, with {count} flops from {moved} on "
          f"moved from chain {donor_index}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
