#!/bin/sh
# Protocol model check

set -u
model=$1
out_dir=$2
name=$(basename "$model" .m)
threads=2
time_limit=300

mkdir -p "$out_dir"

# make the variant, which must fail with the given message
if [ $# -ge 5 ]; then
  constant=$3
  value=$4
  message=$5
  name=$name-$(echo "$constant" | tr 'A-Z_' 'a-z-')
  sed "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$model" > "$out_dir/$name.m"
  if cmp -s "$model" "$out_dir/$name.m"; then
    echo "model: $name FAILED, constant $constant not found"
    exit 1
  fi
else
  message=
  cp "$model" "$out_dir/$name.m"
fi

# generate and compile the verifier
echo "model: $name generating"
rumur --quiet --threads $threads --output "$out_dir/$name.c" "$out_dir/$name.m" || exit 1
gcc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread || exit 1

# run it
echo "model: $name running (limit ${time_limit} s)"
start=$(date +%s)
timeout $time_limit "$out_dir/$name" > "$out_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$out_dir/$name.log" | tr -s ' \t' ' ')

if [ $status -eq 124 ]; then
  echo "model: $name FAILED, no result within ${time_limit} s"
  exit 1
fi

if [ -z "$message" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out_dir/$name.log"; then
    echo "model: $name passed,$summary ($seconds s wall)"
    exit 0
  fi
  echo "model: $name FAILED (see $out_dir/$name.log)"
  grep -A 2 'error trace for' "$out_dir/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -A 3 'error trace for' "$out_dir/$name.log" | grep -qF "$message"; then
  echo "model: $name failed as expected: $message ($seconds s wall)"
  exit 0
fi
echo "model: $name FAILED, expected the error \"$message\" (see $out_dir/$name.log)"
exit 1
