#!/bin/bash
# Second job of the release 1.1 register compare (tools/flow.mk): proves that
# a list of changed registers is complete. The released synthesis gets the
# fan-in cones of the listed registers copied from the patched synthesis
# (scripts/eco_cones.py and scripts/eco_netlist.py, the same edit that the
# ECO layout gets), and eqcheck compares that netlist with the patched
# synthesis, with the first job's keys and registers paired by name.
#
# usage: compare_complete.sh COMPARE_DIR REGISTERS OUT_DIR LEF_LIST
#   COMPARE_DIR  the first job's folder, with inputs/ and job.yaml
#   REGISTERS    one register instance a line
#   OUT_DIR      the second job's folder, made anew
#   LEF_LIST     the platform's list of cell abstracts
# Exit: eqcheck's exit status (0 proves the list complete), or 100 when the
# edited netlist or the job could not be made.
set -u
compare_dir=$1
registers=$2
out=$3
lef_list=$4
scripts=$(cd "$(dirname "$0")/../scripts" && pwd) || exit 100

rm -rf "$out"
mkdir -p "$out/inputs" || exit 100
python3 "$scripts/eco_cones.py" "$compare_dir/inputs/patched.v" "$lef_list" "$registers" "$out/cones.txt" || exit 100
python3 "$scripts/eco_netlist.py" "$compare_dir/inputs/released.v" "$lef_list" "$out/cones.txt" \
  "$out/inputs/edited.v" || exit 100
cp "$compare_dir/inputs/patched.v" "$compare_dir/inputs/reference.v.boxes" "$out/inputs/" || exit 100
sed 's#inputs/released\.v#inputs/edited.v#' "$compare_dir/job.yaml" > "$out/job.yaml"
grep -q "inputs/edited.v" "$out/job.yaml" || { echo "compare_complete.sh: job file without the edited netlist"; exit 100; }

cd "$out" || exit 100
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -1 eqcheck.log
exit $status
