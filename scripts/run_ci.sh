#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh : the checks of every landing, with a pass count
# ---------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Each check runs to the end even when an earlier one failed
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-12s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-12s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Sign-off's word is in its last line; PARTIAL is the best that --only gives
signoff_partial() {
  "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

threads=4

check signoff_fn signoff_partial signoff run -j $threads signoff/genk_ae.toml --only lock,design,bench,mutants,coverage
check eco_src make --no-print-directory eco-cases
check eco_fn signoff_partial signoff run -j $threads signoff/genk_ae_saturated.toml --only lock,design,bench,mutants,coverage
check model python3 -m pytest -q tests

# ---------------------------------------------------------------------------
# Flow through placement: release 1.0, and beside it the 112G grade
# ---------------------------------------------------------------------------

# While the grade's sources are release 1.1's, its bench, mutants and
# coverage are those above; the grade adds its design check, its flow
# through placement with the floorplan and constraint checks, the proof of
# its placed netlist against the release 1.1 sources, and its early check.
# The grade's checks run in a second shell beside release 1.0's, each on
# $threads threads, and report when both are done.
grade_checks() {
  passed=0
  failed=0
  failures=""
  check grade_design signoff_partial signoff run -j $threads signoff/genk_ae_112g.toml --only lock,design \
    --out build/ci/signoff_grade_design
  check grade_flow make --no-print-directory grade-flow-ci THREADS=$threads
  check grade_equiv make --no-print-directory grade-equivalence THREADS=$threads
  check grade_early signoff_partial make --no-print-directory grade-early THREADS=$threads SIGNOFF_CORES=$threads
  echo "$passed $failed$failures" > build/ci/grade.count
}
rm -f build/ci/grade.count
grade_checks > build/ci/grade.out 2>&1 &
grade_pid=$!

check flow make flow-ci THREADS=$threads
check equivalence make equivalence THREADS=$threads

check early signoff_partial make --no-print-directory early THREADS=$threads SIGNOFF_CORES=$threads
check own make --no-print-directory -f scripts/checks.mk own-checks THREADS=$threads

# The grade's shell counts its own checks
wait $grade_pid
cat build/ci/grade.out
if [ -s build/ci/grade.count ]; then
  read -r grade_passed grade_failed grade_failures < build/ci/grade.count
  passed=$((passed + grade_passed))
  failed=$((failed + grade_failed))
  failures="$failures ${grade_failures:-}"
else
  failed=$((failed + 1))
  failures="$failures grade_checks"
  echo "grade_checks FAIL  (no count from the grade's shell)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
