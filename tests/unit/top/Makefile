ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/top_rtl/unit
SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR := verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style

SRAM_MODELS := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

XBAR_FILES    := $(addprefix $(ROOT)/rtl/top/,enc_ingress.sv xbar_slice.sv xbar.sv)
CAPTURE_FILES := $(addprefix $(ROOT)/rtl/common/,reset_sync.sv sync_2ff.sv sram_2p_256x32.sv sram_1p_256x32.sv) \
                 $(addprefix $(ROOT)/rtl/top/,capture_fb_side.sv capture_core_side.sv capture.sv)
AHB_FILES     := $(addprefix $(ROOT)/rtl/common/,reset_sync.sv sync_2ff.sv) \
                 $(addprefix $(ROOT)/rtl/top/,ahb_regs.sv top_registers.sv lane_bus.sv align_sync.sv)

.PHONY: all xbar capture ahb clean

all: xbar capture ahb

# Each run must print its PASS line, so a crash or a hang counts as a failure.
xbar:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module xbar_tb -Mdir $(BUILD)/xbar $(XBAR_FILES) xbar_tb.sv
	timeout 300 $(BUILD)/xbar/Vxbar_tb | tee $(BUILD)/xbar.log
	grep -q "^PASS xbar_tb" $(BUILD)/xbar.log

capture:
	mkdir -p $(BUILD)
	$(VERILATOR) -DFUNCTIONAL --top-module capture_tb -Mdir $(BUILD)/capture $(SRAM_MODELS) $(CAPTURE_FILES) capture_tb.sv
	timeout 300 $(BUILD)/capture/Vcapture_tb | tee $(BUILD)/capture.log
	grep -q "^PASS capture_tb" $(BUILD)/capture.log

ahb:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module ahb_tb -Mdir $(BUILD)/ahb $(AHB_FILES) ahb_tb.sv
	timeout 300 $(BUILD)/ahb/Vahb_tb | tee $(BUILD)/ahb.log
	grep -q "^PASS ahb_tb" $(BUILD)/ahb.log

clean:
	rm -rf $(BUILD)
