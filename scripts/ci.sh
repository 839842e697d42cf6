#!/usr/bin/env bash
# Landing checks in six jobs side by side: the cases and the reset
# simulation; sign-off's function checks of the frozen sources, of release
# 1.1's and of release 1.2's patched sources; the frozen flow through
# placement with its scan shift simulation; and release 1.2's flow through
# placement with its checks. The patched sources, release 1.2's derived kit
# and the frozen synthesis come first, since several jobs read them (release
# 1.2's floorplan check judges the outline on the frozen synthesis).
set -u

export HOME="${HOME:-/tmp}"
export TMPDIR=/tmp
mkdir -p build/ci

make decision-sources r12-sources r12-derived-kit synth THREADS=8 > build/ci/sources.log 2>&1 || { echo "FAIL sources"; cat build/ci/sources.log; exit 1; }

make ci-cases reset-sim > build/ci/cases.log 2>&1 &
cases=$!
make ci-function > build/ci/function.log 2>&1 &
function=$!
make ci-decision > build/ci/decision.log 2>&1 &
decision=$!
make ci-flow scan-sim THREADS=8 > build/ci/flow.log 2>&1 &
flow=$!
make ci-r12 > build/ci/r12.log 2>&1 &
r12=$!
make r12-ci-flow > build/ci/r12_flow.log 2>&1 &
r12_flow=$!

passed=0
failed=0
for step in cases function decision r12 flow r12_flow; do
    if wait "${!step}"; then
        echo "PASS $step"
        passed=$((passed + 1))
    else
        echo "FAIL $step"
        tail -40 "build/ci/$step.log"
        failed=$((failed + 1))
    fi
done

grep -E "^(PASS|FAIL|ERROR|SIGNOFF|RESET SIM|SCAN SIM)" build/ci/cases.log build/ci/function.log build/ci/decision.log \
    build/ci/r12.log build/ci/flow.log build/ci/r12_flow.log | sed 's/^build\/ci\///'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
