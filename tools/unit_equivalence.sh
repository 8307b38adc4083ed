#!/usr/bin/env bash
set -u

module=$1
dir=$2
head_files=$3
release_files=$4
boxes=$5
threads=${UNIT_EQ_THREADS:-4}
wall=${UNIT_EQ_WALL_S:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

report() {
  echo "unit equivalence: $module $1 ($(( $(date +%s) - start )) s)"
  [ "$2" = 0 ]
  exit
}

rm -rf "$dir"
mkdir -p "$dir/in"
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$dir/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "$dir/in/sram.lib"

box_flags=""
for box in $boxes; do
  box_flags="$box_flags --blackbox $box"
done

# REFERENCES
for side in head release; do
  if [ $side = head ]; then files=$head_files; else files=$release_files; fi
  gatesyn ref --top "$module" --lib "$dir/in/cells.lib" --lib "$dir/in/sram.lib" $box_flags \
    --findings "$dir/in/${side}_findings.txt" -o "$dir/in/$side.v" $files > "$dir/ref_$side.log" 2>&1 \
    || report "NOT PROVED, the $side RTL could not be read ($dir/ref_$side.log)" 1
done

# RELEASE NETLIST
UNIT_TOP=$module UNIT_FILES="$release_files" UNIT_BOXES="$boxes" UNIT_THREADS=$threads \
  UNIT_STAGES="$dir/in/stages" UNIT_NETLIST="$dir/in/net.v" \
  gatesyn tools/unit_synth.tcl > "$dir/synth.log" 2>&1 \
  || report "NOT PROVED, synthesis of the release module failed ($dir/synth.log)" 1

# PROOFS
# Both references are proved against the one release netlist, so each RTL is shown equal to it
# and thereby to the other. Units with a reset are compared from reset with registers free, as
# the block's own proof does. A unit without one has no registers and is compared directly.
clocks=$(grep -oE '^\s*input (clk|clk_dsp|pclk);' "$dir/in/head.v" | sed -E "s/.*input (.*);/'\1'/" | paste -sd, -)
resets=$(grep -oE '^\s*input (rst_n|rst_in_n|presetn|rst_dsp_n|dsp_rst_n);' "$dir/in/head.v" | sed -E 's/.*input (.*);/\1: 0/' | paste -sd, -)
if [ -n "$resets" ]; then
  claim="mode: replace
reset: {$resets}
reset_cycles: 4
golden_x: free"
else
  claim="mode: strict
registers: paired"
fi

cd "$(realpath "$dir")"
for side in head release; do
  cat > job_$side.yaml <<JOB
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/net.v', 'in/$side.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['in/cells.lib', 'in/sram.lib']
$claim
coarse_cells: true
clock: [$clocks]
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report_$side.json'
log_file: 'eqcheck_$side.log'
JOB
  eqcheck --config job_$side.yaml > eqcheck_$side.out 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    verdict=$(grep -h -m1 'Verdict' eqcheck_$side.out | sed 's/.*Verdict: //' | cut -c1-200)
    first=$(grep -h -m1 'Found difference for' eqcheck_$side.out | sed 's/.*Found difference for //')
    [ -n "$first" ] && verdict="$verdict, first at $first"
    report "NOT PROVED, $side RTL against the release netlist: $verdict" 1
  fi
done

report "proved equal to release 1.1" 0
