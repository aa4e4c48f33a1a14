#!/bin/bash
# Flat timing of csc_top in every mode and corner, one sta session each
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/signoff/csc_top
lane=$root/build/signoff/csc_lane
out=$root/build/flat_timing
clocks=propagated
jobs=4
modes="func shift capture mbist"
corners="slow fast"
self_test=0
lane_liberty=

usage() {
    echo "usage: $0 [--top SIGNOFF_FOLDER] [--lane SIGNOFF_FOLDER] [--out FOLDER] [--jobs N] [--modes 'func ...'] [--corners 'slow fast'] [--clocks ideal] [--lane-liberty FOLDER] [--self-test]" >&2
    exit 2
}
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$(realpath -m "$2"); shift 2 ;;
        --lane) lane=$(realpath -m "$2"); shift 2 ;;
        --out) out=$(realpath -m "$2"); shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --clocks) clocks=$2; shift 2 ;;
        --lane-liberty) lane_liberty=$(realpath -m "$2"); shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) usage ;;
    esac
done
if ! [[ $jobs =~ ^[1-4]$ ]]; then
    echo "flat_timing: --jobs takes 1 to 4" >&2
    exit 2
fi
command -v sta >/dev/null || { echo "flat_timing: no sta on PATH" >&2; exit 1; }

# Self-test
# Four damaged or tightened cases: a missing lane SPEF, a lane netlist with a cell that no library holds, and a
# lane SPEF that keeps only its first net (func at the slow corner), and a scan-link margin of 1 ns that no link
# meets (shift at the fast corner). Each must fail for its own reason.
if [ $self_test = 1 ]; then
    bad=$out/self_test
    rm -rf "$bad"
    for case in missing unlinked unannotated; do
        mkdir -p "$bad/$case/lane/layout" "$bad/$case/lane/parasitics"
        cp "$lane/layout/final.v" "$bad/$case/lane/layout/final.v" || exit 1
        cp "$lane/parasitics/slow_1p08V_125C.spef" "$bad/$case/lane/parasitics/" || exit 1
    done
    rm "$bad/missing/lane/parasitics/slow_1p08V_125C.spef"
    sed -i '0,/^ sg13g2_[a-z0-9_]* /s// sg13g2_no_such_cell /' "$bad/unlinked/lane/layout/final.v"
    awk '/^\*D_NET/ { nets++ } nets < 2' "$lane/parasitics/slow_1p08V_125C.spef" > "$bad/unannotated/lane/parasitics/slow_1p08V_125C.spef"
    declare -A reason=([missing]="missing file" [unlinked]="link:" [unannotated]="drivers have no parasitics" [margin]="under the margin")
    for case in missing unlinked unannotated; do
        SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=$clocks \
        FLAT_TOP_NETLIST=$top/layout/final.v FLAT_LANE_NETLIST=$bad/$case/lane/layout/final.v \
        FLAT_TOP_SPEF=$top/parasitics/slow_1p08V_125C.spef FLAT_LANE_SPEF=$bad/$case/lane/parasitics/slow_1p08V_125C.spef \
        FLAT_REPORTS=$bad/$case/reports \
            sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$bad/$case.log" 2>&1 &
    done
    SIGNOFF_MODE=shift FLAT_CORNER=fast FLAT_CLOCKS=$clocks FLAT_SCAN_MARGIN=1.0 \
    FLAT_TOP_NETLIST=$top/layout/final.v FLAT_LANE_NETLIST=$lane/layout/final.v \
    FLAT_TOP_SPEF=$top/parasitics/fast_1p32V_m40C.spef FLAT_LANE_SPEF=$lane/parasitics/fast_1p32V_m40C.spef \
    FLAT_REPORTS=$bad/margin/reports \
        sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$bad/margin.log" 2>&1 &
    wait
    status=0
    for case in missing unlinked unannotated margin; do
        if grep -q '^FLAT RESULT PASS' "$bad/$case.log" || ! grep -q "^FLAT FAIL .*${reason[$case]}" "$bad/$case.log"; then
            echo "self-test $case: NOT caught ($bad/$case.log)"
            status=1
        else
            echo "self-test $case: caught, $(grep -m1 "^FLAT FAIL .*${reason[$case]}" "$bad/$case.log" | cut -c11-160)"
        fi
    done
    exit $status
fi

# Sessions
mkdir -p "$out"
sessions=()
for mode in $modes; do
    for corner in $corners; do
        case $corner in
            slow|fast) sessions+=("$mode $corner") ;;
            *) echo "flat_timing: unknown corner $corner" >&2; exit 2 ;;
        esac
    done
done

run_session() {
    local mode=$1 corner=$2 spef liberty=
    case $corner in
        slow) spef=slow_1p08V_125C.spef ;;
        fast) spef=fast_1p32V_m40C.spef ;;
    esac
    [ -z "$lane_liberty" ] || liberty=$lane_liberty/csc_lane_$corner.lib
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_LANE_LIBERTY=$liberty \
    FLAT_TOP_NETLIST=$top/layout/final.v FLAT_LANE_NETLIST=$lane/layout/final.v \
    FLAT_TOP_SPEF=$top/parasitics/$spef FLAT_LANE_SPEF=$lane/parasitics/$spef \
    FLAT_REPORTS=$out/${mode}_$corner \
        sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
    echo $? > "$out/${mode}_$corner.rc"
}
export -f run_session
export root top lane out clocks lane_liberty
rm -f "$out"/*.rc
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_session "$0" "$1"'

# Table
status=0
printf '%-8s %-5s %9s %11s %9s %11s %9s %9s %9s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns cross_set cross_hld scan_hld result
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    log=$out/${mode}_$corner.log
    rc=$(cat "$out/${mode}_$corner.rc" 2>/dev/null || echo none)
    slack=$(grep -m1 '^FLAT SLACK ' "$log" 2>/dev/null)
    result=$(grep -m1 '^FLAT RESULT ' "$log" 2>/dev/null | awk '{print $3}')
    read -r setup_wns setup_tns hold_wns hold_tns <<< "$(awk '{print $8, $10, $12, $14}' <<< "$slack")"
    cross_setup=$(awk '$1 == "FLAT" && $2 == "BOUNDARY" && $10 == "setup" && $11 != "none" {print $11}' "$log" 2>/dev/null | sort -g | head -1)
    cross_hold=$(awk '$1 == "FLAT" && $2 == "BOUNDARY" && $12 == "hold" && $13 != "none" {print $13}' "$log" 2>/dev/null | sort -g | head -1)
    scan_hold=$(awk '$1 == "FLAT" && $2 == "SCAN" {print $12}' "$log" 2>/dev/null | head -1)
    if [ "$rc" != 0 ] || [ "$result" != PASS ]; then
        status=1
        [ -n "$result" ] || result="ERROR rc=$rc"
    fi
    printf '%-8s %-5s %9s %11s %9s %11s %9s %9s %9s  %s\n' "$mode" "$corner" "${setup_wns:--}" "${setup_tns:--}" \
        "${hold_wns:--}" "${hold_tns:--}" "${cross_setup:--}" "${cross_hold:--}" "${scan_hold:--}" "$result"
done
echo "clocks $clocks${lane_liberty:+, lanes by their Liberty views in $lane_liberty}; logs and path reports in $out"
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    grep -h '^FLAT FAIL ' "$out/${mode}_$corner.log" 2>/dev/null
done | sort | uniq -c | sort -rn | head -20
exit $status
