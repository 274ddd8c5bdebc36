#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/latency}
mkdir -p "$build"

plusargs=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --skew-column) plusargs+=("+skew_column=$2"); shift 2 ;;
        *) echo "LATENCY FAIL unknown option $1"; exit 2 ;;
    esac
done

for tool in verilator make timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "LATENCY FAIL $tool not found"
        exit 1
    fi
done

# SOURCES
cd "$root"
shopt -s nullglob
sources=(rtl/common/*.sv rtl/macros/fakeregfile_128x64.sv tests/latency/icg_model.sv)
for level in engine cluster; do
    sources+=(rtl/$level/*_pkg.sv)
    for file in rtl/$level/*.sv; do
        [[ $file == *_pkg.sv ]] || sources+=("$file")
    done
done
sources+=(tests/latency/latency_tb.sv)
if [[ ! -f rtl/engine/engine.sv || ! -f rtl/cluster/cluster.sv ]]; then
    echo "LATENCY FAIL engine.sv or cluster.sv missing"
    exit 1
fi

# BUILD
# Lint warnings of the design are the lint check's business, so they do not stop this build.
# The simulation takes seconds, so the model is compiled without optimization to save build time.
if ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ps/1ps --top-module latency_tb -Mdir "$build/obj" -o latency_tb \
        -CFLAGS -O0 "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 40 "$build/build.log"
    echo "LATENCY FAIL the bench does not build (log $build/build.log)"
    exit 1
fi

# RUN
status=0
timeout 300 "$build/obj/latency_tb" "${plusargs[@]}" >"$build/run.log" 2>&1 || status=$?
grep '^LATENCY' "$build/run.log" || true
if [[ $status -ne 0 ]] || ! grep -qx 'LATENCY PASS' "$build/run.log" || grep -q '^LATENCY FAIL' "$build/run.log"; then
    grep -q '^LATENCY FAIL' "$build/run.log" || echo "LATENCY FAIL simulation ended with status $status (log $build/run.log)"
    exit 1
fi
