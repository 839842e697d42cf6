#!/usr/bin/env bash
# Landing checks in four jobs side by side: the cases and the reset
# simulation, sign-off's function checks of the frozen sources and of the
# sources with the decision patch, and the flow through placement followed
# by the scan shift simulation.
set -u

export HOME="${HOME:-/tmp}"
export TMPDIR=/tmp
mkdir -p build/ci

make ci-cases reset-sim > build/ci/cases.log 2>&1 &
cases=$!
make ci-function > build/ci/function.log 2>&1 &
function=$!
make ci-decision > build/ci/decision.log 2>&1 &
decision=$!
make ci-flow scan-sim THREADS=8 > build/ci/flow.log 2>&1 &
flow=$!

passed=0
failed=0
for step in cases function decision flow; do
    if wait "${!step}"; then
        echo "PASS $step"
        passed=$((passed + 1))
    else
        echo "FAIL $step"
        tail -40 "build/ci/$step.log"
        failed=$((failed + 1))
    fi
done

grep -E "^(PASS|FAIL|ERROR|SIGNOFF|RESET SIM|SCAN SIM)" build/ci/cases.log build/ci/function.log build/ci/decision.log build/ci/flow.log | sed 's/^build\/ci\///'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
