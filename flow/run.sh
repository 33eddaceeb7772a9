#!/usr/bin/env bash
set -euo pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"

# The stage's time and the peak resident memory of its tool go to times.txt.
python3 - "$log" "$@" <<'PYTHON'
import os
import resource
import subprocess
import sys
import time

log, command = sys.argv[1], sys.argv[2:]
start = time.time()
with open(log, "w") as handle:
    status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
if status != 0:
    with open(log) as handle:
        sys.stdout.write("".join(handle.readlines()[-20:]))
    sys.exit(f"run: failed, see {log}")
peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
stage = os.path.splitext(os.path.basename(log))[0]
with open(os.path.join(os.path.dirname(log), "times.txt"), "a") as handle:
    handle.write(f"{stage} {time.time() - start:.0f} {peak_gb:.1f}\n")
PYTHON
