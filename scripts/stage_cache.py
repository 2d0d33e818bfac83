#!/usr/bin/env python3
"""Reuse a flow stage's results while its inputs' content is unchanged.

usage: stage_cache.py restore|save WORK STAGE INPUT...
"""

import hashlib
import os
import sys
import time


def digest(inputs):
    total = hashlib.sha256()
    for name in inputs:
        total.update(os.path.relpath(name).encode())
        with open(name, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def stamp_path(work, stage):
    return os.path.join(work, "stamps", stage + ".sha256")


# ORFS decides by file dates. A fresh checkout makes every source look new, and a
# restore of the other level's work makes its views look new (the top's synthesis was
# redone after the slice's results had been moved forward past it). Kept results are
# therefore moved to the last milliseconds before now, each file a microsecond after the
# one before it in their own order, files of one date keeping one date: every kept result
# is then newer than every source and view that was written before the restore. (With a
# millisecond a file, the window reached back three seconds, past the macro view that
# make had written just before, and the slice's synthesis was redone.)
def shift_forward(work):
    dates = {}
    for root, _, names in os.walk(work):
        if os.path.basename(root) == "stamps":
            continue
        for name in names:
            path = os.path.join(root, name)
            if not os.path.islink(path):
                dates.setdefault(os.stat(path).st_mtime_ns, []).append(path)
    if not dates:
        return
    now = time.time_ns()
    step = 1_000
    order = sorted(dates)
    for rank, date in enumerate(order):
        new = now - (len(order) - rank) * step
        for path in dates[date]:
            info = os.stat(path)
            os.utime(path, ns=(info.st_atime_ns, new))


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("restore", "save"):
        sys.exit(__doc__)
    mode, work, stage, inputs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    path = stamp_path(work, stage)
    if mode == "save":
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(digest(inputs) + "\n")
        return
    # exit 1 tells the caller to clean the stage
    if not os.path.exists(path):
        sys.exit(1)
    with open(path) as handle:
        if handle.read().strip() != digest(inputs):
            print(f"{stage}: inputs changed since the last run, the stage is redone")
            sys.exit(1)
    shift_forward(work)
    print(f"{stage}: inputs unchanged, earlier results kept")


if __name__ == "__main__":
    main()
