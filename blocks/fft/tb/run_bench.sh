#!/usr/bin/env bash
# fft bench runs under Verilator

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
out=${FFT_BENCH_OUT:-$root/build/fft_bench}
jobs=${FFT_BENCH_JOBS:-3}
run_seconds=${FFT_BENCH_RUN_SECONDS:-120}
configs=("$@")
[ ${#configs[@]} -gt 0 ] || configs=(full reduced)
cd "$root"

# Runs of the bench, the same list as the bench entry of design.json
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=registers"
  "+test=modes"
  "+test=reset_sample +seed=3"
  "+test=reset_core +seed=4"
  "+test=reset_bus +seed=5"
  "+test=reset_bus_status"
  "+test=busy +seed=6"
)

passed=0
failed=0

note() { echo "fft-bench: $*"; }

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    note "$2: PASS${3:+ ($3)}"
  else
    failed=$((failed + 1))
    note "$2: FAIL${3:+ ($3)}"
  fi
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { note "$tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done
mkdir -p "$out"

# Check the model and the committed vectors
note "model self-test"
if python3 blocks/fft/model/fft_model.py 10:16 --self-test 2 --rtl-table blocks/fft/rtl/fft_twiddle.sv > "$out/model_10_16.log" 2>&1 &&
   python3 blocks/fft/model/fft_model.py 6:8 --self-test 20 --rtl-table blocks/fft/rtl/fft_twiddle.sv > "$out/model_6_8.log" 2>&1 &&
   python3 blocks/fft/model/fft_model.py 10:17 --self-test 2 --rtl-table blocks/fft/rtl/fft_twiddle.sv > "$out/model_10_17.log" 2>&1; then
  result pass "model" "$(grep -h 'worst error' "$out"/model_*.log | sed 's/^ *//' | paste -sd ';' -)"
else
  result fail "model" "see $out/model_*.log"
fi

note "vectors against the model"
rm -rf "$out/vectors"
if python3 blocks/fft/model/gen_vectors.py --out "$out/vectors" > "$out/vectors.log" 2>&1; then
  stale=""
  for file in "$out"/vectors/*.hex; do
    cmp -s "$file" "blocks/fft/tb/vectors/$(basename "$file")" || stale="$stale $(basename "$file")"
  done
  if [ -z "$stale" ]; then
    result pass "vectors" "$(ls "$out"/vectors/*.hex | wc -l) files up to date"
  else
    result fail "vectors" "stale:$stale, run python3 blocks/fft/model/gen_vectors.py"
  fi
else
  result fail "vectors" "the generator failed, see $out/vectors.log"
fi

# Take the RTL list from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("blocks/fft/design.json"))["files"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  note "design.json lists no RTL"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Copy fft_top with other parameter defaults, since a bench may not override them
copy_top() {
  local folder=$1 expected=$2
  shift 2
  local file changed
  sources=()
  for file in "${rtl[@]}"; do
    if [ "$(basename "$file")" = fft_top.sv ]; then
      sed "$@" "$file" > "$folder/rtl/fft_top.sv"
      changed=$(diff "$file" "$folder/rtl/fft_top.sv" | grep -c '^>')
      if [ "$changed" != "$expected" ]; then
        note "$config: expected $expected parameter defaults in $file, changed $changed lines"
        return 1
      fi
      sources+=("$folder/rtl/fft_top.sv")
    else
      sources+=("$file")
    fi
  done
}

# Compare sign-off's runs with this list, without the periods that sign-off adds
listed=$(python3 -c '
import json
runs = (json.load(open("blocks/fft/design.json")).get("bench") or {}).get("plusargs") or []
for run in runs:
    print(" ".join(word for word in run.split() if not word.startswith(("+sample_ns=", "+bus_ns="))))')
if [ "$listed" != "$(printf '%s\n' "${runs[@]}")" ]; then
  note "the runs in blocks/fft/design.json differ from this list"
  exit 1
fi

# Read one width's clock periods (ns) from the SDC's table
sdc_periods() {
  local line
  line=$(sed -n "s/^ *$1 *{sample \([0-9]*\) core \([0-9]*\) bus \([0-9]*\)} *$/\1 \2 \3/p" blocks/fft/sdc/fft_common.sdc)
  if [ "$(echo "$line" | wc -w)" != 3 ]; then
    note "no clock periods for $1-bit samples in blocks/fft/sdc/fft_common.sdc"
    return 1
  fi
  read -r sample_ps core_ps bus_ps <<< "$line"
  sample_ns=$(awk -v ps="$sample_ps" 'BEGIN { print ps / 1000 }')
  core_ns=$(awk -v ps="$core_ps" 'BEGIN { print ps / 1000 }')
  bus_ns=$(awk -v ps="$bus_ps" 'BEGIN { print ps / 1000 }')
}

for config in "${configs[@]}"; do
  folder="$out/$config"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  sources=()
  copied=0

  case $config in
    full)
      width=16
      sources=("${rtl[@]}")
      ;;
    reduced)
      width=8
      copy_top "$folder" 2 -e 's/parameter int LOG2_POINTS = 10/parameter int LOG2_POINTS = 6/' \
                           -e 's/parameter int WIDTH = 16/parameter int WIDTH = 8/' || copied=1
      ;;
    wide)
      width=17
      # Use the script of sign-off's 17-bit copy, so that both copies agree
      copy_top "$folder" 1 -f blocks/fft/tb/wide_top.sed || copied=1
      ;;
    *)
      note "unknown configuration $config (full, reduced or wide)"
      failed=$((failed + 1))
      continue
      ;;
  esac
  if ! sdc_periods $width; then
    result fail "$config periods" "the SDC has no $width-bit row"
    failed=$((failed + ${#runs[@]}))
    note "$config: ${#runs[@]} runs not run"
    continue
  fi
  note "$config: clk_core $core_ns ns, clk_sample $sample_ns ns, clk_bus $bus_ns ns, from the SDC"
  if [ $copied -ne 0 ]; then
    result fail "$config build" "fft_top defaults not found"
    failed=$((failed + ${#runs[@]}))
    note "$config: ${#runs[@]} runs not run"
    continue
  fi

  note "$config: building with Verilator on $jobs cores"
  start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         --top-module fft_tb -j "$jobs" --build-jobs "$jobs" -Mdir "$folder/obj" -o fft_tb \
         blocks/fft/sim/*.v "${sources[@]}" blocks/fft/tb/fft_tb.sv > "$folder/build.log" 2>&1; then
    tail -5 "$folder/build.log"
    result fail "$config build" "see $folder/build.log"
    failed=$((failed + ${#runs[@]}))
    note "$config: ${#runs[@]} runs not run"
    continue
  fi
  note "$config: built in $((SECONDS - start)) s"

  total=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$folder/$name.log"
    start_ns=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$folder/obj/fft_tb" $run "+period_ns=$core_ns" "+sample_ns=$sample_ns" "+bus_ns=$bus_ns" > "$log" 2>&1
    status=$?
    seconds=$(( ($(date +%s%N) - start_ns) / 1000000 ))
    total=$((total + seconds))
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    elapsed="$(printf '%d.%03d s' $((seconds / 1000)) $((seconds % 1000)))"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
      result pass "$config $name" "$elapsed, $(grep -o '[0-9]* bins checked' "$log")"
    else
      [ $status -eq 124 ] && note "$config $name: timed out after $run_seconds s"
      grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
      result fail "$config $name" "$elapsed, exit $status, see $log"
    fi
  done
  note "$config: runs took $(printf '%d.%03d' $((total / 1000)) $((total % 1000))) s together"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
