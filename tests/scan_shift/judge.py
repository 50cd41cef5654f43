#!/usr/bin/env python3
import argparse
import re
import sys

SHIFT = re.compile(r"^SHIFT chain (\d+) (?:length (\d+) intact (\d+) bits|broken: (.*))$")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s")


def read_chains(path):
    chains = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields:
                chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def count_scan_flops(path):
    with open(path) as netlist:
        return sum(1 for line in netlist if SCAN_FLOP.match(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--netlist", required=True, help="the level's netlist as simulated")
    parser.add_argument("--partition-chains", help="the partition's scan_chains.txt, at the top")
    parser.add_argument("--partition-netlist", help="the partition's netlist, at the top")
    args = parser.parse_args()

    # At the top, chain 4g+c is chain c of partition g.
    expected = read_chains(args.chains)
    if args.partition_chains:
        partition = read_chains(args.partition_chains)
        for group in range(4):
            for chain, entry in partition.items():
                expected[4 * group + chain] = entry

    measured = {}
    with open(args.log) as log:
        for line in log:
            match = SHIFT.match(line.strip())
            if match:
                measured[int(match.group(1))] = match.groups()[1:]

    passed = 0
    failed = 0
    for chain in sorted(expected):
        clock, flops = expected[chain]
        result = measured.get(chain)
        if result is None:
            verdict, figure = "FAIL", "not shifted"
        elif result[0] is None:
            verdict, figure = "FAIL", "pattern broken"
        else:
            length, bits = int(result[0]), int(result[1])
            figure = f"{length} flops, {bits} bits intact"
            verdict = "pass" if length == flops else "FAIL"
        print(f"chain {chain:2d}  {clock:8s}  {figure}  expected {flops} flops  {verdict}")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1

    # The chains of a netlist together hold every scan flop in it.
    netlists = [(args.netlist, [c for c in expected if c >= 16 or not args.partition_chains])]
    if args.partition_netlist:
        netlists.append((args.partition_netlist, [c for c in expected if c < 4]))
    for path, chains in netlists:
        flops = count_scan_flops(path)
        in_chains = sum(expected[c][1] for c in chains)
        verdict = "pass" if flops == in_chains else "FAIL"
        print(f"scan flops in {path}  {flops}  in chains {in_chains}  {verdict}")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1

    print(f"scan shift: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
