#!/bin/sh
# proves a layout netlist equal to the RTL in functional mode: usage tools/eqcheck.sh NETLIST STAGES WORK RTL...
set -e
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
libs=""
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2[12]*.lib*)"
  done
done
libs="$libs $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib"

# reference without the scan outputs, which the layout drives
gatesyn ref --top fersmite_vp --lib "$libs" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@"

# the netlist keeps its chains, with scan_out as an inner wire
sed -e 's/\bscan_out,//; s/, *scan_out)/)/; s/^\( *\)output \[16:0\] scan_out;/\1wire [16:0] scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fersmite_vp'
verilog_design2_top: 'fersmite_vp'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQCHECK_WALL:-1800}
threads: ${EQCHECK_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
