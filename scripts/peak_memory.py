#!/usr/bin/env python3
"""Run a command and record the peak memory of its whole process tree.

Every two seconds the proportional set size (PSS) of the command and of each process below it is summed, so that
pages shared between processes count once. The summary names the peak, the time it came and the wall time, and the
command's exit status is returned. With --profile, the largest sum of each minute is written too, so that runs can
be scheduled by phase. A tree whose memory cannot be read for a whole run is an error.
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree(root):
    children = children_map()
    pending, found = [root], []
    while pending:
        pid = pending.pop()
        found.append(pid)
        pending.extend(children.get(pid, []))
    return found


def pss_kib(pid):
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="file for the summary line")
    parser.add_argument("--label", required=True)
    parser.add_argument("--profile", help="file for the largest sum of each minute")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.monotonic()
    process = subprocess.Popen(command)
    peak_kib, peak_at, peak_processes, samples = 0, 0.0, 0, 0
    minutes = {}
    while process.poll() is None:
        values = [pss_kib(pid) for pid in tree(process.pid)]
        readable = [value for value in values if value is not None]
        if readable:
            samples += 1
            total = sum(readable)
            minute = int((time.monotonic() - start) // 60)
            minutes[minute] = max(minutes.get(minute, 0), total)
            if total > peak_kib:
                peak_kib, peak_at, peak_processes = total, time.monotonic() - start, len(readable)
        time.sleep(args.interval)
    wall = time.monotonic() - start
    status = process.returncode

    if samples == 0 and wall > 2 * args.interval:
        print(f"peak_memory: no sample of {args.label} could be read", file=sys.stderr)
        status = status or 1
    line = (f"{args.label}: peak {peak_kib / 1048576:.1f} GiB ({peak_processes} processes, "
            f"{peak_at / 60:.1f} min in), wall {wall / 60:.1f} min, exit {process.returncode}, {samples} samples")
    with open(args.summary, "w") as summary:
        summary.write(line + "\n")
    if args.profile:
        with open(args.profile, "w") as profile:
            profile.write(f"# {args.label}: minute, largest PSS sum of the process tree in GiB\n")
            for minute in sorted(minutes):
                profile.write(f"{minute} {minutes[minute] / 1048576:.2f}\n")
    print(line, file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
