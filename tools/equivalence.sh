#!/bin/sh
set -eu

if [ $# -ne 10 ]; then
  echo "usage: equivalence.sh FOLDER TOP NETLIST HINTS CLOCKS NAME=VALUE.. REMOVED_PORTS LIBS SOURCES THREADS" >&2
  exit 2
fi
folder=$1
top=$2
netlist=$3
hints=$4
clocks=$5
constants=$6
removed=$7
libs=$8
sources=$9
shift 9
threads=$1

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
port_flags=""
for port in $removed; do
  port_flags="$port_flags --remove-port $port"
done

# REFERENCE
gatesyn ref --top "$top" $lib_flags $port_flags --threads "$threads" \
  --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" $sources

# NETLIST
tclsh "$(dirname "$0")/remove_ports.tcl" "$netlist" "$folder/in/netlist.v" "$top" $removed
cp -r "$hints" "$folder/in/hints"

# JOB
# Several clocks need control_rule off, so glitches and crossings are left
# to the crossing check of the sign-off run.
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
quoted_clocks=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
held=$(for constant in $(echo "$constants" | sed 's/: */=/g'); do printf '%s, ' "$constant" | sed 's/=/: /'; done | sed 's/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$quoted_clocks]
control_rule: off
constants: {$held}
hints: ['in/hints']
budget_wall_s: 3600
threads: $threads
report_json: report.json
log_file: eqcheck.log
YAML

cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence.sh: $top netlist is equivalent to the RTL" ;;
  1) echo "equivalence.sh: $top netlist differs from the RTL, see $folder/report.json" >&2 ;;
  *) echo "equivalence.sh: no proof for $top (eqcheck exit $status), see $folder/eqcheck.log" >&2 ;;
esac
exit $status
