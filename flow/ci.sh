#!/bin/sh
# Called by make ci. CI_FUNCTION, CI_BASE, CI_GRADE and CI_COMPACT hold the steps of four lanes that
# share no build folder: the bench and model checks, the release 1.0 layout, the 1 GHz grade's layout
# and the compact derivative's layout. CI_LAST holds the steps that read two lanes' layouts, such as
# the derivative's floorplan check against 1.0's pins; they run once every lane has ended.
# The library set and the copies of the RTL, which more than one lane reads, are made first. The lanes
# then run side by side, each step even when an earlier one failed; each lane writes its log and its
# counts, the logs are printed lane by lane, and the last line counts every step.
log=build/ci
mkdir -p "$log" || exit 1
rm -f "$log"/*.log "$log"/*.count

make --no-print-directory lib build/rev1/src/applied build/rev2/src/applied build/rev2/before-mend/applied || { echo "ci: shared inputs failed"; exit 1; }

lane() {
    name=$1
    shift
    passed=0
    failed=0
    for step in "$@"; do
        echo "ci: $step"
        if make --no-print-directory "$step"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "ci: $step failed"
        fi
    done
    echo "$passed $failed" > "$log/$name.count"
}

start=$(date +%s)
lane function $CI_FUNCTION > "$log/function.log" 2>&1 &
lane base $CI_BASE > "$log/base.log" 2>&1 &
lane grade $CI_GRADE > "$log/grade.log" 2>&1 &
lane compact $CI_COMPACT > "$log/compact.log" 2>&1 &
wait
lane last $CI_LAST > "$log/last.log" 2>&1

passed=0
failed=0
for name in function base grade compact last; do
    echo "ci: lane $name"
    cat "$log/$name.log"
    if [ -f "$log/$name.count" ]; then
        read p f < "$log/$name.count"
        passed=$((passed + p))
        failed=$((failed + f))
    else
        echo "ci: lane $name wrote no counts"
        failed=$((failed + 1))
    fi
done
echo "ci: lanes took $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
test $failed -eq 0
