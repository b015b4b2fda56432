#!/bin/sh
# Called by make signoff with the step lists in SIGNOFF_STEPS, ECO11_STEPS and GRADE_STEPS; its
# arguments go to the sign-off command. Once release 1.0 is built, every step runs even when an
# earlier one fails, and the last line counts them.
passed=0
failed=0

step() {
    label=$1
    shift
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "signoff: $label failed"
    fi
}

# RELEASE 1.0
make --no-print-directory clean || exit 1
make --no-print-directory GRADE=1g clean || exit 1
make --no-print-directory gds || exit 1
step "sign-off command on conv3d" signoff run signoff/conv3d.toml "$@"
for target in $SIGNOFF_STEPS; do
    step "$target" make --no-print-directory "$target"
done

# RELEASE 1.1
step eco-1.1 make --no-print-directory eco-1.1
step "sign-off command on conv3d-eco" signoff run signoff/conv3d_eco.toml "$@"
for target in $ECO11_STEPS; do
    step "$target" make --no-print-directory "$target"
done

# RELEASE 1.2
step eco-1.2 make --no-print-directory eco-1.2
step "sign-off command on conv3d_1g" signoff run signoff/conv3d_1g.toml "$@"
for target in $GRADE_STEPS; do
    step "$target" make --no-print-directory "$target"
done

echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
