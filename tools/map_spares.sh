#!/usr/bin/env bash
# ------------------------------------------------------------------
# map_spares.sh    Synthesis of ECO logic onto spare kinds
# ------------------------------------------------------------------
#
# map_spares.sh TOP SOURCE OUT "KIND..." SDC
#
# Synthesis with every cell of $SYNTH_LIBS barred but the spare kinds,
# so that each gate of OUT can be given a spare of its own. The macro
# libraries are not read, since the ECO logic holds no macro.
set -euo pipefail

top=$1 source=$2 out=$3 kinds=$4 constraints=$5

cells=$(for lib in $SYNTH_LIBS; do
    case $lib in *.gz) zcat "$lib" ;; *) cat "$lib" ;; esac
done | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' | sort -u)

args=()
for lib in $SYNTH_LIBS; do args+=(--lib "$lib"); done
for cell in $cells; do
    case " $kinds " in
        *" $cell "*) ;;
        *) args+=(--dont-use "$cell") ;;
    esac
done

gatesyn --top "$top" --threads 1 --sdc "$constraints" "${args[@]}" -o "$out" "$source"
