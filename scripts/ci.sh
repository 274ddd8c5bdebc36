#!/usr/bin/env bash
# Runs every CI check in turn, keeps going after a failure, and ends with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}

# The flow runs at the thread count of the recorded runs (eight), since placement differs between thread
# counts.
flow_cores=8
source scripts/steps.sh

# A signoff run passes on PASS, OPEN or PARTIAL; the verdict line must be there.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$cores" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# MODEL
step model python3 model/dice_model.py --self-test
step cycle-model python3 model/cycle_model.py --check

# FUNCTION
step engine-function signoff_step build/ci/engine-function signoff/engine.toml --only lock,design,bench,coverage,mutants
step cluster-function signoff_step build/ci/cluster-function signoff/cluster.toml --only lock,design,bench,coverage,mutants

# OWN CHECKS
step latency env BUILD_DIR=build/ci/latency tests/latency/run.sh
step reset-x env BUILD_DIR=build/ci/reset_x tests/reset_x/run.sh

# ENGINE THROUGH GLOBAL PLACEMENT
step engine-place make --no-print-directory engine-place NUM_CORES="$flow_cores"
step engine-floorplan-targets make --no-print-directory check-floorplan NUM_CORES="$flow_cores"
step engine-early signoff_step build/ci/engine-early signoff/engine.toml --early build/engine/results/3_place.odb

# CLUSTER CONSTRAINTS ON ITS NETLIST
step engine-abstract make --no-print-directory engine-abstract NUM_CORES="$flow_cores" ENGINE_ABSTRACT_SOURCE=3_place
step cluster-synth make --no-print-directory cluster-synth NUM_CORES="$flow_cores" ENGINE_ABSTRACT_SOURCE=3_place
step cluster-early signoff_step build/ci/cluster-early signoff/cluster.toml --early build/cluster/results/1_2_yosys.v

steps_summary
