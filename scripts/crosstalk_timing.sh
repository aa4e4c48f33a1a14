#!/bin/bash
# Timing of the lane, the top and the flat block with coupling capacitance counted twice and not at all
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/signoff/csc_top
lane=$root/build/signoff/csc_lane
views=$root/build/flow/results/ihp-sg13g2/csc_lane/base
out=$root/build/crosstalk_timing
jobs=4
levels="lane top flat"
modes="func shift capture mbist"
corners="slow fast"
couplings="upper normal against with bound clock"
revision=0.1.3
self_test=0

usage() {
    echo "usage: $0 [--top SIGNOFF_FOLDER] [--lane SIGNOFF_FOLDER] [--views LANE_RESULTS] [--out FOLDER] [--jobs N]" \
        "[--levels 'lane top flat'] [--modes 'func ...'] [--corners 'slow fast'] [--couplings 'upper normal against with bound clock']" \
        "[--revision 0.1.3|0.1.4] [--self-test]" >&2
    exit 2
}
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$(realpath -m "$2"); shift 2 ;;
        --lane) lane=$(realpath -m "$2"); shift 2 ;;
        --views) views=$(realpath -m "$2"); shift 2 ;;
        --out) out=$(realpath -m "$2"); shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --levels) levels=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --couplings) couplings=$2; shift 2 ;;
        --revision) revision=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) usage ;;
    esac
done
if ! [[ $jobs =~ ^[1-4]$ ]]; then
    echo "crosstalk_timing: --jobs takes 1 to 4" >&2
    exit 2
fi
command -v sta >/dev/null || { echo "crosstalk_timing: no sta on PATH" >&2; exit 1; }

# Coupling scaled
# Every coupling line of a *CAP section (id, node, node, value) gets its value times the factor, in every net or
# in the nets that a list names; ground lines stay. Names are compared without their escapes, which the SPEF
# and the DEF place differently. A SPEF with no coupling capacitance, a value that is not a plain number, or a
# listed net that the SPEF does not hold, fails. Listed nets whose own couplings are all zero (double-spaced upper
# clock nets can have no neighbour within the extractor's reach) pass, with their count of 0 printed.
scale_coupling() {
    local source=$1 target=$2 factor=$3 nets=${4:-}
    mkdir -p "$(dirname "$target")"
    awk -v factor="$factor" -v target="$target" -v nets="$nets" '
        BEGIN {
            if (nets != "") {
                while ((getline name < nets) > 0) { gsub(/\\/, "", name); wanted[name] = 1; listed++ }
                if (!listed) { problem = "no nets in " nets; exit 1 }
            }
        }
        /^\*NAME_MAP/ { mapping = 1 }
        /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ { mapping = 0 }
        mapping && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); mapped[$1] = name }
        /^\*D_NET/ {
            name = ($2 in mapped) ? mapped[$2] : $2
            gsub(/\\/, "", name)
            chosen = (nets == "" || name in wanted)
            if (chosen && nets != "") found[name] = 1
        }
        /^\*CAP/ { section = 1; print > target; next }
        /^\*(RES|INDUC|END)/ { section = 0 }
        section && chosen && NF == 3 { ground += $3 }
        section && NF == 4 {
            if ($4 !~ /^[0-9.]+([eE][-+]?[0-9]+)?$/) { problem = "line " NR ": coupling value " $4 " is not a number"; exit 1 }
            if ($4 > 0) anywhere++
            if (chosen) {
                lines++
                if ($4 > 0) { nonzero++; total += $4 }
                printf "%s %s %s %.6g\n", $1, $2, $3, $4 * factor > target
                next
            }
        }
        { print > target }
        END {
            if (problem != "") { print problem; exit 1 }
            if (!anywhere) { print "no coupling capacitance"; exit 1 }
            if (nets != "") {
                for (name in wanted) if (!(name in found)) { missing++; if (missing <= 3) example = example " " name }
                if (missing) { printf "%d of %d listed nets not in the SPEF:%s\n", missing, listed, example; exit 1 }
            }
            printf "%s nets, %d coupling capacitances (%d nonzero), coupling %.1f%% of their wire capacitance, times %s\n",
                nets == "" ? "all" : listed, lines, nonzero, (total + ground > 0 ? 100 * total / (total + ground) : 0), factor
        }' "$source"
}

# Clock nets of a layout, as its DEF marks them
clock_nets() {
    awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && /^    - / { name = $2 } nets && /\+ USE CLOCK/ && name != "" { print name; name = "" }' "$1"
}

run_session() {
    local level=$1 mode=$2 corner=$3 coupling=$4 name=$1_$2_$3_$4
    XTALK_LEVEL=$level SIGNOFF_MODE=$mode XTALK_CORNER=$corner XTALK_COUPLING=$coupling \
    XTALK_LIBERTY_REVISION=$revision XTALK_TOP=$top XTALK_LANE=$lane XTALK_COPIES=$copies \
    XTALK_LANE_VIEW=$views/csc_lane_$corner.lib XTALK_REPORTS=$sessions_folder/$name \
        sta -no_init -exit "$root/scripts/crosstalk_timing.tcl" > "$sessions_folder/$name.log" 2>&1
    echo $? > "$sessions_folder/$name.rc"
}
export -f run_session
export root top lane views revision

# Upper clock nets of a layout, by a timer query on its netlist
upper_clock_nets() {
    local design=$1 folder=$2 list=$3 view=
    [ $design = csc_top ] && view=$views/csc_lane_slow.lib
    UPPER_DESIGN=$design UPPER_NETLIST=$folder/layout/final.v UPPER_LANE_VIEW=$view UPPER_CLOCK_NETS=$4 \
    UPPER_OUT=$list UPPER_LOADED_OUT=$4.loaded sta -no_init -exit "$root/scripts/clock_upper_nets.tcl" 2>&1 |
        grep '^UPPER' || return 1
    [ -s "$4.loaded" ] && mv "$4.loaded" "$4"
}

# Self-test
# A lane SPEF without coupling lines, the lane's upper clock nets in such a SPEF, and a clock-net list that names
# a net the SPEF lacks must stop the copies. Coupling forty times over must fail setup at the slow corner and hold
# at the fast corner. It is scaled on every net, since the spacing rule leaves the upper clock nets almost no
# coupling of their own (under 0.05% of their wire capacitance), and forty times that moved no slack. A missing
# copy must be named.
if [ $self_test = 1 ]; then
    bad=$out/self_test
    rm -rf "$bad"
    mkdir -p "$bad"
    status=0
    awk '/^\*CAP/ { section = 1 } /^\*(RES|END)/ { section = 0 } !(section && NF == 4)' \
        "$lane/parasitics/slow_1p08V_125C.spef" > "$bad/uncoupled.spef"
    { clock_nets "$lane/layout/final.def"; echo no_such_clock_net; } > "$bad/clock_nets.txt"
    clock_nets "$lane/layout/final.def" > "$bad/lane_clock_nets.txt"
    upper_clock_nets csc_lane "$lane" "$bad/upper_nets.txt" "$bad/lane_clock_nets.txt" || exit 1
    for case in uncoupled upper_uncoupled unlisted; do
        if [ $case = uncoupled ]; then
            scale_coupling "$bad/uncoupled.spef" "$bad/$case/doubled.spef" 2 > "$bad/$case.log"
        elif [ $case = upper_uncoupled ]; then
            scale_coupling "$bad/uncoupled.spef" "$bad/$case/doubled.spef" 2 "$bad/upper_nets.txt" > "$bad/$case.log"
        else
            scale_coupling "$lane/parasitics/slow_1p08V_125C.spef" "$bad/$case/doubled.spef" 2 "$bad/clock_nets.txt" \
                > "$bad/$case.log"
        fi
        if [ $? = 0 ]; then
            echo "self-test $case: NOT caught ($bad/$case.log)"
            status=1
        else
            echo "self-test $case: caught, $(cat "$bad/$case.log")"
        fi
    done
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        for copy in upper_doubled:40 upper_dropped:0; do
            scale_coupling "$lane/parasitics/$corner.spef" "$bad/scaled/csc_lane_${corner}_${copy%:*}.spef" ${copy#*:} \
                > /dev/null || exit 1
        done
    done
    export copies=$bad/scaled sessions_folder=$bad
    printf '%s\n' "lane func slow upper" "lane func fast upper" | xargs -P "$jobs" -L 1 \
        bash -c 'run_session "$0" "$1" "$2" "$3"'
    copies=$bad/missing sessions_folder=$bad/missing
    mkdir -p "$sessions_folder"
    run_session lane func slow upper
    declare -A reason=([lane_func_slow_upper]="setup slack -" [lane_func_fast_upper]="hold slack -"
        [missing/lane_func_slow_upper]="missing file .*/missing/csc_lane_slow_1p08V_125C_upper_doubled.spef")
    for case in lane_func_slow_upper lane_func_fast_upper missing/lane_func_slow_upper; do
        log=$bad/$case.log
        if grep -q '^XTALK RESULT PASS' "$log" || ! grep -q "^XTALK FAIL ${reason[$case]}" "$log"; then
            echo "self-test $case: NOT caught ($log)"
            status=1
        else
            echo "self-test $case: caught, $(grep -m1 "^XTALK FAIL ${reason[$case]}" "$log" | cut -c12-160)"
        fi
    done
    exit $status
fi

# Copies
# The upper clock nets' coupling doubled or dropped, every coupling value doubled, and every clock net's alone
# doubled or dropped, for each level and corner
copies=$out/spef
sessions_folder=$out/sessions
rm -rf "$copies" "$sessions_folder"
mkdir -p "$copies" "$sessions_folder"
for design in csc_lane csc_top; do
    folder=$lane
    [ $design = csc_top ] && folder=$top
    clock_nets "$folder/layout/final.def" > "$copies/${design}_clock_nets.txt"
    if ! upper_clock_nets $design "$folder" "$copies/${design}_upper_nets.txt" "$copies/${design}_clock_nets.txt"; then
        echo "crosstalk_timing: no upper clock nets of $design"
        exit 1
    fi
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        for copy in upper_doubled upper_dropped doubled clock_doubled clock_dropped; do
            case $copy in
                upper_doubled) factor=2 nets=$copies/${design}_upper_nets.txt ;;
                upper_dropped) factor=0 nets=$copies/${design}_upper_nets.txt ;;
                doubled) factor=2 nets= ;;
                clock_doubled) factor=2 nets=$copies/${design}_clock_nets.txt ;;
                clock_dropped) factor=0 nets=$copies/${design}_clock_nets.txt ;;
            esac
            if ! summary=$(scale_coupling "$folder/parasitics/$corner.spef" "$copies/${design}_${corner}_$copy.spef" $factor $nets); then
                echo "crosstalk_timing: $folder/parasitics/$corner.spef, $copy: $summary"
                exit 1
            fi
            echo "$design $corner $copy: $summary"
        done
    done
done
export copies sessions_folder

# Sessions
sessions=()
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            for coupling in $couplings; do
                sessions+=("$level $mode $corner $coupling")
            done
        done
    done
done
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_session "$0" "$1" "$2" "$3"'

# Tables
# Every session, then the worst of each level and coupling over the modes: setup at the slow corner, hold and
# scan links at the fast corner, port skew at either. Only the upper reading decides the status, but a session of
# any reading that did not run to its end fails.
status=0
table=$out/sessions.txt
printf '%-5s %-8s %-5s %-8s %9s %9s %9s %9s  %s\n' level mode corner coupling setup_wns hold_wns port_skew scan_hold \
    result > "$table"
for session in "${sessions[@]}"; do
    read -r level mode corner coupling <<< "$session"
    log=$sessions_folder/${level}_${mode}_${corner}_$coupling.log
    rc=$(cat "${log%.log}.rc" 2>/dev/null || echo none)
    result=$(grep -m1 '^XTALK RESULT ' "$log" 2>/dev/null | awk '{print $3}')
    read -r setup_wns hold_wns <<< "$(awk '$2 == "SLACK" {print $12, $14}' "$log" 2>/dev/null)"
    skew=$(awk '$2 == "SKEW" {print $18}' "$log" 2>/dev/null | sort -g | tail -1)
    scan_hold=$(awk '$2 == "SCAN" {print $16}' "$log" 2>/dev/null)
    expected=INFO
    [ $coupling = upper ] && expected=PASS
    if [ "$rc" != 0 ] || [ "$result" != $expected ]; then
        status=1
        [ -n "$result" ] || result="ERROR rc=$rc"
    fi
    printf '%-5s %-8s %-5s %-8s %9s %9s %9s %9s  %s\n' "$level" "$mode" "$corner" "$coupling" "${setup_wns:--}" \
        "${hold_wns:--}" "${skew:--}" "${scan_hold:--}" "$result" >> "$table"
done
summary() {
    printf '%-5s %-8s %9s %9s %9s %9s  %s\n' level coupling setup_slow hold_fast port_skew scan_fast result
    for level in $levels; do
        for coupling in "$@"; do
            awk -v level=$level -v coupling=$coupling '
                function low(value, current) { return (value != "-" && (current == "" || value + 0 < current + 0)) ? value : current }
                function high(value, current) { return (value != "-" && (current == "" || value + 0 > current + 0)) ? value : current }
                NR > 1 && $1 == level && $4 == coupling {
                    if ($3 == "slow") setup = low($5, setup)
                    if ($3 == "fast") { hold = low($6, hold); scan = low($8, scan) }
                    skew = high($7, skew)
                    result = (result == "" || result == "PASS" || result == "INFO") ? $9 : result
                }
                END {
                    if (result == "") exit
                    printf "%-5s %-8s %9s %9s %9s %9s  %s\n", level, coupling, setup == "" ? "-" : setup,
                        hold == "" ? "-" : hold, skew == "" ? "-" : skew, scan == "" ? "-" : scan, result
                }' "$table"
        done
    done
}
information=$(tr ' ' '\n' <<< "$couplings" | grep -vx upper | tr '\n' ' ')
if [[ " $couplings " == *" upper "* ]]; then
    echo "Judged: upper clock nets (no register, latch, gate or macro clock pin among their loads), coupling doubled on"
    echo "late and dropped on early clock paths, so launch and capture see opposite neighbours; pass with setup and hold"
    echo "slack >= 0 in every mode and scan-link hold slack >= $(awk '/csc_scan_link_margin/ {print $3; exit}' \
        "$root/flow/common/scan_links.tcl") ns at the fast corner, with the SDC's hold uncertainty in the slack"
    summary upper
fi
if [ -n "$information" ]; then
    echo
    echo "Information only, not a pass criterion: normal is the sign-off's reading; against doubles every coupling"
    echo "capacitance and with drops it; bound doubles it on late paths and drops it on early ones on every net, clock"
    echo "on every clock net. These take every neighbour as switching against (or with) the net at once, whatever"
    echo "its timing window, so they bound crosstalk from far outside."
    summary $information
fi
echo
echo "modes $modes; revision $revision; every session in $table"
for session in "${sessions[@]}"; do
    read -r level mode corner coupling <<< "$session"
    grep -h '^XTALK \(FAIL\|NOTE\) ' "$sessions_folder/${level}_${mode}_${corner}_$coupling.log" 2>/dev/null |
        sed "s/^/$level $coupling /"
done | sort | uniq -c | sort -rn | head -20
exit $status
