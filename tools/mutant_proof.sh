#!/bin/sh
# ----------------------------------------------------------------------
# mutant_proof.sh   Prove one RTL mutant equal to the design
# ----------------------------------------------------------------------

# usage: mutant_proof.sh PATCH DIR [UNIT]
# Environment: TOP, RTL_FILES, MUTANT_LIBS, THREADS, MUTANT_WALL_S, MUTANT_RESET_CYCLES
# Without UNIT the whole design is proved from its reset. With UNIT that
# module alone is proved with free inputs, alike after its pipeline's ticks.

set -eu

patch_file=$1
dir=$2
unit=${3:-}
name=$(basename "$patch_file" .patch)

if [ -n "$unit" ]; then
  top=$unit
  template=tools/eqcheck_unit_job.yaml.in
else
  top=$TOP
  template=tools/eqcheck_mutant_job.yaml.in
fi
lib_flags=$(for lib in $MUTANT_LIBS; do printf -- '--lib %s ' "$lib"; done)

# RTL copy as one-bit gates: the x of the golden stays, the candidate's is 0
build_gates() {
  source_dir=$1
  work=$2
  files=$(for file in $RTL_FILES; do printf '%s/%s ' "$source_dir" "$file"; done)
  gatesyn ref --top "$top" $lib_flags --threads "$THREADS" \
    --findings "$work/reference.findings" \
    -o "$work/reference.v" $files > "$work/reference.log" 2>&1
  sed -e "s|@LIBS@|$MUTANT_LIBS|" \
      -e "s|@REFERENCE@|$work/reference.v|" \
      -e "s|@TOP@|$top|" \
      -e "s|@GOLDEN@|$work/gates.v|" \
      -e "s|@CANDIDATE@|$work/in/candidate.v|" \
      tools/mutant_gates.ys.in > "$work/gates.ys"
  yosys -q -l "$work/gates.log" "$work/gates.ys" > /dev/null
}

# golden, once for each top
golden=$dir/golden_$top
if [ ! -f "$golden/gates.v" ]; then
  mkdir -p "$golden/in"
  build_gates . "$golden"
fi

# patched copy
work=$dir/$name
rm -rf "$work"
mkdir -p "$work/rtl" "$work/in"
cp rtl/*.sv "$work/rtl/"
patch -s -p1 -d "$work" < "$patch_file"
build_gates "$work" "$work"
cp "$golden/gates.v" "$work/in/golden.v"

# job
libs=$(for lib in $MUTANT_LIBS; do printf '"%s", ' "$lib"; done)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|${libs%, }|" \
    -e "s|@RESET_CYCLES@|$MUTANT_RESET_CYCLES|" \
    -e "s|@WALL_S@|$MUTANT_WALL_S|" \
    -e "s|@THREADS@|$THREADS|" \
    "$template" > "$work/job.yaml"

# The checker refuses paths through links, so it runs in the real folder.
cd "$(realpath "$work")"
start=$(date +%s.%N)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
wall=$(echo "$(date +%s.%N) - $start" | bc)

# exit 0 equivalent, 1 a difference, 2 no answer, 3 to 5 a refused input or a failed run
case $status in
  0) verdict=proved ;;
  1) verdict=differs ;;
  2) verdict=undecided ;;
  *) verdict=failed ;;
esac
printf '%-14s %-16s %-10s %7.1f s   exit %s\n' "$name" "${unit:-$TOP}" "$verdict" "$wall" "$status"
[ "$status" -eq 0 ]
