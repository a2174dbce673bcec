#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_ratio.sh
# Virus to workload standard-cell power ratio
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "POWER RATIO FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

netlist=${1:-build/flow/results/ihp-sg13g2/topi_ovl/base/1_2_yosys.v}
[[ -f $netlist ]] || fail "no netlist $netlist"
netlist=$(realpath -s "$netlist")

kit=${PDK_ROOT:?is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $cell_lib ]] || fail "no Liberty $cell_lib"

macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u | tr -d ' ' || true)
[[ -n $macros ]] || fail "no SRAM macro in $netlist"
macro_libs=()
macro_models=()
for macro in $macros; do
  macro_libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
  macro_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
macro_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
               "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${macro_libs[@]}" "${macro_models[@]}"; do
  [[ -f $file ]] || fail "no SRAM view $file"
done

sdc=constraints/func.sdc
[[ -f $sdc ]] || sdc=flow/topi_ovl.sdc
[[ -f $sdc ]] || fail "no functional constraints"

out=$root/build/power
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# WORKLOAD_SAIF, VIRUS_SAIF and BIST_SAIF together replace the simulations
declare -A saif bench
if [[ -n ${WORKLOAD_SAIF:-}${VIRUS_SAIF:-}${BIST_SAIF:-} ]]; then
  [[ -f ${WORKLOAD_SAIF:-} && -f ${VIRUS_SAIF:-} && -f ${BIST_SAIF:-} ]] \
    || fail "WORKLOAD_SAIF, VIRUS_SAIF and BIST_SAIF must all name files"
  saif=([workload]=$(realpath "$WORKLOAD_SAIF") [virus]=$(realpath "$VIRUS_SAIF") [bist]=$(realpath "$BIST_SAIF"))
  bench=([workload]=given [virus]=given [bist]=given)
else
  # Cell models
  mkdir -p "$out/models"
  yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/models/liberty_cells.v" \
    > "$out/models/yosys.log" 2>&1 || fail "cell models, see $out/models/yosys.log"

  # Only cell pins are traced. The wires inside each model would double the
  # trace and slow the run for nothing.
  # Every flop model also acts on a power-on edge at 0.5 ns. A reset that
  # starts asserted gives no edge, and a flop behind a clock gate that stays
  # closed in reset would keep its random start value.
  awk '
    /^module /                { print; print "/*verilator tracing_on*/"; delete ports; inside = 0; powered = 0; next }
    /always @\(posedge CLK, / {
      if (!powered) { print "  reg power_on = 1\x27b0;"; print "  initial #0.5 power_on = 1\x27b1;"; powered = 1 }
      sub(/always @\(posedge CLK, /, "always @(posedge power_on, posedge CLK, ")
    }
    /^ *(input|output) /      { name = $2; sub(/;/, "", name); ports[name] = 1 }
    /^ *(wire|reg) / && !inside {
      name = $NF; sub(/;/, "", name)
      if (!(name in ports)) { print "/*verilator tracing_off*/"; inside = 1 }
    }
    { print }
    END { print "/*verilator tracing_on*/" }' "$out/models/liberty_cells.v" > "$out/models/cells.v"


  # Bench wrapper
  # Verilator traces the whole hierarchy whatever scope $dumpvars names, and
  # the power session reads only the dut scope.
  cat > "$out/models/power_top.sv" <<'EOF'
module power_top;
  topi_ovl_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $fatal(1, "no +saif= file given");
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end
endmodule
EOF

  # Package scopes would stand beside power_top in the activity file, and the
  # power session accepts only one top instance
  cat > "$out/models/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*_pkg.sv"
EOF

  # Bench files
  mapfile -t bench_files < <(python3 -c '
import json
design = json.load(open("design.json"))
packages = [f for f in design["files"] if f.endswith("_pkg.sv")]
print("\n".join(packages + design["bench"]["files"]))')
  for file in "${bench_files[@]}"; do
    [[ -f $file ]] || fail "no bench file $file"
  done

  # Build
  echo "building the bench on $netlist"
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps --top-module power_top -o power_bench \
    --trace-saif --trace-underscore --threads 1 -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out/obj" "$out/models/trace.vlt" \
    "$out/models/cells.v" tb/topi_clock_gate_cells.v "${macro_models[@]}" "$netlist" \
    "${bench_files[@]}" "$out/models/power_top.sv" \
    > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"
  echo "built in $((SECONDS - start)) s"

  # Runs
  # Memories and uninitialised flops start from a fixed random seed, so the
  # figures repeat from run to run.
  declare -A process
  start=$SECONDS
  for run in workload virus bist; do
    saif[$run]=$out/$run.saif
    rm -f "${saif[$run]}"
    "$out/obj/power_bench" +test=$run +period_ns=$period_ns +saif=${saif[$run]} \
      +verilator+rand+reset+2 +verilator+seed+1 > "$out/$run.log" 2>&1 &
    process[$run]=$!
  done

  for run in workload virus bist; do
    bench[$run]=pass
    wait "${process[$run]}" || bench[$run]=fail
    [[ $(grep -v "^- " "$out/$run.log" | tail -n 1) == "BENCH PASS" ]] || bench[$run]=fail
    ! grep -q "BENCH FAIL" "$out/$run.log" || bench[$run]=fail
  done
  echo "simulated in $((SECONDS - start)) s"
fi

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

declare -A cycles total stdcell macro annotated tree
for run in workload virus bist; do
  [[ -s ${saif[$run]} ]] || fail "$run activity ${saif[$run]} missing"

  # Cycles from the activity's own duration
  cycles[$run]=$(awk -v period=$period_ns '
    /\(TIMESCALE/ { gsub(/[() ]/, ""); sub(/TIMESCALE/, ""); scale = $0 }
    /\(DURATION/  { gsub(/[()]/, ""); duration = $2; exit }
    END {
      unit = scale
      gsub(/[0-9.]/, "", unit)
      divisor = unit == "ps" ? 1000 : unit == "fs" ? 1e6 : unit == "ns" ? 1 : 0
      if (divisor > 0 && duration > 0) printf "%d\n", duration * (scale + 0) / divisor / period + 0.5
    }' "${saif[$run]}")
  [[ ${cycles[$run]} =~ ^[0-9]+$ ]] || fail "$run activity has no readable duration"

  NETLIST=$netlist LIBERTY="$cell_lib ${macro_libs[*]}" SDC=$sdc SAIF=${saif[$run]} SPEF=${SPEF:-} \
    SCOPE=power_top/bench/dut \
    sta -no_init -no_splash -threads 1 -exit scripts/power_ratio.tcl \
    > "$out/$run.power.log" 2>&1 || fail "$run power, see $out/$run.power.log"

  total[$run]=$(awk '$1 == "POWER" && $2 == "total_mw" { print $3 }' "$out/$run.power.log")
  macro[$run]=$(awk '$1 == "POWER" && $2 == "macro_mw" { print $3 }' "$out/$run.power.log")
  annotated[$run]=$(awk '$1 == "POWER" && $2 == "annotated_pct" { print $3 }' "$out/$run.power.log")
  tree[$run]=$(awk '$1 == "POWER" && $2 == "clock_tree" { print $3 }' "$out/$run.power.log")
  [[ -n ${total[$run]} && -n ${macro[$run]} && -n ${annotated[$run]} ]] \
    || fail "$run power figures missing, see $out/$run.power.log"
  stdcell[$run]=$(awk -v t="${total[$run]}" -v m="${macro[$run]}" 'BEGIN { printf "%.3f", t - m }')
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

echo
echo "netlist      $netlist"
echo "constraints  $sdc"
echo "corner       typ_1p20V_25C"
echo
printf "%-10s %8s %10s %11s %9s %10s %6s\n" run cycles total_mW stdcell_mW macro_mW annotated bench
for run in workload virus bist; do
  printf "%-10s %8d %10.3f %11.3f %9.3f %9.1f%% %6s\n" $run "${cycles[$run]}" "${total[$run]}" \
    "${stdcell[$run]}" "${macro[$run]}" "${annotated[$run]}" "${bench[$run]}"
done
if [[ ${tree[workload]} == none ]]; then
  echo "The netlist has no clock tree and no parasitics are read, so these are synthesis estimates."
elif [[ -z ${SPEF:-} ]]; then
  echo "No parasitics are read, so net loads are pin capacitance only."
else
  echo "Parasitics from $SPEF."
fi

ratio_min=1.3
virus_cycles_max=50000
ratio=$(awk -v v="${stdcell[virus]}" -v w="${stdcell[workload]}" 'BEGIN { if (w > 0) printf "%.3f", v / w; else print "none" }')
echo
echo "standard-cell power ratio virus/workload  $ratio (at least $ratio_min)"
echo "virus run                                 ${cycles[virus]} clk_video cycles (under $virus_cycles_max)"

echo "BIST run total power                     ${total[bist]} mW (under the virus's ${total[virus]} mW)"

annotated_min=90
verdict=PASS
for run in workload virus bist; do
  if (( $(awk -v a="${annotated[$run]}" -v m=$annotated_min 'BEGIN { print (a < m) }') )); then
    echo "$run activity annotates ${annotated[$run]}% of the pins, under $annotated_min%"
    verdict=FAIL
  fi
  if [[ ${bench[$run]} == fail ]]; then
    echo "$run bench run did not pass, see $out/$run.log"
    verdict=FAIL
  fi
done
if [[ $ratio == none ]] || (( $(awk -v r="$ratio" -v m=$ratio_min 'BEGIN { print (r < m) }') )); then
  echo "the virus draws less than $ratio_min times the workload's standard-cell power"
  verdict=FAIL
fi
if (( $(awk -v b="${total[bist]}" -v v="${total[virus]}" 'BEGIN { print (b >= v) }') )); then
  echo "the BIST run draws as much as the virus or more"
  verdict=FAIL
fi
if (( cycles[virus] >= virus_cycles_max )); then
  echo "the virus run is not under $virus_cycles_max cycles"
  verdict=FAIL
fi

echo "POWER RATIO $verdict"
[[ $verdict == PASS ]]
