#!/usr/bin/env python3
"""Run a command and report the peak memory of its whole process tree.

    peak_memory.py LOG -- COMMAND...

Every two seconds the resident memory of the command and all its descendants
is summed. The peak and the time at
which it was reached are appended to LOG. The exit status is the command's.
"""

import os
import subprocess
import sys
import time
from pathlib import Path

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def tree_rss_kb(root):
    parents, rss = {}, {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            fields = Path(entry.path, "stat").read_text().rsplit(")", 1)[1].split()
            parents[int(entry.name)] = int(fields[1])
            rss[int(entry.name)] = int(fields[21]) * PAGE_KB
        except (OSError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack += children.get(pid, [])
    return total


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print(__doc__, file=sys.stderr)
        return 2
    log, command = Path(sys.argv[1]), sys.argv[3:]
    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_at = 0, 0.0
    while child.poll() is None:
        rss = tree_rss_kb(child.pid)
        if rss > peak:
            peak, peak_at = rss, time.time() - start
        time.sleep(2)
    elapsed = time.time() - start
    with log.open("a") as out:
        out.write(f"peak memory: {peak / 1048576:.1f} GB at {peak_at / 60:.0f} of {elapsed / 60:.0f} min, "
                  f"exit {child.returncode}: {' '.join(command)}\n")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
