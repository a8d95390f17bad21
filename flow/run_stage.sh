#!/bin/sh
# Stage runner with content stamps
set -eu

# Take NAME OUTPUT INPUT... -- COMMAND..., and rerun COMMAND only when the checksum of the
# inputs' contents (a file, or every file under a folder) and of the command has changed
name=$1
output=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "run_stage: $name: no command after --" >&2
    exit 2
fi
shift

stamp_dir=${RESULT_DIR:-build/care_raster}/stamps
log_dir=${RESULT_DIR:-build/care_raster}/logs
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name.sha256
log=$log_dir/$name.log

# Hash the inputs by content
checksum=$(
    for input in $inputs; do
        if [ -d "$input" ]; then
            find "$input" -type f | LC_ALL=C sort | xargs sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "run_stage: $name: input $input is missing" >&2
            echo missing "$input"
        fi
    done | sha256sum | cut -d' ' -f1
)
checksum=$(printf '%s %s\n' "$checksum" "$*" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$checksum" ]; then
    echo "run_stage: $name is up to date"
    exit 0
fi

# Refuse to run when only a check of the stamps is asked for
if [ -n "${STAGE_CHECK_ONLY:-}" ]; then
    echo "run_stage: $name is not up to date and would run again" >&2
    exit 1
fi

echo "run_stage: $name: running, log in $log"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "run_stage: $name FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
if [ ! -e "$output" ]; then
    echo "run_stage: $name ended without writing $output" >&2
    exit 1
fi
echo "$checksum" > "$stamp"
echo "run_stage: $name done in $(( $(date +%s) - start )) s"
