#!/usr/bin/env bash
# Workload run of the RTL at each bank count (usage: model/bank_counts.sh BUILD_DIR [COUNT...])
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: model/bank_counts.sh BUILD_DIR [COUNT...]}
shift
counts=("$@")
if [[ ${#counts[@]} -eq 0 ]]; then
  counts=(6 7 8 9 10 11 12)
fi
python=${PYTHON:-python3}
jobs=${BANK_COUNT_JOBS:-4}
run_limit=${BANK_COUNT_TIMEOUT:-3600}
mkdir -p "$build"
build=$(cd "$build" && pwd)

files=$(cd "$root" && $python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

status=0
for count in "${counts[@]}"; do
  dir=$build/n$count
  rm -rf "$dir"
  mkdir -p "$dir"

  # The bench reads the bank count from PARAMS, so only the top's default changes
  sed "s/^\(  parameter int NUM_BANKS = \)[0-9]*$/\1$count/" "$root/rtl/pie.sv" > "$dir/pie.sv"
  if ! grep -q "^  parameter int NUM_BANKS = $count$" "$dir/pie.sv"; then
    echo "N=$count FAIL: no NUM_BANKS default found in rtl/pie.sv"
    status=1
    continue
  fi
  sources=()
  for file in $files; do
    if [[ $file == rtl/pie.sv ]]; then
      sources+=("$dir/pie.sv")
    else
      sources+=("$root/$file")
    fi
  done

  if ! verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --assert --timescale 1ns/1fs --top-module pie_tb -Mdir "$dir/obj" \
      "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram_256x128.sv" \
      "$root/tb/models/fakeregfile_64x64.sv" "${sources[@]}" \
      "$root/model/pie_model_pkg.sv" "$root/tb/pie_tb.sv" > "$dir/build.log" 2>&1; then
    echo "N=$count FAIL: build failed, see $dir/build.log"
    status=1
    continue
  fi

  timeout "$run_limit" "$dir/obj/Vpie_tb" +test=workload +period_ns=0.888 > "$dir/workload.log" 2>&1
  run=$?

  # Joined counts every descriptor that went through a join op (matches and inserts)
  read -r seen late dropped joined < <(awk '
    /NUM_BANKS [0-9]+ from PARAMS/ { for (i = 1; i < NF; i++) if ($i == "NUM_BANKS") seen = $(i + 1) }
    /\] accepted / {
      line = $0
      sub(/.*\] accepted /, "", line)
      gsub(/,/, "", line)
      split(line, field, " ")
      dropped = field[6] + field[7] + field[8] + field[9]
      late = field[11]
      joined = field[13] + field[15]
    }
    END { print (seen == "" ? "-" : seen), (late == "" ? "-" : late), (dropped == "" ? "-" : dropped),
                (joined == "" ? "-" : joined) }' "$dir/workload.log")
  throughput=$(awk '/^FIGURE throughput_gdps/ { value = $3 } END { print (value == "" ? "-" : value) }' "$dir/workload.log")
  if grep -q '^BENCH PASS' "$dir/workload.log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi

  echo "N=$count joined $joined late $late dropped $dropped throughput_gdps $throughput bench $verdict (exit $run)"
  if [[ $run -ne 0 || $verdict != PASS || $seen != "$count" || $late != 0 || $dropped != 0 ]]; then
    [[ $seen != "$count" ]] && echo "N=$count FAIL: the bench read NUM_BANKS $seen from PARAMS"
    status=1
  fi
done
exit $status
