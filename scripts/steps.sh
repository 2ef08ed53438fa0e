# ============================================================================
# steps.sh : step runner shared by the check and sign-off scripts
# ============================================================================

passed=0
failed=0
failures=()

# run one step, keep its log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
}

# signoff verdict of one run, against the verdicts given as a pattern
verdict() {
    local accepted=$1
    local log=$2
    shift 2
    signoff run "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] && grep -Eq "^SIGNOFF ($accepted)" <(tail -n 1 "$log")
}

# closing lines: failures and the count
summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
