#!/bin/sh
# Build and run every protocol model, then every broken variant, which must
# fail with the property named on its patch's expect line.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/models}
limit=300
mkdir -p "$out"
status=0
: > "$out/times.txt"

check() {
    name=$1
    source=$2
    rumur --threads 2 --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 || {
        echo "FAIL $name: rumur"
        return 1
    }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || {
        echo "FAIL $name: cc"
        return 1
    }
    start=$(date +%s)
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    echo "$name ${seconds} s ${states:-?} states exit $code" >> "$out/times.txt"
    return $code
}

# models
for model in fifo_commit bank_pipeline; do
    check $model "$root/models/$model.m"
    code=$?
    if [ $code -eq 0 ] && grep -q 'No error found' "$out/$model.log"; then
        echo "PASS $model ($(tail -n 1 "$out/times.txt"))"
    elif [ $code -eq 124 ]; then
        echo "FAIL $model: over $limit s"
        status=1
    else
        echo "FAIL $model: see $out/$model.log"
        grep -m 1 -A 1 'error trace for' "$out/$model.log"
        status=1
    fi
done

# broken variants
for case in "$root"/tests/cases/models/*.patch; do
    name=$(basename "$case" .patch)
    case $name in
        fifo_commit_*) model=fifo_commit ;;
        bank_pipeline_*) model=bank_pipeline ;;
        *) echo "FAIL $name: no model"; status=1; continue ;;
    esac
    expect=$(sed -n '1s/^expect: //p' "$case")
    if [ -z "$expect" ]; then
        echo "FAIL $name: no expect line"
        status=1
        continue
    fi
    if ! patch -s -o "$out/$name.m" "$root/models/$model.m" < "$case" > "$out/$name.patch.log" 2>&1; then
        echo "FAIL $name: patch does not apply"
        status=1
        continue
    fi
    check $name "$out/$name.m"
    code=$?
    if [ $code -ne 0 ] && [ $code -ne 124 ] && grep -q "$expect" "$out/$name.log"; then
        echo "PASS $name fails as expected: $expect"
    else
        echo "FAIL $name: expected failure '$expect' not seen (exit $code)"
        status=1
    fi
done

cat "$out/times.txt"
exit $status
