#!/bin/sh
# Run one case on a built simulator; usage: run_one.sh SIM CASE CASES_DIR TIMEOUT_US LOG [PLUSARGS...]
# A case passes only on its RESULT PASS line with no error printed anywhere.
set -u
sim=$1 case=$2 cases_dir=$3 timeout_us=$4 log=$5
shift 5
build=${BUILD:-$(dirname "$0")/../build/tb}

case $sim in
  verilator) command="$build/verilator/sim +verilator+error+limit+1000000" ;;
  icarus)    command="vvp -n $build/icarus/sim.vvp" ;;
  *) echo "RESULT $case FAIL unknown simulator $sim"; exit 1 ;;
esac

$command +case="$case" +cases_dir="$cases_dir" +timeout_us="$timeout_us" "$@" > "$log" 2>&1
status=$?

if ! grep -q "^RESULT $case " "$log"; then
  echo "RESULT $case FAIL no verdict from the simulator (exit $status), see $log"
  exit 1
fi
verdict=$(grep "^RESULT $case " "$log" | tail -1)
if [ "$verdict" != "RESULT $case PASS" ]; then
  echo "$verdict"
  exit 1
fi
if grep -qE "%Error|%Fatal|^ERROR:|^FATAL:|Assertion failed" "$log"; then
  echo "RESULT $case FAIL error printed in $log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "RESULT $case FAIL simulator exit $status"
  exit 1
fi
echo "$verdict"
