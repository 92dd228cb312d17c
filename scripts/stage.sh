#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stage.sh : run a flow stage when its inputs' content changed
# ---------------------------------------------------------------------------
#
# scripts/stage.sh NAME -i INPUT... -o OUTPUT... -- COMMAND...
#
# The stamp build/flow/NAME.stamp holds a digest of every input's name and
# content and of the command line. The stage is skipped when the digest is
# unchanged and every output exists. An input may be another stage's stamp.
# The run time goes to build/flow/NAME.seconds.

set -euo pipefail

name=$1
shift
inputs=()
outputs=()
mode=
while [[ $# -gt 0 && $1 != "--" ]]; do
  case $1 in
    -i) mode=input ;;
    -o) mode=output ;;
    *)
      if [[ $mode == input ]]; then
        inputs+=("$1")
      elif [[ $mode == output ]]; then
        outputs+=("$1")
      else
        echo "stage.sh: $1 is neither an input nor an output" >&2
        exit 2
      fi
      ;;
  esac
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for stage $name" >&2
  exit 2
fi
shift
command=("$@")

build_dir=${BRX_BUILD:-build/flow}
stamp=$build_dir/$name.stamp
log=$build_dir/logs/$name.log
mkdir -p "$build_dir/logs"

# Digest of names, contents and command
digest() {
  local file
  for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
      echo "stage.sh: input $file of stage $name is missing" >&2
      return 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf 'command %s\n' "${command[*]}"
}
current=$(digest | sha256sum | cut -d' ' -f1)

up_to_date=1
if [[ ! -f $stamp || $(head -1 "$stamp") != "$current" ]]; then
  up_to_date=0
fi
for file in "${outputs[@]}"; do
  [[ -f $file ]] || up_to_date=0
done
if [[ $up_to_date -eq 1 ]]; then
  echo "$name: up to date"
  exit 0
fi

# Run
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "${command[@]}" > "$log" 2>&1; then
  tail -40 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
for file in "${outputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "$name: finished without writing $file" >&2
    exit 1
  fi
done
echo "$current" > "$stamp"
echo "$seconds" > "$build_dir/$name.seconds"
echo "$name: done in $seconds s"
