#!/usr/bin/env python3
# ============================================================================
# stage_times.py
# Stage start, end and duration from a build's logs
# ============================================================================
"""Usage: stage_times.py BUILD_DIR [START_EPOCH]

Every stage of the flow writes its own log, so a log's creation time is the
stage's start and its last write is the stage's end. Times are printed in
minutes from START_EPOCH (default: the earliest log).
"""

import os
import sys
from pathlib import Path

# Logs of the flow, the project's checks and the sign-off runs
PATTERNS = [
    "tmu_slice/logs/*.log",
    "tmu_slice/orfs/logs/asap7/tmu_slice/base/*.log",
    "ketou_tmu/logs/*.log",
    "ketou_tmu/orfs/logs/asap7/ketou_tmu/base/*.log",
    "signoff/*/report.json",
    "*/*.log",
]


def birth_time(path):
    result = os.stat(path)
    birth = getattr(result, "st_birthtime", None)
    if birth is None:
        # Linux exposes the creation time only through statx
        import subprocess
        text = subprocess.run(["stat", "-c", "%W", str(path)], check=True,
                              capture_output=True, text=True).stdout.strip()
        birth = int(text)
    if birth <= 0:
        sys.exit(f"stage_times: no creation time for {path}")
    return birth


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    build = Path(sys.argv[1])
    if not build.is_dir():
        sys.exit(f"stage_times: no build folder {build}")

    seen = set()
    rows = []
    for pattern in PATTERNS:
        for path in sorted(build.glob(pattern)):
            if path in seen or not path.is_file():
                continue
            seen.add(path)
            start = birth_time(path)
            end = int(path.stat().st_mtime)
            rows.append((start, end, path.relative_to(build)))
    if not rows:
        sys.exit(f"stage_times: no logs under {build}")

    origin = int(sys.argv[2]) if len(sys.argv) == 3 else min(r[0] for r in rows)
    print(f"{'start/min':>9} {'end/min':>8} {'minutes':>8}  log")
    for start, end, name in sorted(rows):
        print(f"{(start - origin) / 60:9.1f} {(end - origin) / 60:8.1f} "
              f"{(end - start) / 60:8.1f}  {name}")


if __name__ == "__main__":
    main()
