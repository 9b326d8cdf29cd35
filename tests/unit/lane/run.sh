#!/bin/bash
# Lane unit tests
set -euo pipefail
exec python3 "$(dirname "$0")/run_tests.py" "$@"
