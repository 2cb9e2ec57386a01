// fde source list

// SRAM models
// FUNCTIONAL selects the kit's models without timing checks, because their timing view needs delayed signals
// that most simulators never drive.
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

// Wrappers
rtl/fde_sync.v
rtl/fde_reset_sync.v
rtl/fde_clock_gate.v
rtl/fde_sram_256x16.v
rtl/fde_sram_512x64.v
rtl/fde_sram_64x64.v

// Units and top
rtl/fde_regs.v
rtl/fde_scaler.v
rtl/fde_gradient.v
rtl/fde_feature_buffer.v
rtl/fde_column_store.v
rtl/fde_mac_array.v
rtl/fde_cascade.v
rtl/fde_weight_store.v
rtl/fde_nms.v
rtl/fde_box_out.v
rtl/fde.v
