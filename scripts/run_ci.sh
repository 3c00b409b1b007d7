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
# Flow through placement: release 1.0, and beside it the 112G grade, the
# spare-cell base, the grade's low-power layout and its compact slot
# ---------------------------------------------------------------------------

# While the sources of the grade and the base are release 1.1's, their
# bench, mutants and coverage are those above; release 1.5's, which release
# 1.6 shares, are in a shell below. Each adds its design check, its flow
# through placement with the floorplan, scan and constraint checks (the
# base's, release 1.5's and release 1.6's with the spares counted into the
# utilization and the spare check on the placed layout; release 1.6's with
# its own utilization band, 2:1 die and strips), the proof of its placed
# netlist against its sources, and its early check. Each runs in a shell of its own beside release 1.0's, on
# $threads threads, and reports when all are done.
# side_checks NAME CONFIG: NAME is the make prefix and names the count
side_checks() {
  local name=$1 config=$2 begin=$SECONDS
  passed=0
  failed=0
  failures=""
  check ${name}_design signoff_partial signoff run -j $threads $config --only lock,design \
    --out build/ci/signoff_${name}_design
  check ${name}_flow make --no-print-directory $name-flow-ci THREADS=$threads
  check ${name}_equiv make --no-print-directory $name-equivalence THREADS=$threads
  check ${name}_early signoff_partial make --no-print-directory $name-early THREADS=$threads SIGNOFF_CORES=$threads
  echo "shell $name: $((SECONDS - begin)) s from $begin s to $SECONDS s"
  echo "$passed $failed$failures" > build/ci/$name.count
}
# The copies of releases 1.4 and 1.5 are made here, before the shells that
# read them start
check pause_src make --no-print-directory pause-cases
check power_src make --no-print-directory power-src

sides="grade:signoff/genk_ae_112g.toml spare:signoff/genk_ae_112g_spare.toml power:signoff/genk_ae_112g_power.toml
       compact:signoff/genk_ae_112g_compact.toml"
side_pids=""
for side in $sides; do
  rm -f build/ci/${side%%:*}.count
  side_checks ${side%%:*} ${side#*:} > build/ci/${side%%:*}.out 2>&1 &
  side_pids="$side_pids $!"
done

# Release 1.4 has sources of its own, made above: the release 1.1 copy with
# the pause patch. Its bench with the new runs, mutants and coverage, the
# release 1.1 runs on its sources compared cycle for cycle, and the proof of
# its synthesized netlist against its RTL run in a shell of their own.
pause_checks() {
  local begin=$SECONDS
  passed=0
  failed=0
  failures=""
  check pause_fn signoff_partial signoff run -j $threads signoff/genk_ae_112g_pause.toml \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff_pause_fn
  check pause_same make --no-print-directory pause-same
  check pause_proof make --no-print-directory pause-proof THREADS=$threads
  echo "shell pause: $((SECONDS - begin)) s from $begin s to $SECONDS s"
  echo "$passed $failed$failures" > build/ci/pause.count
}
rm -f build/ci/pause.count
pause_checks > build/ci/pause.out 2>&1 &
side_pids="$side_pids $!"
sides="$sides pause:"

# Release 1.5 has sources of its own too, made above: release 1.4's with the
# clock gates. Its bench, mutants and coverage, and its runs compared cycle
# for cycle with release 1.4's at every output but scan_out, run in a shell
# of their own; its design check, flow, proof and early check are a side
# above.
power_checks() {
  local begin=$SECONDS
  passed=0
  failed=0
  failures=""
  check power_fn signoff_partial signoff run -j $threads signoff/genk_ae_112g_power.toml \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff_power_fn
  check power_same make --no-print-directory power-same
  echo "shell power_fn: $((SECONDS - begin)) s from $begin s to $SECONDS s"
  echo "$passed $failed$failures" > build/ci/power_fn.count
}
rm -f build/ci/power_fn.count
power_checks > build/ci/power_fn.out 2>&1 &
side_pids="$side_pids $!"
sides="$sides power_fn:"

check flow make flow-ci THREADS=$threads
check equivalence make equivalence THREADS=$threads

check early signoff_partial make --no-print-directory early THREADS=$threads SIGNOFF_CORES=$threads
check own make --no-print-directory -f scripts/checks.mk own-checks THREADS=$threads
echo "shell main: $SECONDS s"

# Each side's shell counts its own checks
wait $side_pids

# Release 1.6 has no RTL change: its synthesized netlist equals release
# 1.5's, both made by the sides above
check compact_same make --no-print-directory compact-same-netlist
for side in $sides; do
  name=${side%%:*}
  cat build/ci/$name.out
  if [ -s build/ci/$name.count ]; then
    read -r side_passed side_failed side_failures < build/ci/$name.count
    passed=$((passed + side_passed))
    failed=$((failed + side_failed))
    failures="$failures ${side_failures:-}"
  else
    failed=$((failed + 1))
    failures="$failures ${name}_checks"
    echo "${name}_checks FAIL  (no count from its shell)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
