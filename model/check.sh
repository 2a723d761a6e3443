#!/bin/sh
set -u
model=$1
out=$2
setting=${3:-}
expected=${4:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
name=$(basename "$model" .m)
mkdir -p "$out"

# a bare name turns a rule switch off, NAME=VALUE sets a constant
case $setting in
  "")
    value= ;;
  *=*)
    value=${setting#*=}
    setting=${setting%%=*}
    name="$name-$setting-$value" ;;
  *)
    value=false
    name="$name-without-$setting" ;;
esac

source_file="$out/$name.m"
if [ -n "$setting" ]; then
  sed "s/^\(  $setting:\) [^;]*;/\1 $value;/" "$model" > "$source_file"
  if ! grep -q "^  $setting: $value;" "$source_file"; then
    echo "$name: constant $setting not found in $model"
    exit 1
  fi
else
  cp "$model" "$source_file"
fi

rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$source_file" || exit 1
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s"
  exit 1
fi
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL (exit $status), see $out/$name.log"
  grep -A2 'error trace for' "$out/$name.log"
  exit 1
fi
if [ $status -ne 0 ] && grep -qF "$expected" "$out/$name.log"; then
  echo "$name: counterexample found as expected, $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expected\" (exit $status)"
exit 1
