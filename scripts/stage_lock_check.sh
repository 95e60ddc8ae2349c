#!/usr/bin/env bash
# A stage that another process is running must refuse to start once the lock wait
# has passed, and keep its output once that process has ended.
set -u
export STAGE_LOCK_WAIT=2
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
stage() {
  python3 flow/common/stage.py --name lock-check --log "$dir/$1.log" --outputs "$dir/out" -- "$2"
}

# first run, held open until the second has tried
stage first "while [ ! -f $dir/tried ]; do sleep 0.1; done; echo done > $dir/out" &
first=$!
for _ in $(seq 100); do
  [ -f "$dir/first.log" ] && break
  sleep 0.1
done

# second run while the first holds the stage
if stage second "echo second > $dir/out"; then
  touch "$dir/tried"
  wait "$first"
  echo "stage lock: a second run started while the first ran"
  exit 1
fi
touch "$dir/tried"
if ! wait "$first"; then
  echo "stage lock: the first run failed"
  exit 1
fi

# third run after the first, which keeps its output
if ! stage third "echo third > $dir/out" || [ "$(cat "$dir/out")" != done ]; then
  echo "stage lock: the run after the first did not keep its output"
  exit 1
fi
echo "stage lock: the second run refused, the third kept the first's output"
