# Counted steps, for the landing and sign-off scripts
passed=0
failed=0

# run one step into $out/NAME.log, count it and go on
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED (log $out/$name.log)"
    fi
    tail -n 25 "$out/$name.log"
}
