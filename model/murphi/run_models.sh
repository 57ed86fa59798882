#!/bin/sh

set -u
cd "$(dirname "$0")/../.." || exit 1

models=model/murphi
out=build/murphi
threads=4
limit=300
status=0

mkdir -p "$out"

# run NAME SOURCE EXPECT [CONSTANT | CONSTANT=VALUE ...]
# a bare CONSTANT is switched to false in a copy of SOURCE before the build
run() {
    name=$1
    source=$2
    expect=$3
    shift 3

    cp "$source" "$out/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=false
        case $setting in
            *=*) value=${setting#*=} ;;
        esac
        if ! grep -q "^  $constant: " "$out/$name.m"; then
            echo "FAIL $name: no constant $constant in $source"
            status=1
            return
        fi
        sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
    done

    if ! rumur --quiet --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m" \
        || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "FAIL $name: build"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    reason=$(sed -n '/error trace for the error/{n;n;p;}' "$out/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

    if [ "$code" -eq 124 ]; then
        result="timeout"
    elif [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        result="pass"
    elif [ "$code" -eq 1 ] && grep -q "error(s) found" "$out/$name.log"; then
        result="fail"
    else
        result="crash"
    fi

    if [ "$result" = "$expect" ]; then
        echo "ok   $name: $result, ${states:-?} states, ${seconds} s ${reason:+($reason)}"
    else
        echo "FAIL $name: $result, expected $expect, ${states:-?} states, ${seconds} s ${reason:+($reason)}"
        status=1
    fi
}

if ! command -v rumur > /dev/null; then
    echo "FAIL rumur not found"
    exit 1
fi

run message              "$models/message.m"  pass
run pipeline             "$models/pipeline.m" pass
run pipeline_slots       "$models/pipeline.m" pass QUADS=5 WAIT_ENTRIES=5 INVALIDATE CHECK_LIVENESS
run pipeline_no_tag      "$models/pipeline.m" pass TAG_HOLD

# two sets and five quads, so that hits can take every slot behind a waiter
hits="SETS=2 LINES=2 BLOCKS=4 QUADS=5 WAIT_ENTRIES=5"
run pipeline_holds       "$models/pipeline.m" pass DESIGN_HOLDS=true CHECK_LIVENESS
run pipeline_holds_hits  "$models/pipeline.m" pass DESIGN_HOLDS=true $hits INVALIDATE TAG_HOLD
run pipeline_holds_bound "$models/pipeline.m" fail DESIGN_HOLDS=true $hits INVALIDATE TAG_HOLD CHECK_LIVENESS SLOT_BOUND=5

run pipeline_no_dr3      "$models/pipeline.m" fail FIX_DR3
run pipeline_no_dr4      "$models/pipeline.m" fail FIX_DR4
run pipeline_no_dr6      "$models/pipeline.m" fail FIX_DR6
run pipeline_no_d4       "$models/pipeline.m" fail FIX_D4
run pipeline_no_d6       "$models/pipeline.m" fail FIX_D6

exit $status
