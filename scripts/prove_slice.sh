#!/usr/bin/env bash
# Slice proof on the RTL, which must pass, and on three broken copies, each of which must fail
set -euo pipefail
work=${1:-build/formal}
broken=(tracker_no_pending range_before_stencil meta_read_in_evict)

rm -rf "$work"
mkdir -p "$work/design"
cp -r rtl formal "$work/design/"
for name in "${broken[@]}"; do
    mkdir -p "$work/$name"
    cp -r rtl formal "$work/$name/"
    patch --quiet -d "$work/$name" -p1 < "tests/cases/$name.patch"
done

for run in design "${broken[@]}"; do
    (cd "$work/$run/formal" && sby -f slice_proof.sby > sby.out 2>&1) || true
    echo "$run: $(grep -h 'DONE' "$work/$run/formal/sby.out" | sed 's/^SBY *[0-9:]* //')"
done

if ! grep -q 'DONE (PASS' "$work/design/formal/sby.out"; then
    echo "prove_slice: the proof did not pass, see $work/design/formal/sby.out" >&2
    exit 1
fi

# A broken copy must fail on an assertion, not on a tool error
for name in "${broken[@]}"; do
    if ! grep -q 'returned FAIL' "$work/$name/formal/sby.out" || ! grep -q 'failed assertion' "$work/$name/formal/sby.out"; then
        echo "prove_slice: the copy with $name.patch did not fail on an assertion" >&2
        exit 1
    fi
done
echo "prove_slice: proved on the RTL, and failed on each broken copy"
