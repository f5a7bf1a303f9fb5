#!/bin/bash
# Check the memory-port and sequencer models with Rumur
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$(cd "$model_dir/.." && pwd)/build/model}
threads=${MODEL_THREADS:-4}
limit=300

if ! command -v rumur > /dev/null; then
    echo "rumur is not installed (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$build_dir"

failures=0

# first error of a verifier log
first_error() {
    grep -m1 -E 'liveness property .* violated|cover .* not hit' "$1" && return
    sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' "$1"
}

# check NAME SOURCE EXPECTED [SED_EDIT ...]
# An empty EXPECTED means the model must pass. Otherwise the run must report that error.
check() {
    local name=$1 source=$2 expected=$3
    shift 3
    local model=$build_dir/$name.m
    local log=$build_dir/$name.log

    cp "$source" "$model"
    for edit in "$@"; do
        sed -i "$edit" "$model"
    done

    rumur --quiet --threads "$threads" --deadlock-detection off \
        --output "$build_dir/$name.c" "$model"
    cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

    local status=0
    local start=$SECONDS
    timeout "$limit" "$build_dir/$name" > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | cut -d' ' -f1 || true)

    local verdict
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (ran past $limit s)"
    elif [ -z "$expected" ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            verdict="pass"
        else
            verdict="FAIL ($(first_error "$log" | sed 's/^[[:space:]]*//'))"
        fi
    elif grep -qF "$expected" "$log"; then
        verdict="pass (counterexample: $expected)"
    else
        verdict="FAIL (expected a counterexample: $expected)"
    fi

    printf '%-28s %-10s %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
    case $verdict in
        FAIL*) failures=$((failures + 1)) ;;
    esac
}

printf '%-28s %-10s %7s  %s\n' model states time result

# The rules of the specification
check memory_ports "$model_dir/memory_ports.m" ""
check sequencer "$model_dir/sequencer.m" ""
check sequencer_32 "$model_dir/sequencer.m" "" \
    's/^  ROW_CYCLES: 1;/  ROW_CYCLES: 2;/'

# The earlier rules must still fail, so that we know the models can see each fault.
check memory_line_order_load_store "$model_dir/memory_ports.m" "liveness property" \
    's/^  LINE_ORDER: false;/  LINE_ORDER: true;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 0;/'
check memory_line_order_store_load "$model_dir/memory_ports.m" "liveness property" \
    's/^  LINE_ORDER: false;/  LINE_ORDER: true;/' \
    's/^  FIRST_PROGRAM: .*/  FIRST_PROGRAM: 1;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 1;/'
check memory_few_credits "$model_dir/memory_ports.m" "liveness property" \
    's/^  STORE_STAGES: 1;/  STORE_STAGES: 2;/'
check sequencer_early_vv_write "$model_dir/sequencer.m" "two requests to one bank in one cycle" \
    's/^  EARLY_VV_WRITE: false;/  EARLY_VV_WRITE: true;/' \
    's/^  FIRST_PROGRAM: .*/  FIRST_PROGRAM: 1;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 1;/'
check sequencer_32_word_write "$model_dir/sequencer.m" "two requests to one bank in one cycle" \
    's/^  ROW_CYCLES: 1;/  ROW_CYCLES: 2;/' \
    's/^  WORD_WRITE_AT_RESULT: false;/  WORD_WRITE_AT_RESULT: true;/' \
    's/^  FIRST_PROGRAM: .*/  FIRST_PROGRAM: 1;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 1;/'
check sequencer_group_bypass "$model_dir/sequencer.m" "bypass taken in a cycle in which the producer offers no such row" \
    's/^  GROUP_BYPASS: false;/  GROUP_BYPASS: true;/' \
    's/^  FIRST_PROGRAM: .*/  FIRST_PROGRAM: 3;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 3;/'
check sequencer_strided_readers "$model_dir/sequencer.m" "write lands out of order" \
    's/^  STRIDED_BUSY_FOR_READERS: false;/  STRIDED_BUSY_FOR_READERS: true;/' \
    's/^  FIRST_PROGRAM: .*/  FIRST_PROGRAM: 2;/' \
    's/^  LAST_PROGRAM: .*/  LAST_PROGRAM: 2;/'

if [ "$failures" -ne 0 ]; then
    echo "$failures model check(s) failed, logs in $build_dir" >&2
    exit 1
fi
echo "all model checks passed, logs in $build_dir"
