#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a layout stage once for each content of its inputs
# ============================================================================
# Usage: stage.sh NAME STAMP_DIR 'INPUTS' 'OUTPUTS' 'CLEAN' COMMAND
#
# INPUTS are files, folders and earlier stages' stamps (STAMP_DIR/NAME.sha256)
# whose content, with COMMAND itself, makes the stage's digest. When every
# file in OUTPUTS exists and STAMP_DIR/NAME.sha256 holds that digest, the
# stage is up to date and COMMAND does not run, whatever the files' dates: a
# checkout laid anew over a kept build folder restarts at the first stage
# whose inputs changed. Otherwise the folders in CLEAN are emptied (the
# stage's flow variant, so that the flow starts at its first step), COMMAND
# runs, and the stamp is written once it has passed and every output exists.
# A pass that was stopped (STAMP_DIR/NAME.started holds the same digest)
# keeps its folders, and COMMAND continues from the flow's last saved step.
# A CLEAN folder with results but no stamp stops the stage instead, unless
# STAGE_FORCE=1.

set -euo pipefail

if [ $# -ne 6 ]; then
    echo "stage.sh: usage: stage.sh NAME STAMP_DIR 'INPUTS' 'OUTPUTS' 'CLEAN' COMMAND" >&2
    exit 2
fi
name=$1
stamp_dir=$2
inputs=$3
outputs=$4
clean=$5
command=$6

digest_of_inputs() {
    {
        printf 'command %s\n' "$command"
        for input in $inputs; do
            if [ -d "$input" ]; then
                find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
            elif [ -f "$input" ]; then
                sha256sum "$input"
            else
                echo "stage.sh: $name: input $input is missing" >&2
                return 1
            fi
        done
    } | sha256sum | cut -d' ' -f1
}

mkdir -p "$stamp_dir"
stamp="$stamp_dir/$name.sha256"
digest=$(digest_of_inputs)

missing=0
for output in $outputs; do
    [ -e "$output" ] || missing=1
done
if [ $missing -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: up to date (inputs unchanged since its last pass)"
    exit 0
fi

# Folders that hold results which no pass of this stage made (no stamp) are
# left alone unless STAGE_FORCE=1: they may be databases made by hand
# (a pass that was stopped leaves STAMP_DIR/NAME.started, which marks the
# folders as this stage's own)
started="$stamp_dir/$name.started"
if [ ! -f "$stamp" ] && [ ! -f "$started" ] && [ "${STAGE_FORCE:-0}" != 1 ]; then
    for folder in $clean; do
        if [ -n "$(ls -A "$folder" 2>/dev/null)" ]; then
            echo "stage $name: FAIL: $folder holds results without a stamp of this stage;" \
                 "remove it or set STAGE_FORCE=1" >&2
            exit 1
        fi
    done
fi

# A pass that was stopped with the same inputs leaves its folders as they
# were, so that the flow continues from its last saved step
rm -f "$stamp"
if [ -f "$started" ] && [ "$(cat "$started")" = "$digest" ]; then
    echo "stage $name: continuing a stopped pass with the same inputs"
else
    echo "$digest" > "$started"
    for folder in $clean; do
        rm -rf "$folder"
    done
fi
echo "stage $name: $command"
bash -o pipefail -c "$command"
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "stage $name: FAIL: $output was not written" >&2
        exit 1
    fi
done
echo "$digest" > "$stamp"
rm -f "$started"
echo "stage $name: passed, stamp $stamp"
