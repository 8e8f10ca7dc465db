#!/bin/sh
# Proves a netlist of the synthesis run equal to the RTL: tools/equiv.sh TOP NETLIST STAGES WORK RTL...
set -e
top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# INPUTS
# The checker refuses inputs in its working folder and paths through links, so they go one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
libs=""
for flavor in RVT LVT; do
    for file in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
        libs="$libs $lib_dir/asap7sc7p5t_$file"
    done
done
for macro in fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64; do
    libs="$libs $lib_dir/$macro.lib"
done
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
# Once the chains are stitched (EQUIV_SCAN=stitched), scan_out carries the chains, while the RTL ties it low: the
# port is taken off the reference and off the copy of the netlist, where it becomes a wire.
remove_flags=""
if [ "${EQUIV_SCAN:-}" = stitched ]; then
    remove_flags="--remove-port scan_out"
fi
gatesyn ref --top "$top" $lib_flags $remove_flags --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
if [ "${EQUIV_SCAN:-}" = stitched ]; then
    perl -0pi -e 's/\bscan_out,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput(\s+\[\d+:\d+\])?\s+scan_out;/wire$1 scan_out;/' "$work/in/net.v"
fi
# A netlist from the layout has scan flops whose SI pins stay open until the chains are stitched. The proof holds
# scan_en low, and the open pins of the copy are tied low, because eqcheck refuses an open pin in the compared logic.
if [ -n "${EQUIV_SCAN:-}" ]; then
    perl -0pi -e "s/(SDFHx\d_ASAP7_75t_\w+\s+\S+\s+\()(?![^;]*\.SI\()/\$1.SI(1'b0),\n    /g" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " $libs | sed 's/, $//')
sed -e "s/TOP/$top/g" -e "s|LIBERTY|$liberty|" "$(dirname "$0")/equiv.job" > "$work/job.yaml"
if [ -n "${EQUIV_SCAN:-}" ]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# PROOF
cd "$work"
eqcheck --config job.yaml
