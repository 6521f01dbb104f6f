#!/bin/sh
# Usage: sh run_unit.sh out=FOLDER unit=MODULE golden=MODULE srams=N scan=yes|no
#   lanes=N|'' boxes='MODULES'|'' remove_port=PORT|'' golden_files='..'
#   candidate_files='..' ref_libs='..' syn_libs='..' job_libs='..' threads=N
#   wall=S synth=CMD equiv=CMD python=CMD
# Writes FOLDER/result.txt in every case, so that the summary can name a unit
# whose check did not run. The exit code is 0 unless the arguments are wrong.
for word in "$@"; do
    case $word in
        out=*|unit=*|golden=*|srams=*|scan=*|lanes=*|boxes=*|remove_port=*|golden_files=*|candidate_files=*|\
        ref_libs=*|syn_libs=*|job_libs=*|threads=*|wall=*|synth=*|equiv=*|python=*)
            eval "${word%%=*}=\${word#*=}" ;;
        *) echo "run_unit.sh: unknown word $word" >&2; exit 2 ;;
    esac
done
for key in out unit golden srams scan golden_files candidate_files ref_libs syn_libs job_libs threads wall synth equiv python; do
    eval "value=\${$key:-}"
    [ -n "$value" ] || { echo "run_unit.sh: $key= is missing" >&2; exit 2; }
done

rm -rf "$out"
mkdir -p "$out/in" "$out/self/in"
result=$out/result.txt
tools=$(dirname "$0")
parameter=${lanes:+-G LANES=$lanes}
box_options=""
if [ -n "${boxes:-}" ]; then
    box_options="--boxes-by-parameters $(printf -- '--blackbox %s ' $boxes)"
fi
options="$parameter $box_options ${remove_port:+--remove-port $remove_port}"

finish() {
    printf 'unit=%s\ngolden=%s\nstep=%s\n' "$unit" "$golden" "$1" >> "$result"
    exit 0
}

# the checker's verdict line, exit code and time into the result
check() {
    name=$1
    folder=$(realpath "$2")
    start=$(date +%s)
    (cd "$folder" && $equiv --config job.yaml > run.log 2>&1)
    status=$?
    verdict=$(grep -h 'Verdict:' "$folder/run.log" | tail -n 1 | sed 's/.*Verdict: //')
    printf '%s_exit=%s\n%s_seconds=%s\n%s_verdict=%s\n' "$name" "$status" "$name" \
        "$(( $(date +%s) - start ))" "$name" "${verdict:-none}" >> "$result"
}

# REFERENCE OF RELEASE 1.0
$synth ref --top "$golden" $(printf -- '--lib %s ' $ref_libs) $options \
    --findings "$out/in/ref.findings" -o "$out/in/ref.v" $golden_files > "$out/ref.log" 2>&1 \
    || finish reference

# CANDIDATE NETLIST
# The cells and register rules of the partition's own synthesis, at the
# partition's clock period.
$synth --top "$unit" $(printf -- '--lib %s ' $syn_libs) --threads "$threads" --period 833 \
    --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'DFFHQx4*' \
    --dont-use 'DFFL*' --dont-use 'DFFASR*' --dont-use 'DHL*' --dont-use 'DLL*' \
    --registers keep --same-polarity $parameter $box_options \
    --stages "$out/in/stages" -o "$out/netlist.v" $candidate_files > "$out/synthesis.log" 2>&1 \
    || finish synthesis

# REFERENCE OF THE CURRENT RTL
$synth ref --top "$unit" $(printf -- '--lib %s ' $ref_libs) $options \
    --findings "$out/self/in/ref.findings" -o "$out/self/in/ref.v" $candidate_files > "$out/self/ref.log" 2>&1 \
    || finish reference
cp -r "$out/in/stages" "$out/self/in/stages"

# COPIES OF THE NETLIST
# A port that the reference lacks goes first, which gives the netlist that is
# proved against its own RTL. The copy for release 1.0 then has its SRAM gates
# bypassed and its boxes named as in release 1.0.
netlist=$out/netlist.v
if [ -n "${remove_port:-}" ]; then
    tclsh "$tools/remove_port.tcl" "$netlist" "$out/netlist_ports.v" "$unit" "$remove_port" \
        > "$out/remove_port.log" 2>&1 || finish remove_port
    netlist=$out/netlist_ports.v
fi
cp "$netlist" "$out/self/in/netlist.v"

if [ "$srams" -gt 0 ]; then
    $python "$tools/bypass_unit_sram_gates.py" "$netlist" "$out/netlist_bypass.v" "$srams" \
        > "$out/bypass.log" 2>&1 || finish bypass
    netlist=$out/netlist_bypass.v
fi
if [ -n "${boxes:-}" ]; then
    $python "$tools/match_boxes_1.0.py" "$netlist" "$out/self/in/ref.v.boxes" "$out/in/ref.v.boxes" \
        "$out/netlist_boxes.v" > "$out/boxes.log" 2>&1 || finish boxes
    netlist=$out/netlist_boxes.v
fi
cp "$netlist" "$out/in/netlist.v"

# JOBS
# Units without scan_en hold no constant.
job() {
    sed -e "s|@GOLDEN@|$golden|" -e "s|@CANDIDATE@|$unit|" -e "s|@LIBERTY@|$job_libs|" \
        -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$1" > "$2"
    if [ "$scan" = no ]; then
        sed -i '/^constants:/d' "$2"
    fi
}
job "$tools/ttd_unit_1.0.job.in" "$out/job.yaml"
job "$tools/ttd_unit.job.in" "$out/self/job.yaml"

# CHECKS
check release "$out"
check netlist "$out/self"
finish done
