#!/usr/bin/env bash
# ============================================================================
# unset_sessions.sh                Timing sessions with the environment varied
# ============================================================================
# usage: unset_sessions.sh FOLDER COUNT JOBS STEP COMMAND...
# Session i runs COMMAND with UNSET_PAD set to i*STEP characters, so that
# the layout of the process memory moves from one session to the next.
set -u
folder=$1 count=$2 jobs=$3 step=$4
shift 4

run_session() {
    local index=$1
    shift
    local dir=$folder/$(printf %03d "$index")
    local length=$((index * step))
    mkdir -p "$dir"
    rm -f "$dir"/*
    echo "$length" > "$dir/pad"
    local start=$(date +%s.%N)
    UNSET_PAD=$(head -c "$length" /dev/zero | tr '\0' x) FIGURES=$dir/figures.tsv \
        "$@" > "$dir/log" 2>&1
    echo $? > "$dir/status"
    awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f\n", end - start }' > "$dir/seconds"
}
export -f run_session
export folder step

mkdir -p "$folder"
seq 0 $((count - 1)) | xargs -P "$jobs" -I{} bash -c 'run_session "$@"' _ {} "$@"
