#!/usr/bin/env bash
# ldpc bench runs under Verilator

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
out=${LDPC_BENCH_OUT:-$root/build/ldpc_bench}
jobs=${LDPC_BENCH_JOBS:-3}
run_seconds=${LDPC_BENCH_RUN_SECONDS:-120}
configs=("$@")
[ ${#configs[@]} -gt 0 ] || configs=(full short conflict ports)
cd "$root"

# Keep the settings wait runs apart, since they check only ports and the ports configuration runs them too
settings_runs=(
  "+test=settings_wait +core_ns=0.66 +io_ns=1.5 +bus_ns=20"
  "+test=settings_wait +core_ns=0.66 +io_ns=1.5 +bus_ns=25"
)

runs=(
  "+test=frames"
  "+test=sync"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2 +sync=1"
  "+test=stalls +seed=7"
  "+test=stalls +seed=8 +sync=1"
  "+test=registers"
  "+test=reset_io +seed=3"
  "+test=reset_io +seed=6 +sync=1"
  "+test=reset_core +seed=4"
  "+test=reset_bus +seed=5"
  "+test=reset_bus_reads +seed=9 +core_ns=0.66 +io_ns=1.5"
  "+test=reset_bus_reads +seed=10 +sync=1 +core_ns=0.66 +io_ns=1.5"
  "+test=reset_bus_settings +core_ns=0.66 +io_ns=1.5"
  "+test=reset_bus_settings +sync=1 +core_ns=0.66 +io_ns=1.5"
  "+test=reset_bus_settings +pulse_bus=0.4 +core_ns=1.6 +io_ns=1.5"
  "+test=reset_bus_settings +pulse_bus=0.4 +sync=1 +core_ns=0.66 +io_ns=1.5"
  "+test=reset_bus_settings +sync=1 +core_ns=0.66 +io_ns=3.0"
  "+test=reset_core +seed=11 +core_ns=2.5 +io_ns=1.5"
  "${settings_runs[@]}"
)

passed=0
failed=0

note() { echo "ldpc-bench: $*"; }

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

# Check the model
note "model self-test"
if python3 blocks/ldpc/model/ldpc_model.py --lift 23 --self-test 20 > "$out/model_23.log" 2>&1 &&
   python3 blocks/ldpc/model/ldpc_model.py --lift 17 --self-test 20 > "$out/model_17.log" 2>&1; then
  grep -h 'stalls an iteration' "$out/model_23.log" | sed 's/^ */    /'
  result pass "model" "$(grep -h '^model Z' "$out"/model_23.log | head -1), Z = 17 too"
else
  grep -h 'FAIL' "$out"/model_*.log | sed 's/^/    /'
  result fail "model" "see $out/model_*.log"
fi

# Check the committed vectors against the model
note "vectors against the model"
rm -rf "$out/vectors"
if python3 blocks/ldpc/model/gen_vectors.py --out "$out/vectors" > "$out/vectors.log" 2>&1; then
  stale=""
  count=0
  for file in "$out"/vectors/*; do
    count=$((count + 1))
    cmp -s "$file" "blocks/ldpc/tb/vectors/$(basename "$file")" || stale="$stale $(basename "$file")"
  done
  for file in blocks/ldpc/tb/vectors/*; do
    [ -e "$out/vectors/$(basename "$file")" ] || stale="$stale $(basename "$file") (not generated)"
  done
  if [ $count -eq 0 ]; then
    result fail "vectors" "the generator wrote no file"
  elif [ -z "$stale" ]; then
    result pass "vectors" "$count files up to date"
  else
    result fail "vectors" "stale:$stale, run python3 blocks/ldpc/model/gen_vectors.py"
  fi
else
  result fail "vectors" "the generator failed, see $out/vectors.log"
fi

# Take the RTL list from design.json, or every file of the RTL folder
if [ -f blocks/ldpc/design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("blocks/ldpc/design.json"))["files"]))')
else
  rtl=(blocks/ldpc/rtl/*.sv)
fi
if [ ${#rtl[@]} -eq 0 ] || [ ! -f blocks/ldpc/rtl/ldpc_top.sv ]; then
  note "no ldpc RTL to run the bench on"
  failed=$((failed + ${#configs[@]}))
  note "${#configs[@]} configurations not run"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Check that only LDPC_PROBES brings in the monitors inside dut, because
# sign-off builds the bench without it, on its netlists too
note "bench without LDPC_PROBES"
if verilator -E -P blocks/ldpc/tb/ldpc_tb.sv > "$out/ldpc_tb_ports.sv" 2> "$out/rules.log" &&
   verilator -E -P -DLDPC_PROBES blocks/ldpc/tb/ldpc_tb.sv > "$out/ldpc_tb_probes.sv" 2>> "$out/rules.log" &&
   verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module ldpc_tb \
     blocks/ldpc/sim/*.v blocks/fft/sim/*_ASAP7_75t_R.v "${rtl[@]}" blocks/ldpc/tb/ldpc_tb.sv >> "$out/rules.log" 2>&1; then
  inside=$(sed 's/"[^"]*"//g' "$out/ldpc_tb_ports.sv" | grep -cE '\bdut\s*\.')
  probes=$(sed 's/"[^"]*"//g' "$out/ldpc_tb_probes.sv" | grep -cE '\bdut\s*\.')
  if [ "$inside" -ne 0 ]; then
    sed 's/"[^"]*"//g' "$out/ldpc_tb_ports.sv" | grep -m 5 -E '\bdut\s*\.' | sed 's/^ */    /'
    result fail "bench without LDPC_PROBES" "$inside lines reach inside dut"
  elif [ "$probes" -eq 0 ]; then
    result fail "bench without LDPC_PROBES" "LDPC_PROBES adds no monitor inside dut, so the probed runs would check less"
  else
    result pass "bench without LDPC_PROBES" "lints, no line inside dut, $probes with LDPC_PROBES"
  fi
else
  grep -m 5 '%Error' "$out/rules.log" | sed 's/^/    /'
  result fail "bench without LDPC_PROBES" "does not preprocess or lint, see $out/rules.log"
fi

# Take sign-off's runs from design.json
signoff_runs=()
mapfile -t signoff_runs < <(python3 -c 'import json; print("\n".join(json.load(open("blocks/ldpc/design.json"))["bench"]["plusargs"]))' 2> /dev/null)

# Copy ldpc_top with other parameter defaults, since the bench sets no parameter of the block
override() {
  local target=$1
  shift
  cp blocks/ldpc/rtl/ldpc_top.sv "$target"
  while [ $# -gt 0 ]; do
    local count
    count=$(grep -cE "^\s*parameter int $1 = [0-9]+\b" "$target")
    if [ "$count" != 1 ]; then
      note "expected one default of $1 in blocks/ldpc/rtl/ldpc_top.sv, found $count"
      return 1
    fi
    sed -i -E "s/^(\s*parameter int $1 = )[0-9]+\b/\1$2/" "$target"
    shift 2
  done
}

for config in "${configs[@]}"; do
  folder="$out/$config"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  sources=()
  probes=(-DLDPC_PROBES)
  config_runs=("${runs[@]}")

  case $config in
    full)
      lift=23
      bank_bit=0
      ;;
    short)
      lift=17
      bank_bit=0
      ;;
    conflict)
      lift=17
      bank_bit=3
      ;;
    ports)
      lift=23
      bank_bit=0
      probes=()
      config_runs=("${signoff_runs[@]}")
      [ ${#signoff_runs[@]} -gt 0 ] && config_runs+=("${settings_runs[@]}")
      ;;
    *)
      note "unknown configuration $config (full, short, conflict or ports)"
      failed=$((failed + 1))
      continue
      ;;
  esac

  if [ ${#config_runs[@]} -eq 0 ]; then
    result fail "$config runs" "no bench plusargs in blocks/ldpc/design.json"
    continue
  fi

  # Build the full size from the RTL as it stands, the others from a copy of ldpc_top
  if [ "$lift" = 23 ]; then
    sources=("${rtl[@]}")
  elif override "$folder/rtl/ldpc_top.sv" Z "$lift" BANK_BIT "$bank_bit"; then
    for file in "${rtl[@]}"; do
      if [ "$(basename "$file")" = ldpc_top.sv ]; then
        sources+=("$folder/rtl/ldpc_top.sv")
      else
        sources+=("$file")
      fi
    done
  else
    result fail "$config build" "cannot set Z = $lift and BANK_BIT = $bank_bit in a copy of ldpc_top"
    failed=$((failed + ${#config_runs[@]}))
    note "$config: ${#config_runs[@]} runs not run"
    continue
  fi

  note "$config: building Z = $lift, BANK_BIT $bank_bit${probes[*]:+, LDPC_PROBES} with Verilator on $jobs cores"
  start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         --top-module ldpc_tb -GLIFT=$lift -GBANK_BIT=$bank_bit "${probes[@]}" -j "$jobs" --build-jobs "$jobs" \
         -Mdir "$folder/obj" -o ldpc_tb \
         blocks/ldpc/sim/*.v blocks/fft/sim/*_ASAP7_75t_R.v "${sources[@]}" blocks/ldpc/tb/ldpc_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log" | sed 's/^/    /'
    result fail "$config build" "see $folder/build.log"
    failed=$((failed + ${#config_runs[@]}))
    note "$config: ${#config_runs[@]} runs not run"
    continue
  fi
  note "$config: built in $((SECONDS - start)) s"

  total=0
  logs=()
  for run in "${config_runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$folder/$name.log"
    logs+=("$log")
    start_ns=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$folder/obj/ldpc_tb" $run > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start_ns) / 1000000 ))
    total=$((total + milliseconds))
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    elapsed="$(printf '%d.%03d s' $((milliseconds / 1000)) $((milliseconds % 1000)))"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
      # Shorten the bench's cycle and stall lines for the summary
      figure=$(sed -n -e "s/^ldpc_tb: .*: \([0-9]*\) frames timed, \([0-9]*\) at exactly the model's decode cycles, .*/\1 frames, \2 exact/p" \
                      -e 's/^ldpc_tb: .*: stalls counted at the APP memory \([0-9]*\) pending and \([0-9]*\) bank, by the model \([0-9]*\) and \([0-9]*\)$/stalls counted \1 pending \2 bank, by the model \3 pending \4 bank/p' \
                 "$log" | paste -sd ';' - | sed 's/;/, /g')
      result pass "$config $name" "$elapsed, $(grep -o '[0-9]* frames and [0-9]* words checked' "$log")${figure:+, cycles: $figure}"
    else
      [ $status -eq 124 ] && note "$config $name: timed out after $run_seconds s"
      grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
      result fail "$config $name" "$elapsed, exit $status, see $log"
    fi
  done
  note "$config: runs took $(printf '%d.%03d' $((total / 1000)) $((total % 1000))) s together"

  # Hold sign-off's runs to its 40 s of processor time together, without the settings wait runs
  if [ "$config" = ports ]; then
    signoff_count=${#signoff_runs[@]}
    seconds=$(cat "${logs[@]:0:$signoff_count}" | awk '/^- Verilator: cpu / { sum += $4; count++ } END { printf "%d %.3f", count, sum }')
    if [ "${seconds% *}" != "$signoff_count" ]; then
      result fail "ports time" "Verilator reported the processor time of ${seconds% *} of $signoff_count runs"
    elif awk -v sum="${seconds#* }" 'BEGIN { exit !(sum < 40) }'; then
      result pass "ports time" "${seconds#* } s of processor time in sign-off's $signoff_count runs, under 40 s"
    else
      result fail "ports time" "${seconds#* } s of processor time in sign-off's $signoff_count runs, 40 s at most"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
