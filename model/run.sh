#!/bin/sh
# usage: run.sh MODEL NAME pass|FAILURE_MESSAGE [CONSTANT=VALUE ...]
set -u

model=$1
name=$2
expect=$3
shift 3
dir=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}

source=$dir/$name.m
log=$dir/$name.log
mkdir -p "$dir"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
done

rumur --threads "$threads" --pack-state off --deadlock-detection off --output "$dir/$name.c" "$source" || exit 1
cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 'State Space Explored' "$log" | tail -1 | awk '{print $1}')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, stopped after $limit s"
  exit 1
fi

found=$(grep -A2 'following is the error trace' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, ${found:-exit status $status}"
  exit 1
fi

# a variant that must fail, and on the named check
if [ "$status" -ne 0 ] && [ -n "$found" ] && echo "$found" | grep -qF "$expect"; then
  echo "$name: fails as expected after $states states in $seconds s, $expect"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but got: ${found:-exit status $status}"
exit 1
