#!/bin/sh
# Called by make signoff with the step lists in SIGNOFF_STEPS, ECO11_STEPS, GRADE_STEPS and COMPACT_STEPS;
# its arguments go to the sign-off command. The 1.0 to 1.1 chain, the grade and the derivative share no
# layout, so they run side by side in three lanes, each at the thread count that make pins. The grade's
# and the derivative's sign-off wait for 1.0's final DEF, which their frozen tables read. Only
# SIGNOFF_SLOTS sign-off runs go at once (one by default): two whole sign-offs of this block side by side
# filled the machine's 47 GB, and the kernel killed both. Every step of a lane runs even when an earlier
# one failed; each lane writes its log and its counts, the logs are printed lane by lane, and the last
# lines give the wall time, the peak memory in use and the count of every step.
log=build/signoff-lanes
slots=${SIGNOFF_SLOTS:-1}
rm -rf "$log"
mkdir -p "$log" || exit 1

for grade in "" 1g compact; do
    make --no-print-directory GRADE=$grade clean || exit 1
done
make --no-print-directory lib build/rev1/src/applied build/rev2/src/applied build/rev2/before-mend/applied || { echo "signoff: shared inputs failed"; exit 1; }

# MEMORY
# Used memory of the whole machine, sampled every 30 s.
( while :; do free -m | awk '/^Mem:/ { print $3 }'; sleep 30; done ) > "$log/memory_mb.txt" &
sampler=$!

# A sign-off run takes a free slot, a folder made atomically, and waits while none is free.
with_slot() {
    while :; do
        slot=1
        while [ $slot -le $slots ]; do
            if mkdir "$log/slot$slot" 2>/dev/null; then
                "$@"
                status=$?
                rmdir "$log/slot$slot"
                return $status
            fi
            slot=$((slot + 1))
        done
        sleep 20
    done
}

# The lanes that read 1.0's final DEF wait for the base lane to say how its build ended.
wait_for_base() {
    while [ ! -f "$log/base.built" ]; do
        sleep 30
    done
    [ "$(cat "$log/base.built")" = 0 ]
}

lane() {
    name=$1
    shift
    passed=0
    failed=0
    step() {
        label=$1
        shift
        echo "signoff: $label"
        if "$@"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "signoff: $label failed"
        fi
    }
    case $name in
    base)
        make --no-print-directory gds
        echo $? > "$log/base.built"
        if [ "$(cat "$log/base.built")" != 0 ]; then
            echo "signoff: release 1.0 did not build"
            echo "0 1" > "$log/$name.count"
            return
        fi
        step "sign-off command on conv3d" with_slot signoff run signoff/conv3d.toml "$@"
        for target in $SIGNOFF_STEPS; do
            step "$target" make --no-print-directory "$target"
        done
        step eco-1.1 make --no-print-directory eco-1.1
        step "sign-off command on conv3d-eco" with_slot signoff run signoff/conv3d_eco.toml "$@"
        for target in $ECO11_STEPS; do
            step "$target" make --no-print-directory "$target"
        done
        ;;
    grade)
        step eco-1.2 make --no-print-directory eco-1.2
        step "release 1.0 database" wait_for_base
        step "sign-off command on conv3d_1g" with_slot signoff run signoff/conv3d_1g.toml "$@"
        for target in $GRADE_STEPS; do
            step "$target" make --no-print-directory "$target"
        done
        ;;
    compact)
        step eco-1.3 make --no-print-directory eco-1.3
        step "release 1.0 database" wait_for_base
        step "sign-off command on conv3d_compact" with_slot signoff run signoff/conv3d_compact.toml "$@"
        for target in $COMPACT_STEPS; do
            step "$target" make --no-print-directory "$target"
        done
        ;;
    esac
    echo "$passed $failed" > "$log/$name.count"
}

start=$(date +%s)
lane base "$@" > "$log/base.log" 2>&1 &
lanes=$!
lane grade "$@" > "$log/grade.log" 2>&1 &
lanes="$lanes $!"
lane compact "$@" > "$log/compact.log" 2>&1 &
lanes="$lanes $!"
wait $lanes
kill $sampler

passed=0
failed=0
for name in base grade compact; do
    echo "signoff: lane $name"
    cat "$log/$name.log"
    if [ -f "$log/$name.count" ]; then
        read p f < "$log/$name.count"
        passed=$((passed + p))
        failed=$((failed + f))
    else
        echo "signoff: lane $name wrote no counts"
        failed=$((failed + 1))
    fi
done
echo "signoff: lanes took $(( $(date +%s) - start )) s, at most $(sort -n "$log/memory_mb.txt" | tail -n 1) MB of memory in use"
echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
