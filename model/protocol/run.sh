#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/protocol
mkdir -p "$out"

deadline=$((SECONDS + ${MODEL_TIME_LIMIT:-290}))
# fifo,queue,crossings,stubs
sizes="1,1,2,1 1,2,2,1 2,1,2,1 2,2,2,1 2,1,1,2 2,2,1,2"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

# GENERATE AND COMPILE, TWO AT A TIME
build() {
  local name=$1 fifo=$2 queue=$3 crossings=$4 stubs=$5
  sed -e "s/^  FIFO_DEPTH: [0-9]*;/  FIFO_DEPTH: $fifo;/" \
      -e "s/^  QUEUE_DEPTH: [0-9]*;/  QUEUE_DEPTH: $queue;/" \
      -e "s/^  CROSSINGS: [0-9]*;/  CROSSINGS: $crossings;/" \
      -e "s/^  STUBS: [0-9]*;/  STUBS: $stubs;/" \
      "$here/crossing_order.m" > "$out/$name.m"
  rumur --quiet --deadlock-detection off --pack-state off --threads 2 --output "$out/$name.c" "$out/$name.m" &&
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

pids=()
names=()
for size in $sizes; do
  IFS=, read fifo queue crossings stubs <<< "$size"
  name=crossing_order_fifo${fifo}_queue${queue}_crossings${crossings}_stubs${stubs}
  rm -f "$out/$name" "$out/$name.log"
  build $name $fifo $queue $crossings $stubs > "$out/$name.build.log" 2>&1 &
  pids+=($!)
  names+=($name)
  if [ ${#pids[@]} -eq 2 ]; then
    wait ${pids[0]} ${pids[1]}
    pids=()
  fi
done
wait

# CHECK
failed=0
for name in "${names[@]}"; do
  if [ ! -x "$out/$name" ]; then
    echo "FAIL $name: did not build, see $out/$name.build.log"
    failed=1
    continue
  fi
  left=$((deadline - SECONDS))
  if [ $left -le 0 ]; then
    echo "FAIL $name: no time left"
    failed=1
    continue
  fi
  start=$SECONDS
  timeout $left "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in $((SECONDS - start)) s"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: time limit reached"
    failed=1
  else
    echo "FAIL $name: $(grep -m1 -A1 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    echo "  trace in $out/$name.log"
    failed=1
  fi
done

exit $failed
