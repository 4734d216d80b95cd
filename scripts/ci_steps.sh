#!/usr/bin/env bash
set -uo pipefail

times=$CI_DIR/times.txt

log_of() {
    echo "$CI_DIR/${1// /_}.log"
}

# one step in its own process group, with its log and its time line
if [ "${1:-}" = run ]; then
    name=$2
    shift 2
    start=$(date +%s)
    "$@" > "$(log_of "$name")" 2>&1 < /dev/null
    status=$?
    result=passed
    [ $status -eq 0 ] || result=FAILED
    printf '%-36s %6d s  %-7s started at %d s\n' "$name" $(( $(date +%s) - start )) $result \
        $(( start - CI_START )) | tee -a "$times"
    exit $status
fi

mkdir -p "$CI_DIR"
rm -f "$CI_DIR"/*.log
: > "$times"
CI_START=$(date +%s)
export CI_START

names=()
pids=()
stopped=

launch() {
    echo "ci: $1"
    setsid "$0" run "$@" &
    names+=("$1")
    pids+=($!)
}

not_run() {
    printf '%-36s %6s    %s\n' "$1" - "not run" | tee -a "$times"
}

# a step of the main line, whose failure leaves every step after it out
step() {
    if [ -n "$stopped" ]; then
        not_run "$1"
        return
    fi
    launch "$@"
    wait $! || stopped=$1
}

beside() {
    if [ -n "$stopped" ]; then
        not_run "$1"
        return
    fi
    launch "$@"
}

# background steps ignore an interrupt, so their process groups are ended here
stop() {
    trap - INT TERM
    for pid in "${pids[@]}"; do
        kill -TERM -- "-$pid" 2> /dev/null
    done
    echo "ci: interrupted"
    exit 1
}
trap stop INT TERM

# the simulator starts a thread for every CPU it may use, and the reference step inside the
# equivalence check takes no thread count here, so each check that runs them is held by affinity
# to its own CHECK_CPUS processors
last_cpu=$(( $(nproc) - 1 ))
cpus() {
    echo "$(( last_cpu - ($1 + 1) * CHECK_CPUS + 1 ))-$(( last_cpu - $1 * CHECK_CPUS ))"
}

beside "sign-off front end" signoff run signoff/pjd.toml -j "$FRONT_END_JOBS" --only lock,design,bench,coverage,mutants
beside "model tests" env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 "$PYTHON" -m pytest -q model

step "flow lib" make lib
beside "cell-list check on bad inputs" make check-cells-fault

step "flow synth" make synth
beside "x check" taskset -c "$(cpus 0)" make xcheck
beside "x check on an open reset" taskset -c "$(cpus 1)" make xcheck-fault

step "flow floorplan" make floorplan
step "flow place" make place
beside "sign-off early on the placed DEF" signoff run signoff/pjd.toml -j "$EARLY_JOBS" --early "$PLACED_DEF"
beside "floorplan check" make check-floorplan
beside "equivalence of the placed netlist" taskset -c "$(cpus 0)" \
    make equiv-placed ROUTER_THREADS="$CHECK_CPUS" EQUIV_THREADS="$CHECK_CPUS"
placed_proof=${pids[-1]}

step "flow cts" make cts
step "flow route" make route
beside "cell-list check of the layout" make check-cells-layout

# the placed proof builds the placed netlist that the last steps read, and two proofs at once
# would hold much memory, so those steps wait for it
[ -n "$stopped" ] || wait "$placed_proof"
step "netlists of the layout" make layout-netlists
beside "scan shift" taskset -c "$(cpus 1)" make scan-shift
beside "scan shift on a broken link" taskset -c "$(cpus 2)" make scan-shift-fault
beside "equivalence of the last netlist" taskset -c "$(cpus 0)" make equiv-last EQUIV_THREADS="$CHECK_CPUS"
beside "equivalence on a swapped gate" taskset -c "$(cpus 3)" make equiv-fault EQUIV_THREADS="$CHECK_CPUS"

step "flow finish" make finish
step "flow eco" make eco

# verdict
failed=()
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed+=("${names[$index]}")
done
result=passed
[ ${#failed[@]} -eq 0 ] && [ -z "$stopped" ] || result=FAILED
printf '%-36s %6d s  %s\n' "wall clock" $(( $(date +%s) - CI_START )) $result >> "$times"

echo
cat "$times"
for name in "${failed[@]}"; do
    echo
    echo "ci: $name failed, the end of $(log_of "$name"):"
    tail -n 40 "$(log_of "$name")"
done
if [ $result = FAILED ]; then
    printf -v list '%s, ' "${failed[@]}"
    echo
    echo "ci: FAILED: ${list%, }${stopped:+ (the steps after $stopped did not run)}"
    exit 1
fi
echo "ci: every step passed"
