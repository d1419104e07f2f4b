#!/usr/bin/env python3
"""Check a scan shift trace against the planned chain lengths.

Each line of the trace holds the scan inputs driven after a falling edge and
the scan outputs sampled before it, most significant chain first. A bit shifted
into a chain of L flops comes out L lines later, inverted once for each QN
stage. Lengths are given as INDEX=LENGTH.
"""
import sys


def main():
    trace_file, plans = sys.argv[1], sys.argv[2:]
    lengths = dict((int(index), int(length)) for index, length in (plan.split("=") for plan in plans))
    lines = [line.split() for line in open(trace_file) if line.strip()]
    if not lines or not lengths:
        print("SCAN FAIL empty trace or no chain lengths")
        return 1
    width = len(lines[0][0])
    errors = 0
    # Line k holds the output after rising edge k and the input for edge k + 1
    inputs = [line[0][::-1] for line in lines]
    outputs = [line[1][::-1] for line in lines]
    for chain in range(width):
        if chain not in lengths:
            print(f"SCAN FAIL chain {chain} has no planned length")
            errors += 1
            continue
        length = lengths[chain]
        if length <= 0 or length + 64 > len(lines):
            print(f"SCAN FAIL chain {chain}: length {length} does not fit a trace of {len(lines)} cycles")
            errors += 1
            continue
        misses = 0
        for cycle in range(len(lines) - length):
            expected = int(inputs[cycle][chain]) ^ (length % 2)
            seen = outputs[cycle + length][chain]
            if seen != str(expected):
                misses += 1
        if misses:
            print(f"SCAN FAIL chain {chain}: {misses} bits wrong at length {length}")
            errors += 1
    if errors:
        print(f"SCAN FAIL {errors} chains")
        return 1
    print(f"SCAN PASS {width} chains over {len(lines)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
