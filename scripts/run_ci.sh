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
# Flow through placement
# ---------------------------------------------------------------------------

check flow make flow-ci THREADS=$threads
check equivalence make equivalence THREADS=$threads

check early signoff_partial make --no-print-directory early THREADS=$threads SIGNOFF_CORES=$threads
check own make --no-print-directory -f scripts/checks.mk own-checks THREADS=$threads

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
