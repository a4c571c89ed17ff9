#!/bin/bash
# ============================================================================
# gate_study.sh : clock tree stage of A at the fast grade's period
# ============================================================================

# gate_study.sh STUDY A_BUILD RUN..., from the top of the repository
set -e
study=$(realpath -m "$1"); a_build=$(realpath "$2"); shift 2
repo=$(pwd)
cpus=${CPUS:-4-5}
threads=${THREADS:-2}
platform=/opt/orfs/flow/platforms/asap7

# ---------------------------------------------------------------- study tree
tree=$study/tree
rm -rf "$tree" && mkdir -p "$tree"
cp -r flow tools constraints fast "$tree/"
cd "$tree"
cp constraints/jtb_func.sdc constraints/jtb_func_a.sdc
cp constraints/jtb_common.sdc constraints/jtb_common_a.sdc
sed -i 's#source constraints/jtb_common.sdc#source constraints/jtb_common_a.sdc#' constraints/jtb_func_a.sdc
sed -i -e 's/-period 1176 /-period 1052 /' -e 's/^set_clock_uncertainty -hold  5 /set_clock_uncertainty -hold  10 /' \
    -e 's/^set_max_delay 1176 /set_max_delay 1052 /' constraints/jtb_func.sdc
sed -i 's/ 1176 / 1052 /' constraints/jtb_common.sdc
grep -q -- '-period 1052 ' constraints/jtb_func.sdc && ! grep -q 1176 constraints/jtb_func.sdc constraints/jtb_common.sdc \
    || { echo "study constraints not at 1052 ps"; exit 1; }
sed -i "s#^source constraints/jtb_common.sdc#source $tree/constraints/jtb_common.sdc#" constraints/jtb_func.sdc
echo 'if {[info exists ::env(STUDY_FUNC_SDC)]} { set func_sdc $::env(STUDY_FUNC_SDC) }' >> flow/settings.tcl

# The DC gates are barred here, since A's settings, which the study reads, keep them.
sed '/^set_routing_layers/a set_dont_use {ICG*DC_ASAP7_75t_*}\nsource flow/fast/gate_enables.tcl' flow/cts.tcl > flow/cts_plain.tcl
sed '/^set_routing_layers/a set_dont_use {ICG*DC_ASAP7_75t_*}\nsource flow/fast/gate_enables.tcl\nsource flow/fast/gate_clones.tcl' \
    flow/cts.tcl > flow/cts_leaf.tcl
grep -q gate_enables flow/cts_plain.tcl && grep -q gate_clones flow/cts_leaf.tcl \
    || { echo "study clock tree scripts not patched"; exit 1; }

# ---------------------------------------------------------------- stages
stage() {
    local build=$1 script=$2 tree_hook=$3
    mkdir -p "$build/logs" "$build/reports"
    POST_TRACKS_TCL=tools/align_tracks.tcl TRUNK_ROUTING_TCL=tools/trunk_routing.tcl CLOCK_TREE_TCL=$tree_hook \
    BUILD_DIR=$build PLATFORM_DIR=$platform taskset -c "$cpus" laypnr -threads "$threads" -exit flow/$script.tcl \
        > "$build/logs/${script##*/}.log" 2>&1 || { tail -20 "$build/logs/${script##*/}.log"; exit 1; }
}

for run in "$@"; do
    build=$study/$run
    case $run in
        # A's placement, with A's stage, the DC gates barred, or the clones at the leaves
        before|plain|leaf)
            mkdir -p "$build"
            cp "$a_build/3_place.odb" "$build/3_place.odb"
            case $run in
                before) stage "$build" cts tools/clock_tree.tcl ;;
                plain)  stage "$build" cts_plain tools/clock_tree.tcl ;;
                leaf)   stage "$build" cts_leaf tools/fast/clock_tree.tcl ;;
            esac ;;
        # Both synthesized and placed at 1052 ps, the second with the hold multiplexers
        grade_before|grade_holdmux)
            mkdir -p "$build/synth"
            if [ "$run" = grade_holdmux ]; then
                (cd "$repo" && make --no-print-directory fast-synth FAST_BUILD="$build" \
                    FUNC_SDC="$tree/constraints/jtb_func.sdc" THREADS="$threads" CPUS="$cpus" > "$build/synth/make.log" 2>&1) \
                    || { tail -5 "$build/synth/make.log"; exit 1; }
                tree_script=cts_plain
            else
                sources=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
                (cd "$repo" && SYNTH_OUT="$build/synth" RTL_FILES="$sources" SYNTH_SDC="$tree/constraints/jtb_func.sdc" \
                    PLATFORM_DIR=$platform THREADS="$threads" taskset -c "$cpus" gatesyn tools/synth.tcl \
                    > "$build/synth/synth.log" 2>&1) || { tail -5 "$build/synth/synth.log"; exit 1; }
                tree_script=cts
            fi
            for script in floorplan global_place spares place; do
                stage "$build" $script tools/clock_tree.tcl
            done
            stage "$build" $tree_script tools/clock_tree.tcl ;;
        # The netlist of make fast-synth in STUDY/RUN, placed with A's constraints
        holdmux*)
            test -s "$build/synth/jtb.v" || { echo "no netlist in $build/synth: run make fast-synth first"; exit 1; }
            for script in floorplan global_place spares place; do
                STUDY_FUNC_SDC=constraints/jtb_func_a.sdc stage "$build" $script tools/clock_tree.tcl
            done
            stage "$build" cts_plain tools/clock_tree.tcl ;;
        *)
            echo "unknown run $run"; exit 1 ;;
    esac
    stage "$build" fast/gate_timing tools/clock_tree.tcl
    echo "$run: $build/reports/4_cts_gates.rpt"
done
