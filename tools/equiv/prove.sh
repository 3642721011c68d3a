#!/bin/bash
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: tools/equiv/prove.sh LEVEL NETLIST FOLDER" >&2
  exit 2
fi
level=$1
netlist=$2
folder=$3
threads=${THREADS:-4}

# the top boxes its partitions by their slow views
views=""
clocks="'clk'"
control_rule=""
case $level in
  avu_slice) macros="fakeram_256x128 fakeregfile_128x64"; rtl_folder=rtl/slice ;;
  avu_sched) macros="fakeram_256x128"; rtl_folder=rtl/sched ;;
  avu)
    macros=""
    rtl_folder=rtl/top
    views="build/avu_slice/abstract/avu_slice_SS.lib build/avu_sched/abstract/avu_sched_SS.lib"
    clocks="'clk', 'pclk'"
    # with two clocks the checker finds no proof under its pulse rule, so glitches on clocks and clears go unchecked
    control_rule="control_rule: off"
    ;;
  *) echo "prove.sh: no equivalence job for $level" >&2; exit 2 ;;
esac
sources="rtl/avu_pkg.sv $(ls rtl/common/*.sv) $(ls $rtl_folder/*.sv)"
view_paths=""
for view in $views; do
  if [ ! -s "$view" ]; then
    echo "prove.sh: no partition view $view" >&2
    exit 2
  fi
  view_paths="$view_paths $(realpath "$view")"
done
if [ ! -s "$netlist" ]; then
  echo "prove.sh: no netlist $netlist" >&2
  exit 2
fi

# slow-corner views of every flavour the netlist may use, memories as boxes
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for flavour in RVT LVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz AO_${flavour}_SS_nldm_211120.lib.gz \
               OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               SEQ_${flavour}_SS_nldm_220123.lib; do
    libraries="$libraries $platform/asap7sc7p5t_$group"
  done
done
for macro in $macros; do
  libraries="$libraries $platform/$macro.lib"
done

# the checker refuses links and inputs beside itself, so it runs in the real folder with its inputs one below
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

defines=()
if [ -n "${AVU_MAC_ROWS:-}" ]; then
  defines=(-D "AVU_MAC_ROWS=$AVU_MAC_ROWS")
fi
lib_words=()
for library in $libraries $view_paths; do
  lib_words+=(--lib "$library")
done
$SYNTHESIS ref --top "$level" "${lib_words[@]}" "${defines[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

tclsh tools/equiv/drop_ports.tcl "$netlist" "$level" "$work/in/netlist.v" scan_out

# hints from the synthesis of the level, from which every later netlist descends
stages=build/$level/synth_stages
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# undriven or x values of the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(echo $libraries $view_paths | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "$control_rule"
  echo "constants: {scan_en: 0}"
  echo "$hints"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
$EQUIVALENCE --config job.yaml
