#!/bin/bash
# Each faulty copy of the top's power intent, netlist or RTL must fail the
# check with its own message. Takes the check's variables from the caller.
set -u
out=$1
upf=upf/ack_engine.upf
netlist=$UPF_NETLIST
rtl=$UPF_RTL
check="openroad -no_init -no_splash -threads $THREADS -exit upf/check.tcl"
mkdir -p "$out"
passed=0
failed=0

# name, expected message, then the files under test
expect_fault() {
  local name=$1 expected=$2 file=$3 design=$4 source=$5 bumps=${6:-$UPF_BUMPS}
  if UPF_FILE=$file UPF_NETLIST=$design UPF_RTL=$source UPF_BUMPS=$bumps UPF_OUT=$out/$name \
    $check > "$out/$name.log" 2>&1; then
    echo "$name: passed the check, but must fail"
    failed=$((failed + 1))
  elif grep -qF -- "$expected" "$out/$name.log"; then
    echo "$name: found ($expected)"
    passed=$((passed + 1))
  else
    echo "$name: failed without the expected message '$expected'"
    grep -E 'UPF fault|Error' "$out/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

# name, expected message, sed program on the power intent
upf_fault() {
  sed -e "$3" "$upf" > "$out/$1.upf"
  if cmp -s "$upf" "$out/$1.upf"; then
    echo "$1: the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  expect_fault "$1" "$2" "$out/$1.upf" "$netlist" "$rtl"
}

upf_fault option_typo "unknown option -isolation_sence" \
  's/-isolation_sense low/-isolation_sence low/'
upf_fault sense_high "does not give 0 where clamp_pass is 1" \
  's/-isolation_sense low/-isolation_sense high/'
upf_fault clamp_one "does not give 1 where clamp_pass is 0" \
  's/-clamp_value 0/-clamp_value 1/'
upf_fault slice_left_out "u_slice3 (ack_slice) is not in a switchable domain" \
  's/-elements {u_slice3}/-elements {}/'
upf_fault clamp_order "u_clamp0/gen_bit[0]/u_and does not take u_slice0/post_ready" \
  's/desc_ready 1 post_ready 1/post_ready 1 desc_ready 1/'
upf_fault output_missed "output u_slice2.scan_out[3] has no clamp" \
  's/bist_done 1 bist_fail 1 scan_out 4/bist_done 1 bist_fail 1 scan_out 3/'
upf_fault switched_supply "isolation supply SS_SLICE0 can be off" \
  's/-isolation_supply SS_TOP/-isolation_supply SS_SLICE0/'
upf_fault slice_on_vdd "u_slice2/VDD is on VDD, but the power of PD_SLICE2 is VDD_SW2" \
  's|^connect_supply_net VDD_SW2 -ports {u_slice2/VDD}|connect_supply_net VDD -ports {u_slice2/VDD}|'
upf_fault no_sleep "no system state has PD_SLICE0 both on and off under SS_TOP" \
  '/-state SLEEP/d'
upf_fault rail_voltage "-no_shift with rails at 0.7, 0.8 V" \
  '/^add_power_state SS_SLICE1/,/OFF/s/FULL_ON, 0.7/FULL_ON, 0.8/'

# one clamp enable left open in the netlist
python3 tests/gate/netlist_edit.py --top ack_engine "$netlist" "$out/open_clamp.v" \
  open-clamp --instance 'u_clamp1.gen_bit[[]7[]].u_and' --pin B > /dev/null
expect_fault open_clamp "enable of u_clamp1/gen_bit[7]/u_and is open" "$upf" "$out/open_clamp.v" "$rtl"

# a clamp group in the RTL on another enable
sed -e '/u_clamp2 (/,/);/s/(clamp_pass)/(isolation_open)/' "$rtl" > "$out/other_enable.sv"
if cmp -s "$rtl" "$out/other_enable.sv"; then
  echo "other_enable: the edit changed nothing"
  failed=$((failed + 1))
else
  expect_fault other_enable "u_clamp2 in the RTL does not take clamp_pass" "$upf" "$netlist" "$out/other_enable.sv"
fi

# a bump map that names a rail the power intent lacks
sed -e '0,/,VDD_SW3,/s/,VDD_SW3,/,VDD_SW,/' "$UPF_BUMPS" > "$out/bumps.csv"
expect_fault bump_net "the bump map's nets (VDD, VDD_SW, VDD_SW0, VDD_SW1, VDD_SW2, VDD_SW3, VSS) differ" \
  "$upf" "$netlist" "$rtl" "$out/bumps.csv"

echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
