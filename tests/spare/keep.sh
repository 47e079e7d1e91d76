#!/bin/bash
# Kept-cell check on the base's database and on a copy with one spare let go

set -u
PNR=${PNR:?give the layout tool command in PNR, as make spare-tests does}
ODB=${ODB:-build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.odb}
BUILD_DIR=${BUILD_DIR:-build/spare-check-tests}
mkdir -p $BUILD_DIR
status=0

# Check the real database
echo "keep: $ODB"
CHECK_ODB=$ODB $PNR scripts/keep_check.tcl > $BUILD_DIR/keep_real.log 2>&1 || status=1
grep -E '^(pass|FAIL|keep)' $BUILD_DIR/keep_real.log

# Let one spare and one revision net go, and require a failure
cat > $BUILD_DIR/keep_bad.tcl <<TCL
read_db $ODB
set block [ord::get_db_block]
[\$block findInst spare_7_nand2_0] setDoNotTouch 0
[\$block findNet {u_registers.u_revision.g_bit[1].low}] setDoNotTouch 0
write_db $BUILD_DIR/keep_bad.odb
TCL
$PNR $BUILD_DIR/keep_bad.tcl > $BUILD_DIR/keep_bad_write.log 2>&1 || { echo "FAIL  could not write the bad copy"; exit 1; }
echo "keep: one spare and one revision net let go"
if CHECK_ODB=$BUILD_DIR/keep_bad.odb $PNR scripts/keep_check.tcl > $BUILD_DIR/keep_bad.log 2>&1; then
    echo "FAIL  the check passed a database with a spare let go"; status=1
else
    grep -E '^FAIL' $BUILD_DIR/keep_bad.log
    grep -q 'spare_7_nand2_0' $BUILD_DIR/keep_bad.log && grep -qF 'g_bit\[1\].low' $BUILD_DIR/keep_bad.log \
        && echo "PASS  failed as it must" || { echo "FAIL  the failure names neither cell"; status=1; }
fi
exit $status
