#!/usr/bin/env bash
# Reference model unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/model-tests}
python=${PYTHON:-python3}

# keep numpy to one thread
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
mkdir -p "$out"

# refuse to run without Python 3.11 or numpy
if ! command -v "$python" >/dev/null 2>&1; then
    echo "model: $python not found"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! "$python" -c 'import sys; sys.exit(0 if sys.version_info >= (3, 11) else 1)'; then
    echo "model: $("$python" --version 2>&1) is older than 3.11"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! "$python" -c 'import numpy' 2>/dev/null; then
    echo "model: numpy cannot be imported"
    echo "0 passed, 1 failed"
    exit 1
fi

# run every test module and keep the log
echo "model: running the model tests, log in $out/model-tests.log"
cd "$root"
"$python" model/tests/run.py --model "${MODEL:-$root/model}" --scratch "$out/scratch" 2>&1 | tee "$out/model-tests.log"
status=${PIPESTATUS[0]}

# trust only a closing count that agrees with the exit status
summary=$(tail -n 1 "$out/model-tests.log")
if ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "model: no closing count (exit $status)"
    echo "0 passed, 1 failed"
    exit 1
fi
failed=${BASH_REMATCH[2]}
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "model: runner exit $status without a failure count"
    echo "${BASH_REMATCH[1]} passed, 1 failed"
    exit 1
fi
exit "$status"
