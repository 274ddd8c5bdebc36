#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs signoff on each and the project's own checks, and ends with the
# pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."

# The flow's stages run at the thread count of the recorded runs, since results and stage stamps
# depend on it; the sign-off runs may use another.
flow_cores=${FLOW_CORES:-8}
cores=${SIGNOFF_CORES:-8}
# The engine's sign-off runs beside the cluster's build (eight threads), so it takes fewer.
engine_cores=${ENGINE_SIGNOFF_CORES:-6}
source scripts/steps.sh

# Only SIGNOFF PASS passes here; OPEN and FAIL both leave work. Each run records its figures in
# runs/signoff.csv, which the record check of later runs compares with.
signoff_step() {
    local config=$1
    local log=$2
    local jobs=$3
    signoff run "$config" -j "$jobs" --record > "$log" 2>&1
    grep -q '^SIGNOFF PASS' "$log"
}

bumps_current() {
    BUMP_ODB=build/cluster/results/2_floorplan.odb BUMP_FILE=build/cluster/cluster_power.toml \
        openroad -no_init -no_splash -exit flow/cluster/bumps.tcl &&
        diff -q build/cluster/cluster_power.toml signoff/cluster_power.toml
}

mkdir -p build/signoff-logs

# RTL SIMULATIONS
# They read no build output, so they run beside the engine's build.
rtl_checks() {
    step latency env BUILD_DIR=build/tests/latency tests/latency/run.sh
    step reset-x env BUILD_DIR=build/tests/reset_x tests/reset_x/run.sh
}
lane rtl build/signoff-logs/rtl-checks.log rtl_checks

# BUILD
step engine-gds make --no-print-directory engine-final NUM_CORES="$flow_cores"
step engine-views make --no-print-directory engine-abstract NUM_CORES="$flow_cores"

# SIGN-OFF AND THE CLUSTER'S BUILD
# The engine's run goes beside the cluster's build, which reads only the engine's views, and ends before
# the cluster's run: the cluster's levels check reads the engine run's report under build/signoff, which
# a run empties when it starts. Run side by side (run c10), the cluster's run found no report and failed
# levels.
signoff_step signoff/engine.toml build/signoff-logs/engine.log "$engine_cores" &
engine_signoff=$!
step cluster-gds make --no-print-directory cluster-final NUM_CORES="$flow_cores"
step bump-map bumps_current
step engine-signoff wait "$engine_signoff"
tail -n 40 build/signoff-logs/engine.log

# CLUSTER SIGN-OFF BESIDE THE OWN CHECKS
# The own checks read the routed databases under build/engine and build/cluster, not the sign-off
# run's folder, so they run while the cluster's sign-off run (most of it the rule deck) goes on.
cluster_signoff() {
    step cluster-signoff signoff_step signoff/cluster.toml build/signoff-logs/cluster.log "$cores"
}
lane cluster-signoff build/signoff-logs/cluster-lane.log cluster_signoff

step scan-shift tests/scan/run.sh
step flat-timing scripts/flat_timing.sh --out build/flat_timing
step clock-report make --no-print-directory clock-report
step shares openroad -no_init -no_splash -exit scripts/shares.tcl

lanes_join
tail -n 60 build/signoff-logs/cluster.log

steps_summary
