#!/bin/bash
# Line coverage of the RTL over the short and full cases
set -euo pipefail
build=${BUILD:-build}
python3 tb/run_cases.py --tag short --tag full --sim verilator --coverage --jobs 4
python3 flow/coverage_report.py --dir "$build/coverage" --min 90
