yosys -import

set out $::env(CHIP_BUILD)/synth
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# READ
read_liberty -lib $io_lib
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_dir/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
read_slang --keep-hierarchy --top pcr_chip rtl/pcr_chip.sv {*}$::env(CORE_RTL)
hierarchy -check -top pcr_chip

# pcr_core is hardened on its own, so only its ports are kept here.
set elaborated pcr_core\$pcr_chip.u_core
chtype -map $elaborated pcr_core pcr_chip
yosys rename $elaborated pcr_core
blackbox pcr_core
hierarchy -top pcr_chip
opt_clean -purge

# WRITE
file mkdir $out
write_verilog -noattr -noexpr $out/pcr_chip.v
select =pcr_core
write_verilog -noattr -selected -blackboxes $out/pcr_core_ports.v
