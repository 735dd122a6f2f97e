#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: tools/bench_sim.sh WORK TEST [SEED]}
test=${2:-}
seed=${3:-}
threads=${SIM_THREADS:-4}
fingers=${BENCH_FINGERS:-}        # another finger count: cases and top made for it in WORK
limit=${SIM_TIMEOUT:-600}         # seconds before a run is stopped
models=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

fail() {
  echo "$1"
  echo "sim: FAIL"
  exit 1
}

# RUN FROM DESIGN.JSON
# The plusargs of the run named TEST, with SEED in place of its own seed.
plusargs=$(python3 - "$test" "$seed" <<'EOF'
import json, sys

test, seed = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
runs = [entry.split() for entry in design["bench"]["plusargs"]]
names = sorted({arg[len("+test="):] for run in runs for arg in run if arg.startswith("+test=")})
if not test:
    sys.exit("no TEST given; the runs are: " + " ".join(names))
matches = [run for run in runs if "+test=" + test in run]
if not matches:
    sys.exit(f"{test} is not a run of design.json; the runs are: " + " ".join(names))
if seed and not seed.isdigit():
    sys.exit(f"SEED={seed} is not a number")
args = [arg for arg in matches[0] if not (seed and arg.startswith("+seed="))]
if seed:
    args.append("+seed=" + seed)
period = design["clocks"][0]["period_ns"]
print(" ".join(args + [f"+period_ns={period}"]))
print(design["bench"]["top"])
print(" ".join(design["files"] + design["bench"]["files"]))
EOF
) || fail "sim: no run to start"
{ read -r run_args; read -r top; read -r files; } <<< "$plusargs"
seed_used=$(grep -o '+seed=[0-9]*' <<< "$run_args" | cut -d= -f2)

mkdir -p "$work"
rm -f "$work/sim.log" "$work/files.f"

# FILES
# With BENCH_FINGERS the case is generated for that count under WORK, and the
# top is a copy whose NUM_FINGERS default is changed; the bench reads its
# cases relative to the folder it runs in.
root=$PWD
run_dir=$root
if [ -n "$fingers" ]; then
  [[ "$fingers" =~ ^[0-9]+$ ]] || fail "sim: BENCH_FINGERS=$fingers is not a number"
  run_dir=$(realpath "$work")
  rm -rf "$run_dir/tests/cases/$test"
  mkdir -p "$run_dir/tests/cases"
  python3 - "$fingers" "$test" "$run_dir/tests/cases" <<'EOF2' || fail "sim: no case for $fingers fingers"
import pathlib, sys
sys.path.insert(0, "model")
import gen_cases
gen_cases.generate(int(sys.argv[1]), pathlib.Path(sys.argv[3]), [sys.argv[2]])
EOF2
  top_file=$(grep -o '[^ ]*/jiujiang_pic\.sv' <<< "$files")
  sed -E "s/(parameter int NUM_FINGERS = )[0-9]+/\1$fingers/" "$top_file" > "$run_dir/jiujiang_pic_$fingers.sv"
  grep -q "NUM_FINGERS = $fingers\b" "$run_dir/jiujiang_pic_$fingers.sv" || fail "sim: NUM_FINGERS not found in $top_file"
  files=$(sed "s|[^ ]*/jiujiang_pic\.sv|$run_dir/jiujiang_pic_$fingers.sv|" <<< "$files")
fi
for file in $files; do
  case $file in /*) echo "$file" ;; *) echo "$root/$file" ;; esac
done > "$work/files.f"
for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$models/$model" ] || fail "model $models/$model is missing"
  echo "-v $models/$model"
done >> "$work/files.f"

# SIMULATION
echo "sim: $run_args"
log=$(realpath "$work")/sim.log
files_list=$(realpath "$work")/files.f
(cd "$run_dir" && timeout "$limit" poppy sim --threads "$threads" --seed "${seed_used:-1}" -nospecify +define+FUNCTIONAL \
  --timescale 1ns/1ps --top "$top" -f "$files_list" $run_args) > "$log" 2>&1
simulation=$?
grep -E "^RUN |^FIGURE |^SUMMARY |^ERROR |^BENCH (PASS|FAIL)|[Ee]rror|[Ff]atal" "$work/sim.log" | head -40

echo "sim: $((SECONDS - start)) s, log $work/sim.log"
[ $simulation -ne 124 ] || fail "sim: stopped after $limit s"
if [ $simulation -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
  echo "sim: exit code $simulation"
  echo "sim: FAIL"
  exit 1
fi
echo "sim: PASS"
