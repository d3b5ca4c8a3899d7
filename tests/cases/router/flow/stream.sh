#!/bin/bash
# GDS of any router database: ODB to DEF in a scratch session, then the platform's merge script with a run-time .lyt
set -euo pipefail
odb=$1
gds=$2
platform=$FLOW_HOME/platforms/asap7
work=${gds%.gds}.stream
mkdir -p "$work"

# DEF without the feed's routing obstructions, which would stream as shapes
cat > "$work/def.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach obstruction [\$block getObstructions] { odb::dbObstruction_destroy \$obstruction }
write_def $work/design.def
puts "TOP [\$block getName]"
foreach master [lsort -unique [lmap inst [\$block getInsts] { [\$inst getMaster] getName }]] { puts "MASTER \$master" }
TCL
openroad -no_init -exit "$work/def.tcl" > "$work/def.log" 2>&1 || { tail "$work/def.log"; exit 1; }
top=$(sed -n 's/^TOP //p' "$work/def.log")
macros=$(sed -n 's/^MASTER \(fakeram7_.*\)/\1/p' "$work/def.log")

# LEF paths in the .lyt count from the DEF's folder
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
for macro in $macros; do lefs="$lefs $platform/lef/$macro.lef"; done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" --lef-files $lefs --reference-dir "$work"

gds_files=$(for vt in R L SL; do printf '%s ' "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"; done)
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$top" -rd in_def="$work/design.def" -rd in_files="$gds_files" \
    -rd seal_file="" -rd out_file="$gds" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/stream.log" 2>&1 || { tail "$work/stream.log"; exit 1; }
if grep -q "ERROR\|WARNING.*[Vv]ia" "$work/stream.log"; then
    grep "ERROR\|WARNING.*[Vv]ia" "$work/stream.log" | head
    exit 1
fi
echo "stream: $gds from $odb"
