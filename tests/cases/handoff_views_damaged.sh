#!/bin/bash
# Damaged copies of the hand-off views, and the view check run on them
# tests/cases/handoff_views_damaged.sh, from the project's root after make handoff

set -e
build=build/flow
views=$build/views
work=$build/handoff
bad=$build/bad/views
bad_work=$build/bad/handoff
rm -rf $bad $bad_work
mkdir -p $bad $bad_work
for file in $views/*; do
  ln -s $(realpath $file) $bad/
done
cp -r $work/model_check $bad_work/

# Blanket obstructions on every layer, as write_abstract_lef -bloat_occupied_layers gives
rm $bad/zander_ha.lef
awk '/^  OBS/ { print; for (m = 1; m <= 9; m++) printf "    LAYER M%d ;\n      RECT 0 0 304.56 203.04 ;\n", m; skip = 1; next }
     skip && /^  END$/ { skip = 0 } !skip' $views/zander_ha.lef > $bad/zander_ha.lef

# Two pins of the west edge swapped
rm $bad/zander_ha_west.pins
awk 'NR == 10 { held = $0; next } NR == 11 { print; print held; next } { print }' $views/zander_ha_west.pins > $bad/zander_ha_west.pins

# A port missing from the netlist
rm $bad/zander_ha.v
grep -v '^ input adp_cpl_valid;$' $views/zander_ha.v > $bad/zander_ha.v

# A port delay against a register inside the block
rm $bad/zander_ha_func_ss.sdc
cp $views/zander_ha_func_ss.sdc $bad/
echo 'set_input_delay 100 -clock clk -reference_pin [get_pins {u_ctrl.u_port.req_q$_SDFF_PP0_/CLK}] [get_ports csr_req]' >> $bad/zander_ha_func_ss.sdc

# Parasitics of another design at TT
rm $bad/zander_ha_tt.spef
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "other"\n' > $bad/zander_ha_tt.spef

# One hold arc of the early shift model at FF turned into a setup arc
rm $bad/zander_ha_shift_ff_early.lib
sed '0,/timing_type : hold_rising;/s//timing_type : setup_rising;/' $views/zander_ha_shift_ff_early.lib > $bad/zander_ha_shift_ff_early.lib

# One cell fewer in the GDS
awk '/^cell DECAPx10/ && !done { $3 = $3 - 1; done = 1 } { print }' $work/gds.txt > $bad_work/gds.txt

status=0
env FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BUILD=$build HANDOFF_DB=$build/6_final.odb VIEWS=$bad HANDOFF_WORK=$bad_work \
  openroad -threads 2 -no_init -no_splash -exit flow/handoff_check.tcl > $build/bad/handoff_check.log 2>&1 || status=$?
grep -E '^(pass|FAIL) ' $build/bad/handoff_check.log
echo "exit $status"
