#!/usr/bin/env python3
"""Hold the stitched scan chains to the specification's scan targets."""

import argparse
import re
import sys
from collections import Counter

CHAINS = 16
SPREAD_LIMIT = 0.02
RESET_SYNCHRONIZER = re.compile(r"^u_[a-z_]*reset\.")
MAP_LINE = re.compile(r"^(\d+) (\d+) (\S+) (\S+)$")
REPORT_CHAIN = re.compile(r"^chain +(\d+): +(\d+) flops, domains (.+)$")
REPORT_DOMAIN = re.compile(r"^(\S+) (\d+)$")
REPORT_TOTAL = re.compile(r"^(\d+) flops in (\d+) chains of (\d+) to (\d+), (\d+) lockup latches$")


class InputError(Exception):
    pass


def read_map(path):
    """Elements of each chain in order: (instance, domain), domain 'lockup' for a latch."""
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = MAP_LINE.match(line.strip())
            if not match:
                raise InputError(f"{path}: unparsed line {number}: {line.strip()}")
            chain, position, instance, domain = int(match[1]), int(match[2]), match[3], match[4]
            elements = chains.setdefault(chain, [])
            flops = sum(1 for _, kind in elements if kind != "lockup")
            if position != flops:
                raise InputError(f"{path}: line {number}: chain {chain} has position {position} where {flops} was due")
            elements.append((instance.replace("\\", ""), domain))
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def read_report(path):
    """Flops by domain of each chain, and the closing totals."""
    chains = {}
    total = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            chain = REPORT_CHAIN.match(line)
            closing = REPORT_TOTAL.match(line)
            if chain and total is None:
                domains = Counter()
                for part in chain[3].split(", "):
                    domain = REPORT_DOMAIN.match(part)
                    if not domain:
                        raise InputError(f"{path}: unparsed line {number}: {line}")
                    domains[domain[1]] += int(domain[2])
                if sum(domains.values()) != int(chain[2]):
                    raise InputError(f"{path}: line {number}: domains do not add up to {chain[2]}")
                chains[int(chain[1])] = domains
            elif closing and total is None:
                total = tuple(int(value) for value in closing.groups())
            else:
                raise InputError(f"{path}: unparsed line {number}: {line}")
    if total is None:
        raise InputError(f"{path}: no closing line with the totals")
    return chains, total


def compare(chains, report, total):
    """The map and the report must describe the same chains."""
    domains = {chain: Counter(domain for _, domain in elements if domain != "lockup")
               for chain, elements in chains.items()}
    if domains != report:
        different = sorted(chain for chain in set(domains) | set(report) if domains.get(chain) != report.get(chain))
        raise InputError(f"chain map and report disagree on chains {different}")
    lengths = [sum(counter.values()) for counter in domains.values()]
    lockups = sum(1 for elements in chains.values() for _, domain in elements if domain == "lockup")
    if total != (sum(lengths), len(chains), min(lengths), max(lengths), lockups):
        raise InputError(f"chain map and report disagree on the totals {total}")


def clock_changes(elements):
    """Changes of clock with no lockup latch between, and latches where the clock does not change."""
    missing = []
    stray = []
    previous = None
    latch = None
    for instance, domain in elements:
        if domain == "lockup":
            if latch is not None or previous is None:
                stray.append(instance)
            latch = instance
            continue
        if previous is not None and domain != previous[1]:
            if latch is None:
                missing.append(f"{previous[0]} ({previous[1]}) to {instance} ({domain})")
        elif latch is not None:
            stray.append(latch)
        latch = None
        previous = (instance, domain)
    if latch is not None:
        stray.append(latch)
    return missing, stray


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_map", help="one line per element: chain, position, instance, clock or 'lockup'")
    parser.add_argument("chain_report", help="the stitching summary: flops by clock for each chain, then the totals")
    args = parser.parse_args()

    try:
        chains = read_map(args.chain_map)
        report, total = read_report(args.chain_report)
        compare(chains, report, total)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"check_scan_chains: {error}")
        print("CHAINS FAIL: the chain map could not be judged")
        return 2

    failures = []
    numbers = sorted(chains)
    if numbers != list(range(CHAINS)):
        failures.append(f"chains {numbers[0]} to {numbers[-1]}, {len(numbers)} in all, where 0 to {CHAINS - 1} are due")

    lengths = {chain: sum(1 for _, domain in elements if domain != "lockup") for chain, elements in chains.items()}
    shortest, longest = min(lengths.values()), max(lengths.values())
    spread = (longest - shortest) / longest
    print(f"{len(chains)} chains, {sum(lengths.values())} flops, lengths {shortest} to {longest}, "
          f"spread {spread:.2%}, limit {SPREAD_LIMIT:.0%}")
    if spread > SPREAD_LIMIT:
        short = [chain for chain, count in sorted(lengths.items()) if count < longest * (1 - SPREAD_LIMIT)]
        failures.append(f"lengths {shortest} to {longest} differ by {spread:.2%} (short: chains {short})")

    seen = {}
    for chain in numbers:
        for instance, _ in chains[chain]:
            if instance in seen:
                failures.append(f"{instance} stands in chain {seen[instance]} and chain {chain}")
            seen[instance] = chain

    changes = 0
    for chain in numbers:
        elements = chains[chain]
        flops = [element for element in elements if element[1] != "lockup"]
        if not flops:
            failures.append(f"chain {chain}: no flop")
            continue
        for end, (instance, _) in (("first", flops[0]), ("last", flops[-1])):
            if RESET_SYNCHRONIZER.match(instance):
                failures.append(f"chain {chain}: its {end} flop {instance} is a reset synchronizer")
        missing, stray = clock_changes(elements)
        changes += sum(1 for before, after in zip(flops, flops[1:]) if before[1] != after[1])
        for change in missing:
            failures.append(f"chain {chain}: no lockup latch from {change}")
        for latch in stray:
            failures.append(f"chain {chain}: lockup latch {latch} where the clock does not change")
    lockups = sum(1 for elements in chains.values() for _, domain in elements if domain == "lockup")
    print(f"{changes} changes of clock, {lockups} lockup latches")

    for failure in failures[:10]:
        print(f"  {failure}")
    if len(failures) > 10:
        print(f"  and {len(failures) - 10} more")
    if failures:
        print(f"CHAINS FAIL: {len(failures)} {'fault' if len(failures) == 1 else 'faults'} in the scan chains")
        return 1
    print(f"CHAINS PASS: {CHAINS} chains within {SPREAD_LIMIT:.0%}, a lockup latch at every change of clock, "
          "no chain ending on a reset synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
