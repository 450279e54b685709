#!/bin/sh
# Runs one flow stage unless the content of its inputs is unchanged since its last run.
# usage: run_stage.sh BUILD_DIR STAGE OUTPUT "INPUT..." COMMAND...
set -e
build_dir=$1
stage=$2
output=$3
inputs=$4
shift 4

mkdir -p "$build_dir"
stamp="$build_dir/$stage.hash"
log="$build_dir/$stage.log"

# Inputs by content, and the settings that reach the tools through the environment
hash=$(
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "run_stage: missing input $file" >&2
      exit 1
    fi
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  env | grep -E '^BUFFER_FLITS=' | sort
  echo "$*"
) || exit 1
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

if [ -f "$build_dir/$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: $build_dir/$output is up to date"
  exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  grep -E 'ERROR|FLOW-ERROR|Error' "$log" | tail -5
  echo "$stage: failed, see $log"
  exit 1
fi
if [ ! -f "$build_dir/$output" ]; then
  echo "$stage: finished without $build_dir/$output"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
