#!/bin/bash
# Netlist against RTL equivalence
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST STAGES [WORK]}
stages=${2:?usage: run.sh NETLIST STAGES [WORK]}
work=${3:-build/eq}
here=$(dirname "$0")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macros="fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28"

# Start a clean folder past the build link, since the checker refuses paths
# through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
echo "equiv: $netlist against rtl/ in $work"

# Copy the netlist and the synthesis stages
cp "$netlist" "$work/in/acton_mce.v"
cp -r "$stages" "$work/in/stages"

# Name the libraries, macros last
liberty=$(ls "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{L,R,SL}VT_SS_nldm_*.lib.gz \
             "$lib_dir"/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib)
for macro in $macros; do
    liberty="$liberty $lib_dir/$macro.lib"
done

# Pass on the parameter overrides of the synthesis run
overrides=()
for override in ${EQ_PARAMETERS:-}; do
    overrides+=(-G "$override")
done

# Take the scan outputs off both designs once scan is stitched
scan_ports=()
if [ "${EQ_SCAN:-0}" = 1 ]; then
    scan_ports=(--remove-port scan_out)
    perl -0pi -e 's/(module\s+acton_mce\s*\((?:(?!\);).)*?)\bscan_out\b\s*,\s*/$1/s;
                  s/(module\s+acton_mce\s*\((?:(?!\);).)*?),\s*\bscan_out\b\s*\)/$1)/s;
                  s/^(\s*)output(\s.*?\bscan_out\s*;)/$1wire$2/m' "$work/in/acton_mce.v"
fi

# Write the reference from the RTL
echo "equiv: writing the reference"
${SYNTH:-gatesyn} ref --top acton_mce \
    --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    $(for macro in $macros; do echo --lib "$lib_dir/$macro.lib"; done) \
    "${overrides[@]}" "${scan_ports[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" \
    $(ls rtl/*.sv)

# Write the job
quoted=$(for file in $liberty; do printf "'%s', " "$file"; done)
sed "s|@LIBERTY@|${quoted%, }|" "$here/job.yaml" > "$work/job.yaml"
if [ "${EQ_SCAN:-0}" = 1 ]; then
    cat "$here/scan.yaml" >> "$work/job.yaml"
fi

# Run the check; only exit 0 is a proof
echo "equiv: running the check"
cd "$work"
status=0
${EQUIV:-eqcheck} --config job.yaml || status=$?
echo "equiv: exit $status"
exit $status
