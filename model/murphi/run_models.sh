#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=${MODEL_THREADS:-6}
limit=${MODEL_SECONDS:-300}
settings=${MODEL_SET:-}

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/swdp_messages.m" "$here/swdp_alloc_pipeline.m")
fi

# TOOLS
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt package rumur for the checker)"
    exit 1
  fi
done
if [ "$threads" -gt 8 ]; then
  echo "FAIL: MODEL_THREADS=$threads is over the 8 allowed"
  exit 1
fi

mkdir -p "$out"
passed=0
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)

  if [ ! -f "$model" ]; then
    echo "FAIL $name: no file $model"
    failed=$((failed + 1))
    continue
  fi

  # CHANGED CONSTANTS
  # MODEL_SET="NAME=VALUE ..." runs a copy with those constants changed, under
  # a name that carries them.
  if [ -n "$settings" ]; then
    copy="$out/$name.m"
    cp "$model" "$copy"
    for setting in $settings; do
      key=${setting%%=*}
      value=${setting#*=}
      name="${name}_${key,,}_${value,,}"
      if ! grep -q "^  $key: .*;" "$copy"; then
        echo "FAIL $name: no constant $key in $model"
        failed=$((failed + 1))
        continue 2
      fi
      sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$copy"
    done
    mv "$copy" "$out/$name.m"
    model="$out/$name.m"
  fi
  log="$out/$name.log"

  # GENERATE AND COMPILE
  # The pipeline model's clock rule is always enabled, so stuck detection
  # only ever fires in the message model.
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$out/$name.c" "$model" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model, see $out/$name.gen.log"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile, see $out/$name.cc.log"
    failed=$((failed + 1))
    continue
  fi

  # CHECK
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -A2 '^State Space Explored' "$log" | grep -o '^[[:space:]]*[0-9]* states' | tr -dc '0-9')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: still running after $limit s, see $log"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ]; then
    reason=$(grep -A2 'error trace for' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    echo "FAIL $name: ${reason:-checker exited with $status}, see $log"
    failed=$((failed + 1))
  elif ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    echo "FAIL $name: no result line in $log"
    failed=$((failed + 1))
  else
    echo "PASS $name: $states states in $seconds s"
    passed=$((passed + 1))
  fi
done

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
