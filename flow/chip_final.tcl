set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(CHIP_BUILD)/final
file mkdir $out
read_db $::env(CHIP_BUILD)/route/pcr_chip.odb

# DATABASE AND NETLIST
# The parasitic extraction below drops the router's patches, so the database and DEF are written first.
# This database has no fill; flow/fill_db.tcl adds the chip's metal fill and writes pcr_chip.odb.
write_db $out/pcr_chip_routed.odb
write_def $out/pcr_chip.def
write_verilog $out/pcr_chip.v

# PARASITICS
# The kit's extraction rules hold one corner, so one SPEF serves both timing corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/pcr_chip.spef

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef $::env(CORE_LEF)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
    --output $out/pcr_chip.lyt --lef-files {*}$lefs --reference-dir $out --map-files $platform_dir/sg13g2.map \
    >@ stdout 2>@ stderr

set gds [list $pdk_refs/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk_refs/sg13g2_io/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds $::env(CORE_GDS)]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=pcr_chip -rd in_def=$out/pcr_chip.def -rd in_files=[join $gds] -rd seal_file= \
    -rd out_file=$out/pcr_chip_merged.gds -rd tech_file=$out/pcr_chip.lyt -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
