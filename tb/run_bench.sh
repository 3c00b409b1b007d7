#!/bin/sh
# ---------------------------------------------------------------------------
# run_bench.sh : build the testbench and run every run
# ---------------------------------------------------------------------------
#
# Run from the project root:
#   tb/run_bench.sh [--sim verilator|command] [RUN ...]
# RUN is a run's plusargs without the plus signs, for example "test=random seed=1".
# --sim command runs the event-driven simulator whose command line, taking
# -f FILELIST and plusargs, is given in SIM_CMD (tools/tools.mk sets it).

set -u

simulator=verilator
if [ "${1:-}" = "--sim" ]; then
    simulator=$2
    shift 2
fi

period_ns=0.903
bench_dir=${BENCH_DIR:-build/bench}
file_list=tb/genk_ae_tb.f

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

runs="test=workload
test=edges
test=same_lane
test=backpressure
test=apb_reset
test=core_reset
test=short_reset
test=framing
test=stalled_tap
test=req_gap
test=random seed=1"

if [ $# -gt 0 ]; then
    runs=$(printf '%s\n' "$@")
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

log_dir=$bench_dir/logs/$simulator
mkdir -p "$log_dir"

case $simulator in
    verilator)
        ${VERILATOR:-verilator} --binary --timing -Wno-fatal --timescale 1ps/1ps -j 4 \
            --top-module genk_ae_tb -f $file_list \
            -Mdir "$bench_dir/verilator" -o Vgenk_ae_tb > "$log_dir/build.log" 2>&1 || {
            echo "build failed, see $log_dir/build.log"
            exit 1
        }
        ;;
    command)
        if [ -z "${SIM_CMD:-}" ]; then
            echo "SIM_CMD is not set, so no run was made with the event-driven simulator"
            exit 1
        fi
        ;;
    *)
        echo "unknown simulator $simulator"
        exit 2
        ;;
esac

# ---------------------------------------------------------------------------
# Runs, one log each
# ---------------------------------------------------------------------------

failed=0
rm -f "$log_dir/failed"
total_start=$(date +%s.%N)
printf '%-22s %-10s %8s  %s\n' run simulator seconds result
echo "$runs" | while read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | tr ' ' ',')
    plusargs=$(for word in $run; do printf '+%s ' "$word"; done)
    log=$log_dir/$name.log
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        # shellcheck disable=SC2086
        "$bench_dir/verilator/Vgenk_ae_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        $SIM_CMD -f $file_list $plusargs +period_ns=$period_ns > "$log" 2>&1
    fi
    code=$?
    end=$(date +%s.%N)
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        result=pass
    else
        result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
        echo "$name" >> "$log_dir/failed"
    fi
    printf '%-22s %-10s %8.2f  %s\n' "$name" "$simulator" "$(awk "BEGIN { print $end - $start }")" "$result"
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(awk "BEGIN { print $total_end - $total_start }")"

if [ -s "$log_dir/failed" ]; then
    failed=1
    rm -f "$log_dir/failed"
fi
exit $failed
