#!/bin/sh
# usage: murphi/run.sh [build folder]
# Checks both protocol models, then each with one rule removed, which must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found (Debian package rumur provides rumur)" >&2
        exit 2
    fi
done
mkdir -p "$build" || exit 2

passed=0
failed=0

# verify NAME SOURCE EXPECT
verify() {
    name=$1
    source=$2
    expect=$3
    log=$build/$name.log

    if ! rumur --threads "$threads" --deadlock-detection stuck \
            -o "$build/$name.c" "$source" >"$build/$name.gen.log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            >"$build/$name.cc.log" 2>&1; then
        result=build-error
    else
        start=$(date +%s)
        timeout "$limit" "$build/$name" >"$log" 2>&1
        code=$?
        seconds=$(( $(date +%s) - start ))
        if [ "$code" -eq 124 ]; then
            result=time-out
        elif [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
            result=pass
        elif [ "$code" -eq 1 ] && grep -q 'error(s) found' "$log"; then
            result=fail
        else
            result=crash
        fi
    fi

    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" 2>/dev/null | tail -n 1)
    reason=$(grep -A 2 'error trace for the error' "$log" 2>/dev/null | sed -n 3p | sed 's/^[[:space:]]*//')
    printf '%-40s expect %-4s got %-11s %6ss  %s\n' "$name" "$expect" "$result" "${seconds:-0}" "${states:-}"
    if [ -n "$reason" ]; then
        printf '%-40s %s\n' "" "$reason"
    fi

    if [ "$result" = "$expect" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    unset seconds
}

# break NAME SOURCE CONSTANT: the model with one rule switched off
break_rule() {
    name=$1
    source=$2
    constant=$3
    copy=$build/$name.m
    sed "s/^  $constant: true;/  $constant: false;/" "$source" >"$copy"
    if cmp -s "$source" "$copy"; then
        echo "model: $constant not found in $source" >&2
        failed=$((failed + 1))
        return
    fi
    verify "$name" "$copy" fail
}

verify accumulate "$here/accumulate.m" pass
verify retire "$here/retire.m" pass

for rule in WITHHOLD_RULE BYPASS_COMPARES_SLOT DRAIN_WAITS_FOR_FREE_BANK; do
    break_rule "accumulate_no_$(echo $rule | tr 'A-Z' 'a-z')" "$here/accumulate.m" "$rule"
done
for rule in AW_OWED_BEFORE_ACC PIECE_COUNT_RULE CLOSED_SEGMENT_RULE BEHIND_WINDOW_RULE; do
    break_rule "retire_no_$(echo $rule | tr 'A-Z' 'a-z')" "$here/retire.m" "$rule"
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
