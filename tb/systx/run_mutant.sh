#!/bin/sh
# Build a testbench on a copy of one RTL file with a planted fault and
# succeed only if the testbench or an assertion in the RTL reports the fault.
# Usage: run_mutant.sh BUILD_DIR RTL_FILE SED_EXPRESSION TOP -- SOURCES... -- RUN_ARGS...
set -eu

build=$1 file=$2 expression=$3 top=$4
shift 4
[ "$1" = "--" ] && shift
sources=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  sources="$sources $1"
  shift
done
[ "$#" -gt 0 ] && shift

mkdir -p "$build"
mutant="$build/$(basename "$file")"
sed "$expression" "$file" > "$mutant"
if cmp -s "$file" "$mutant"; then
  echo "planted fault did not change $file: $expression"
  exit 1
fi

# The mutant replaces the original in the source list
sources=$(echo "$sources" | sed "s|$file|$mutant|")
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Mdir "$build/obj" -o "$top" $sources > "$build/build.log" 2>&1 || {
  echo "mutant does not build, see $build/build.log"
  exit 1
}

"$build/obj/$top" "$@" > "$build/run.log" 2>&1 || true
if grep -q '^PASS' "$build/run.log"; then
  echo "planted fault not caught: $expression"
  exit 1
fi
if ! grep -q -e '^FAIL' -e 'Assertion failed' "$build/run.log"; then
  echo "testbench ended without a verdict, see $build/run.log"
  exit 1
fi
echo "planted fault caught: $expression"
