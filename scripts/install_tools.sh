#!/usr/bin/env bash
# Packages the build needs beyond the machine's EDA tools
set -euo pipefail

missing=()
for tool in yosys openroad sta verilator iverilog klayout signoff sby yices-smt2 bc; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done

if ! command -v bc > /dev/null; then
    apt-get update -qq
    apt-get install -y -qq bc
    missing=("${missing[@]/bc}")
fi

if ! python3 -c 'import pytest' 2> /dev/null; then
    python3 -m pip install --quiet pytest
fi

# The IR drop maps
if ! python3 -c 'import matplotlib' 2> /dev/null; then
    python3 -m pip install --quiet matplotlib
fi

for tool in "${missing[@]}"; do
    if [ -n "$tool" ]; then
        echo "install_tools: $tool is not installed" >&2
        exit 1
    fi
done
