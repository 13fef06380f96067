#!/usr/bin/env python3
"""Peak memory in use on the machine while a set of processes runs.

Samples MemTotal - MemAvailable from /proc/meminfo every few seconds until
every process given by --pid has ended, and writes one line: the label, the
memory in use before the first sample's processes started work (the first
sample), the peak, and the number of samples. It measures the whole machine,
so anything else running at the same time is counted too.

Exit 1 when /proc/meminfo can't be read or no sample was taken, so a missing
figure never reads as zero.
"""
import argparse
import os
import sys
import time


def in_use_mib():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024.0


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pid", type=int, action="append", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    args = parser.parse_args()
    try:
        first = in_use_mib()
    except (OSError, KeyError, ValueError) as error:
        print(f"Memory: FAIL, /proc/meminfo not read: {error}", file=sys.stderr)
        return 1
    peak, samples = first, 1
    while any(alive(pid) for pid in args.pid):
        time.sleep(args.every)
        peak = max(peak, in_use_mib())
        samples += 1
    with open(args.out, "a") as out:
        out.write(f"{args.label}\tstart {first / 1024:.1f} GiB\tpeak {peak / 1024:.1f} GiB\t{samples} samples\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
