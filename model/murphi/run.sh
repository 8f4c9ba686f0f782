#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-2}
mkdir -p "$build"

status=0
check() {
  name=$1
  model=$2
  log=$build/$name.log

  # generate and compile
  if ! rumur --threads "$threads" --output "$build/$name.c" "$model"; then
    echo "FAIL $name: rumur rejected the model"
    status=1
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not compile"
    status=1
    return
  fi

  # a model that does not finish within the limit fails
  if timeout "$limit" "$build/$name" > "$log" 2>&1; then
    if grep -q "No error found" "$log"; then
      echo "PASS $name: $(grep -m1 'states,' "$log" | sed 's/^[[:space:]]*//')"
    else
      echo "FAIL $name: see $log"
      status=1
    fi
  else
    code=$?
    if [ "$code" -eq 124 ]; then
      echo "FAIL $name: did not finish within $limit s"
    else
      echo "FAIL $name: see $log"
      grep -m3 -i "error\|failed" "$log" || true
    fi
    status=1
  fi
}

for model in "$here"/*.m; do
  model_name=$(basename "$model" .m)
  if [ "$model_name" = tdi_store ]; then
    # the store model runs in three parts, each within its own limit
    for part in 0 1 2; do
      sed "s/^  PART: [0-9]*;/  PART: $part;/" "$model" > "$build/${model_name}_$part.m"
      check "${model_name}_$part" "$build/${model_name}_$part.m"
    done
  else
    check "$model_name" "$model"
  fi
done
exit $status
