#!/usr/bin/env bash
# Runs every check on a planted fault or a broken input. Each must exit
# non-zero with its FAIL line and print the line that names the fault. A case
# that runs a check on a good input beside its faults must pass.
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1
out=${SELFTEST_OUT:-build/checks/selftest}
mkdir -p $out
passed=0
failed=0

expect_failure() {
  local name=$1 patterns=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local missing=""
  while read -r pattern; do
    grep -Eq "$pattern" "$log" || missing="$missing '$pattern'"
  done <<< "$patterns"
  if [ $status -ne 0 ] && grep -q '^FAIL ' "$log" && [ -z "$missing" ]; then
    echo "selftest $name: failed as expected"
    while read -r pattern; do
      echo "  $(grep -Em1 "$pattern" "$log" | sed 's/^ *//')"
    done <<< "$patterns"
    passed=$((passed + 1))
  else
    echo "selftest $name: did not fail on its fault (exit $status, not found:$missing, log $log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

expect_pass() {
  local name=$1 patterns=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local missing=""
  while read -r pattern; do
    grep -Eq "$pattern" "$log" || missing="$missing '$pattern'"
  done <<< "$patterns"
  if [ $status -eq 0 ] && grep -q '^PASS ' "$log" && [ -z "$missing" ]; then
    echo "selftest $name: passed as expected"
    while read -r pattern; do
      echo "  $(grep -Em1 "$pattern" "$log" | sed 's/^ *//')"
    done <<< "$patterns"
    passed=$((passed + 1))
  else
    echo "selftest $name: did not pass on its good input (exit $status, not found:$missing, log $log)"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

# The flow's databases are copied first, so that a stage rerun beside the
# self-test does not pull them away halfway.
mkdir -p $out/inputs
for name in SELFTEST_ODB SELFTEST_FLOORPLAN SELFTEST_TOP_ODB SELFTEST_CTS_ODB SELFTEST_TOP_CTS_ODB; do
  if cp "${!name}" $out/inputs/$name.odb; then
    printf -v $name '%s' $out/inputs/$name.odb
  else
    echo "selftest: input ${!name} is missing"
    failed=$((failed + 1))
  fi
done

make_fault() {
  local script=$1 source=$2 result=$3
  ODB=$source FAULT_ODB=$result openroad -exit -no_init -no_splash "$script" > "$result.log" 2>&1 || {
    echo "selftest: cannot make $result from $source (log $result.log)"
    rm -f "$result"
  }
}

# FOUR-STATE
expect_failure fourstate_reset 'FIGURE fourstate_idle_unknown_samples [1-9]' \
  python3 checks/fourstate.py --replace dsirx_reset_sync=tests/faults/fourstate/dsirx_reset_sync.sv --out $out/fourstate
expect_failure fourstate_input 'design description is missing' \
  python3 checks/fourstate.py --design designs/absent.json --out $out/fourstate_input

# SCAN SHIFT
expect_failure scanshift_netlist "chain 1 does not shift
chain 2 mixes clocks
chain 3 ends on a synchroniser's first stage" \
  python3 checks/scanshift.py --netlist tests/faults/scanshift/dsirx_trio.v --out $out/scanshift
expect_failure scanshift_input 'database is missing' \
  python3 checks/scanshift.py --odb build/absent.odb --out $out/scanshift_input

# GRAY BUS
make_fault tests/faults/graybus/delay_write_gray.tcl "$SELFTEST_ODB" $out/graybus_delayed.odb
expect_failure graybus_delay 'FIGURE graybus_write_gray_SS_spread_ps [0-9]{3}
^partition alone +u_eb_write/write_gray .* SS .* MISSED' \
  python3 checks/graybus.py --odb $out/graybus_delayed.odb --partition-only --report $out/graybus.rpt \
  --out $out/graybus

# The same fault, timed flat with the partition in its four places, must miss
# in the instances too.
ODB=$out/graybus_delayed.odb NETLIST=$out/graybus_trio.v SPEF=$out/graybus_trio.spef LEVEL=dsirx_trio CORNER=SS \
  openroad -exit -no_init -no_splash checks/write_netlist.tcl > $out/graybus_inputs.log 2>&1
ODB=$SELFTEST_TOP_ODB NETLIST=$out/graybus_top.v SPEF=$out/graybus_top.spef LEVEL=dsirx_top CORNER=SS \
  PARTITION_LIB=$SELFTEST_PARTITION_LIB openroad -exit -no_init -no_splash checks/write_netlist.tcl \
  >> $out/graybus_inputs.log 2>&1
expect_failure graybus_flat 'FIGURE graybus_u_trio0_write_gray_SS_spread_ps [0-9]{3}
FIGURE graybus_u_trio3_write_gray_SS_spread_ps [0-9]{3}
^u_trio3 +u_eb_write/write_gray .* SS .* MISSED' \
  python3 checks/graybus.py --top-netlist $out/graybus_top.v --top-spef $out/graybus_top.spef \
  --partition-netlist $out/graybus_trio.v --partition-spef $out/graybus_trio.spef --corners SS \
  --report $out/graybus_flat.rpt --out $out/graybus_flat

# CLOCKS
expect_failure clocks_no_tree 'has no clock tree yet' \
  python3 checks/clocks.py --partition-odb "$SELFTEST_ODB" --out $out/clocks

# One top register clocked late must break the flat skew at FF.
make_fault tests/faults/clocks/delay_core_register.tcl "$SELFTEST_TOP_CTS_ODB" $out/clocks_delayed.odb
expect_failure clocks_skew 'FIGURE clock_core_skew_FF_ps [2-9][0-9]{2}\.
skew at FF [0-9.]+ ps \(limit 100\): MISSED
skew at FF: earliest .*, latest u_merge/in_data\[0\]' \
  python3 checks/clocks.py --partition-odb "$SELFTEST_CTS_ODB" --top-odb $out/clocks_delayed.odb \
  --partition-lib "$SELFTEST_PARTITION_LIB" --corners "SS FF" --report $out/clocks_skew.rpt --out $out/clocks_skew

# SLVT AND UTILISATION
make_fault tests/faults/slvt/all_slvt.tcl "$SELFTEST_ODB" $out/slvt_all.odb
expect_failure slvt_share 'FIGURE slvt_dsirx_trio_pct 100' \
  python3 checks/slvt.py --level dsirx_trio --odb $out/slvt_all.odb --out $out/slvt
make_fault tests/faults/utilisation/sparse_floorplan.tcl "$SELFTEST_FLOORPLAN" $out/utilisation_sparse.odb
expect_failure utilisation_start 'FIGURE utilisation_start_dsirx_trio_pct (2|3)[0-9]\.' \
  python3 checks/utilisation.py --level dsirx_trio --target 58 --floorplan $out/utilisation_sparse.odb \
  --odb "$SELFTEST_ODB" --out $out/utilisation

# SPARE CELLS
# A layout without spares must fail on its count, and one group planted with
# a fault against each rule must fail on every one of them.
make_fault tests/faults/spares/no_spares.tcl "$SELFTEST_ODB" $out/spares_none.odb
expect_failure spares_none 'FIGURE spares_dsirx_trio_groups 0
no spare group
0 groups, 0 spare cells .* MISSED' \
  python3 checks/spares.py --level dsirx_trio --odb $out/spares_none.odb --out $out/spares_none
make_fault tests/faults/spares/broken_group.tcl $out/spares_none.odb $out/spares_broken.odb
expect_failure spares_group 'group 000: 1 NAND2 in place of 2
spare_g000_inv_1 is SLVT
spare_g000_buf is a buffer of drive x12
spare_g000_nor2_0/B is not on the group.s tie nets
spare_g000_aoi22 is PLACED, not FIXED
spare_g000_flop/D is not tied
spare_g000_flop/QN reaches no scan input
spare_g000_flop/CLK is behind a clock gate' \
  python3 checks/spares.py --level dsirx_trio --odb $out/spares_broken.odb --out $out/spares_group
expect_failure spares_input 'database is missing' \
  python3 checks/spares.py --level dsirx_trio --odb build/absent.odb --out $out/spares_input

# Two spares of the top used as a metal-only change would. The map that
# agrees must pass. A map that disagrees, one that leaves a used spare out,
# one with a line cut short, the good map without its column header, and a
# used spare left movable and without its flag must fail.
make_fault tests/faults/spares/use_spares.tcl "$SELFTEST_TOP_ODB" $out/spares_used.odb
expect_pass spares_map 'FIGURE spares_dsirx_top_used 2
2 used spares as mapped met, mix met' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_used.odb \
  --map tests/faults/spares/dsirx_top_used.map --out $out/spares_map
expect_failure spares_map_disagrees 'spare_g031_nor2_0/B is on cfg_brightness\[1\], the map gives cfg_brightness\[2\]
spare_g035_buf is a BUFx4_ASAP7_75t_L, the map gives BUFx2_ASAP7_75t_L
spare_g035_buf has no signal pin C
spare_g035_buf/Y is on eco_test_clear_1, and the map gives no net for it
spare_g099_nand2_0 is not a spare of the layout
spare_g040_tielo is a tie cell' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_used.odb \
  --map tests/faults/spares/dsirx_top_disagrees.map --out $out/spares_map_disagrees
expect_failure spares_map_unnamed 'spare_g035_buf/A is not on the group.s tie nets .*, and the map does not name it' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_used.odb \
  --map tests/faults/spares/dsirx_top_unnamed.map --out $out/spares_map_unnamed
expect_failure spares_map_unparsed 'dsirx_top_malformed.map:4: unparsed line' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_used.odb \
  --map tests/faults/spares/dsirx_top_malformed.map --out $out/spares_map_unparsed
sed '/^gate\tcell/d' tests/faults/spares/dsirx_top_used.map > $out/spares_no_header.map
expect_failure spares_map_header 'spares_no_header.map:2: column header expected' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_used.odb --map $out/spares_no_header.map \
  --out $out/spares_map_header
make_fault tests/faults/spares/release_spare.tcl $out/spares_used.odb $out/spares_released.odb
expect_failure spares_map_released 'map line 4 .*spare_g035_buf is not marked do-not-touch
map line 4 .*spare_g035_buf is PLACED, not FIXED' \
  python3 checks/spares.py --level dsirx_top --odb $out/spares_released.odb \
  --map tests/faults/spares/dsirx_top_used.map --out $out/spares_map_released

# FLAT TIMING
# A partition SPEF cut short must stop the timer, and a run without SPEF is
# incomplete.
partition_netlist=$out/flat_dsirx_trio.v
partition_spef=$out/flat_dsirx_trio.spef
top_netlist=$out/flat_dsirx_top.v
ODB=$SELFTEST_ODB NETLIST=$partition_netlist SPEF=$partition_spef LEVEL=dsirx_trio CORNER=SS \
  openroad -exit -no_init -no_splash checks/write_netlist.tcl > $out/flat_inputs.log 2>&1
ODB=$SELFTEST_TOP_ODB NETLIST=$top_netlist openroad -exit -no_init -no_splash checks/write_netlist.tcl \
  >> $out/flat_inputs.log 2>&1
head -c 200000 $partition_spef > $out/flat_truncated.spef 2>/dev/null
expect_failure flattiming_spef 'syntax error' \
  python3 checks/flattiming.py --top-netlist $top_netlist --partition-netlist $partition_netlist \
  --partition-spef $out/flat_truncated.spef --modes func --corners SS --reports $out/flat_reports --out $out/flattiming
expect_failure flattiming_incomplete 'flat timing is incomplete' \
  python3 checks/flattiming.py --top-netlist $top_netlist --partition-netlist $partition_netlist \
  --modes func --corners SS --reports $out/flat_reports --out $out/flattiming_incomplete

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
