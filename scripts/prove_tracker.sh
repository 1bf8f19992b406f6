#!/usr/bin/env bash
# Tracker proof on the RTL, which must pass, and on a copy without the pending-key set, which must fail
set -euo pipefail
work=${1:-build/formal}

rm -rf "$work"
mkdir -p "$work/design" "$work/broken"
cp -r rtl formal "$work/design/"
cp -r rtl formal "$work/broken/"
patch --quiet -d "$work/broken" -p1 < tests/cases/tracker_no_pending.patch

(cd "$work/design/formal" && sby -f tracker_pending.sby > sby.out 2>&1) || true
(cd "$work/broken/formal" && sby -f tracker_pending.sby > sby.out 2>&1) || true
grep -h 'summary: engine_0' "$work/design/formal/sby.out" "$work/broken/formal/sby.out" | sed 's/^SBY *[0-9:]* //'

# The broken copy must fail on an assertion, not on a tool error
if ! grep -q 'DONE (PASS' "$work/design/formal/sby.out"; then
    echo "prove_tracker: the proof did not pass, see $work/design/formal/sby.out" >&2
    exit 1
fi
if ! grep -q 'returned FAIL' "$work/broken/formal/sby.out" || ! grep -q 'failed assertion' "$work/broken/formal/sby.out"; then
    echo "prove_tracker: the copy without the pending-key set did not fail on an assertion" >&2
    exit 1
fi
echo "prove_tracker: proved on the RTL, and failed without the pending-key set"
