# Flagstaff-HF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build/flagstaff_hf
STAMPS := $(BUILD)/stamps
STAGE := $(ROOT)/scripts/stage.sh
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM_DIR := $(KIT)/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

RTL := $(sort $(wildcard $(ROOT)/rtl/*.v))
SDC := $(ROOT)/constraints/flow.sdc
COMMON := $(ROOT)/flow/common.tcl
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/flagstaff_hf/base
NETLIST := $(BUILD)/1_synth.v

# Settings that every stage reads
export FLOW_BUILD := $(BUILD)
export NETLIST
export SDC
export REPORTS_DIR := $(BUILD)/reports
export TMPDIR := /tmp

.PHONY: all ci model approved macros synth floorplan scan utilization place_global place_detail \
        stitch power-sources check-power-sources check-antenna-lef-fails clock-power scan-sim xprop check-scan-sim-fails check-xprop-fails check-floorplan-fails cts route_global route_detail fill eco views signoff signoff-run clock-report utilization-final scan-sim-final xprop-final audit-final audit audit-synth check-audit-fails bench early \
        check-floorplan picture picture-routed picture-clock eco-proof clean

all: views audit-final

# Approved library, derived from the kit by removal
approved: $(STAMPS)/approved.stamp
$(STAMPS)/approved.stamp: FORCE
	@$(STAGE) $@ $(BUILD)/approved/approved_cells.txt \
	  $(ROOT)/scripts/approved_cells.py $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(foreach corner,$(CORNERS),$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	  -- python3 $(ROOT)/scripts/approved_cells.py derive --out $(BUILD)/approved

# Run-time views for the flow
# The Liberty copies drop the SRAMs' 0.04 ns pin slew limit that no cell meets. In the LEF
# copies the diode's pin loses the gate area that the kit gives it, which let the antenna
# repair count each diode as gate, and the SRAM inputs, which have none, get one.
macros: $(STAMPS)/macros.stamp
ANTENNA_LEF := $(ROOT)/scripts/antenna_lef.py
APPROVED_LEF := $(BUILD)/approved/sky130_fd_sc_hd_approved.lef
MACRO_COPIES := mkdir -p $(BUILD)/macros \
  && python3 $(ANTENNA_LEF) copy $(APPROVED_LEF) $(BUILD)/macros/sky130_fd_sc_hd_flow.lef \
  $(foreach macro,$(SRAM_MACROS), \
  && sed '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib \
       > $(BUILD)/macros/$(macro)_TT_1p8V_25C.lib \
  && python3 $(ANTENNA_LEF) copy $(SRAM_DIR)/lef/$(macro).lef $(BUILD)/macros/$(macro).lef)
$(STAMPS)/macros.stamp: $(STAMPS)/approved.stamp FORCE
	@$(STAGE) $@ $(BUILD)/macros $(ANTENNA_LEF) $(APPROVED_LEF) \
	  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(macro).lef) \
	  -- bash -c '$(subst ','\'',$(MACRO_COPIES))'

# The LEF check must name the kit's diode, whose pin carries a gate area
check-antenna-lef-fails:
	@mkdir -p $(BUILD)
	@python3 $(ANTENNA_LEF) check $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef > $(BUILD)/antenna_lef_bad.log; status=$$?; \
	cat $(BUILD)/antenna_lef_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'diode_2/DIODE: a diode pin with a gate area' $(BUILD)/antenna_lef_bad.log; then \
	  echo "check-antenna-lef-fails: PASS, the check named the kit's diode"; \
	else echo "check-antenna-lef-fails: FAIL, expected exit 1 naming the diode, got exit $$status"; false; fi

# Synthesis in ORFS
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
        WORK_HOME=$(BUILD)/orfs FLOW_BUILD=$(BUILD)
synth: $(STAMPS)/synth.stamp
$(STAMPS)/synth.stamp: $(STAMPS)/approved.stamp $(STAMPS)/macros.stamp FORCE
	@$(STAGE) $@ $(NETLIST) $(RTL) $(SDC) $(ROOT)/flow/config.mk $(ROOT)/flow/synth_keep.tcl $(filter-out FORCE,$^) \
	  -- bash -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(NETLIST)'

# Floorplan, pins, taps and grid
floorplan: $(STAMPS)/floorplan.stamp
$(STAMPS)/floorplan.stamp: $(STAMPS)/synth.stamp FORCE
	@IN_ODB= OUT_ODB=$(BUILD)/2_floorplan.odb $(STAGE) $@ $(BUILD)/2_floorplan.odb \
	  $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/pdn.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/floorplan.tcl

# Scan flops
scan: $(STAMPS)/scan.stamp
$(STAMPS)/scan.stamp: $(STAMPS)/floorplan.stamp FORCE
	@IN_ODB=$(BUILD)/2_floorplan.odb OUT_ODB=$(BUILD)/3_scan.odb $(STAGE) $@ $(BUILD)/3_scan.odb \
	  $(ROOT)/flow/scan_replace.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/scan_replace.tcl

utilization: scan
	IN_ODB=$(BUILD)/3_scan.odb $(OPENROAD) $(ROOT)/scripts/utilization.tcl

# Placement
place_global: $(STAMPS)/place_global.stamp
$(STAMPS)/place_global.stamp: $(STAMPS)/scan.stamp FORCE
	@IN_ODB=$(BUILD)/3_scan.odb OUT_ODB=$(BUILD)/4_1_gplace.odb $(STAGE) $@ $(BUILD)/4_1_gplace.odb \
	  $(ROOT)/flow/place_global.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/place_global.tcl

# Scan chains stitched by location
SCAN_CHAINS := $(BUILD)/scan_chains.txt
stitch: $(STAMPS)/stitch.stamp
$(STAMPS)/stitch.stamp: $(STAMPS)/place_global.stamp FORCE
	@IN_ODB=$(BUILD)/4_1_gplace.odb OUT_ODB=$(BUILD)/4_2_scan.odb SCAN_CHAINS=$(SCAN_CHAINS) $(STAGE) $@ $(BUILD)/4_2_scan.odb \
	  $(ROOT)/flow/scan_stitch.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/scan_stitch.tcl

place_detail: $(STAMPS)/place_detail.stamp
$(STAMPS)/place_detail.stamp: $(STAMPS)/stitch.stamp FORCE
	@IN_ODB=$(BUILD)/4_2_scan.odb OUT_ODB=$(BUILD)/4_3_dplace.odb $(STAGE) $@ $(BUILD)/4_3_dplace.odb \
	  $(ROOT)/flow/place_detail.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/place_detail.tcl

# Picture of the placed layout
picture: place_detail
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/4_3_dplace.odb $(BUILD)/4_3_dplace.def > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	klayout -zz -r $(ROOT)/runs/layout_image.py -rd layout_def=$(BUILD)/4_3_dplace.def \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(BUILD)/macros/sky130_fd_sc_hd_flow.lef $(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lef)" \
	  -rd png=$(BUILD)/4_3_dplace.png

# Picture of the routed layout, metals and cell outlines
picture-routed: views
	klayout -zz -r $(ROOT)/runs/routed_image.py -rd gds=$(BUILD)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd png=$(BUILD)/6_final.png

# Picture of the clock tree by level, with the clock gates marked
picture-clock: cts
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/5_cts.odb $(BUILD)/5_cts.def > $(BUILD)/write_cts_def.tcl
	$(OPENROAD) $(BUILD)/write_cts_def.tcl
	klayout -zz -r $(ROOT)/runs/clock_levels_image.py -rd layout_def=$(BUILD)/5_cts.def \
	  -rd lefs="$(foreach macro,$(SRAM_MACROS),$(BUILD)/macros/$(macro).lef)" \
	  -rd png=$(BUILD)/5_cts_clock.png

# Clock tree, with timing repair at both corners once the constraints are read again
cts: $(STAMPS)/cts.stamp
$(STAMPS)/cts.stamp: $(STAMPS)/place_detail.stamp FORCE
	@IN_ODB=$(BUILD)/4_3_dplace.odb OUT_ODB=$(BUILD)/5_cts.odb $(STAGE) $@ $(BUILD)/5_cts.odb \
	  $(ROOT)/flow/cts.tcl $(COMMON) $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/cts.tcl

# Global route with antenna repair and repair on the routed estimate
route_global: $(STAMPS)/route_global.stamp
$(STAMPS)/route_global.stamp: $(STAMPS)/cts.stamp FORCE
	@IN_ODB=$(BUILD)/5_cts.odb OUT_ODB=$(BUILD)/6_1_groute.odb $(STAGE) $@ $(BUILD)/6_1_groute.odb \
	  $(ROOT)/flow/route_global.tcl $(COMMON) $(ROOT)/flow/routed.tcl $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/route_global.tcl

route_detail: $(STAMPS)/route_detail.stamp
$(STAMPS)/route_detail.stamp: $(STAMPS)/route_global.stamp FORCE
	@IN_ODB=$(BUILD)/6_1_groute.odb OUT_ODB=$(BUILD)/6_2_droute.odb $(STAGE) $@ $(BUILD)/6_2_droute.odb \
	  $(ROOT)/flow/route_detail.tcl $(COMMON) $(ROOT)/flow/routed.tcl $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/route_detail.tcl

fill: $(STAMPS)/fill.stamp
$(STAMPS)/fill.stamp: $(STAMPS)/route_detail.stamp FORCE
	@IN_ODB=$(BUILD)/6_2_droute.odb OUT_ODB=$(BUILD)/6_3_fill.odb $(STAGE) $@ $(BUILD)/6_3_fill.odb \
	  $(ROOT)/flow/fill.tcl $(COMMON) $(ROOT)/flow/routed.tcl $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/fill.tcl

# ECO on the routed database, timed on its own extraction
eco: $(STAMPS)/eco.stamp
$(STAMPS)/eco.stamp: $(STAMPS)/fill.stamp FORCE
	@IN_ODB=$(BUILD)/6_3_fill.odb OUT_ODB=$(BUILD)/6_4_eco.odb $(STAGE) $@ $(BUILD)/6_4_eco.odb \
	  $(ROOT)/flow/eco.tcl $(ROOT)/flow/clock_balance.tcl $(COMMON) $(ROOT)/flow/routed.tcl $(SDC) $< \
	  -- $(OPENROAD) $(ROOT)/flow/eco.tcl

# Proof that the ECO routes only what it changed: a scripted change on the filled database
eco-proof: $(STAMPS)/fill.stamp
	IN_ODB=$(BUILD)/6_3_fill.odb OUT_ODB=$(BUILD)/6_4_eco_proof.odb ECO_CHANGE=$(ROOT)/runs/eco/proof.tcl \
	  $(OPENROAD) $(ROOT)/flow/eco.tcl

# Hand-off views: database, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
views: $(STAMPS)/views.stamp
$(STAMPS)/views.stamp: $(STAMPS)/eco.stamp FORCE
	@IN_ODB=$(BUILD)/6_4_eco.odb OUT_ODB=$(BUILD)/6_final.odb $(STAGE) $@ $(BUILD)/6_final.odb \
	  $(ROOT)/flow/final.tcl $(COMMON) $(ROOT)/flow/routed.tcl $(SDC) $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc $< \
	  -- $(OPENROAD) $(ROOT)/flow/final.tcl

# Project checks of the final layout, which the sign-off command does not make
FINAL := $(BUILD)/6_final
clock-report: views
	IN_ODB=$(FINAL).odb openroad -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/clock_report.tcl

utilization-final: views
	IN_ODB=$(FINAL).odb REPORTS_DIR=$(BUILD)/reports/final $(OPENROAD) $(ROOT)/scripts/utilization.tcl

scan-sim-final: views
	python3 $(ROOT)/scripts/scan_shift_sim.py --netlist $(FINAL).v --chains $(SCAN_CHAINS) --work $(BUILD)/scan_sim_final

xprop-final: views
	python3 $(ROOT)/scripts/xprop_sim.py --netlist $(FINAL).v --work $(BUILD)/xprop_sim_final

audit-final: views
	python3 $(ROOT)/scripts/approved_cells.py audit --approved $(BUILD)/approved/approved_cells.txt \
	  $(foreach macro,$(SRAM_MACROS),--macro $(macro)) $(FINAL).v $(FINAL).odb

# Clock network's share of power, from the flow's report on the sign-off run's workload activity
clock-power: views
	IN_ODB=$(FINAL).odb ACTIVITY=$(ROOT)/build/signoff/flagstaff_hf/activity/activity.tcl \
	  openroad -no_init -no_splash -threads 2 -exit $(ROOT)/runs/clock/clock_power.tcl | tee $(BUILD)/reports/clock_power.log

# The whole sign-off: every stage from the sources, the command, then the project checks
# Every check runs even when an earlier one fails, and the target fails when any did.
SIGNOFF_CHECKS := signoff-run clock-power clock-report utilization-final scan-sim-final xprop-final audit-final \
                  check-audit-fails check-antenna-lef-fails check-scan-sim-fails check-xprop-fails
signoff-run: views
	cd $(ROOT) && signoff run signoff/flagstaff_hf.toml -j $(THREADS) --record

signoff: views
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  echo "make signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; false; else echo "make signoff: PASS"; fi

# Netlist simulations of the stitched design: scan shift through every chain, and four
# states after reset, each also seen failing on a broken copy
SIM_NETLIST ?= $(BUILD)/4_2_scan.v
scan-sim: stitch
	python3 $(ROOT)/scripts/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --work $(BUILD)/scan_sim

xprop: stitch
	python3 $(ROOT)/scripts/xprop_sim.py --netlist $(SIM_NETLIST) --work $(BUILD)/xprop_sim

check-scan-sim-fails: stitch
	@python3 $(ROOT)/tests/cases/scan_break_link.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan_bad.v
	@python3 $(ROOT)/scripts/scan_shift_sim.py --netlist $(BUILD)/scan_bad.v --chains $(SCAN_CHAINS) --work $(BUILD)/scan_sim_bad | tee $(BUILD)/scan_bad.log; s=$${PIPESTATUS[0]}; \
	if [ $$s -eq 1 ] && grep -q 'chain 0 length [0-9]* FAIL' $(BUILD)/scan_bad.log && [ $$(grep -c 'length [0-9]* PASS' $(BUILD)/scan_bad.log) -eq 7 ]; then \
	  echo "check-scan-sim-fails: PASS, the shift simulation rejected the broken chain"; \
	else echo "check-scan-sim-fails: FAIL (exit $$s)"; false; fi

check-xprop-fails: stitch
	@python3 $(ROOT)/tests/cases/xprop_drop_reset.py --netlist $(SIM_NETLIST) --out $(BUILD)/xprop_bad.v
	@python3 $(ROOT)/scripts/xprop_sim.py --netlist $(BUILD)/xprop_bad.v --work $(BUILD)/xprop_sim_bad | tee $(BUILD)/xprop_bad.log; s=$${PIPESTATUS[0]}; \
	if [ $$s -eq 1 ] && grep -q 'hit_valid FAIL' $(BUILD)/xprop_bad.log; then \
	  echo "check-xprop-fails: PASS, the four-state simulation rejected the missing reset"; \
	else echo "check-xprop-fails: FAIL (exit $$s)"; false; fi

# Drop analysis feed points for the sign-off configuration, written by the grid stage
POWER_SOURCES_TITLE := \# Generated by flow/pdn.tcl and copied here by make power-sources: feed points where the chip's met5 straps meet the block's grid
power-sources: floorplan
	{ echo "$(POWER_SOURCES_TITLE)"; tail -n +2 $(BUILD)/power_sources.toml; } > $(ROOT)/signoff/power_sources.toml

check-power-sources: floorplan
	@if tail -n +2 $(BUILD)/power_sources.toml | cmp -s - <(tail -n +2 $(ROOT)/signoff/power_sources.toml); then \
	  echo "check-power-sources: PASS, signoff/power_sources.toml matches the floorplan"; \
	else echo "check-power-sources: FAIL, run make power-sources after a floorplan change"; false; fi

# Approved-list audit of the netlist and the latest database
audit: place_detail
	python3 $(ROOT)/scripts/approved_cells.py audit --approved $(BUILD)/approved/approved_cells.txt \
	  $(foreach macro,$(SRAM_MACROS),--macro $(macro)) $(NETLIST) $(BUILD)/4_3_dplace.odb

audit-synth: synth
	python3 $(ROOT)/scripts/approved_cells.py audit --approved $(BUILD)/approved/approved_cells.txt \
	  $(foreach macro,$(SRAM_MACROS),--macro $(macro)) $(NETLIST)

# The audit must reject the test netlist for its disallowed cells, and for nothing else
check-audit-fails: approved
	@python3 $(ROOT)/scripts/approved_cells.py audit --approved $(BUILD)/approved/approved_cells.txt \
	  $(ROOT)/tests/cases/audit_bad.v > $(BUILD)/audit_bad.log; status=$$?; cat $(BUILD)/audit_bad.log; \
	if [ $$status -eq 1 ] && grep -q '3 disallowed' $(BUILD)/audit_bad.log; then \
	  echo "check-audit-fails: PASS, the audit rejected tests/cases/audit_bad.v"; \
	else \
	  echo "check-audit-fails: FAIL, expected exit 1 with 3 disallowed cells, got exit $$status"; false; \
	fi

# Sign-off runs
# Sign-off of the sources: the bench on RTL and its mutants
BENCH_THREADS ?= $(THREADS)
bench:
	cd $(ROOT) && signoff run signoff/flagstaff_hf.toml -j $(BENCH_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# Reference model: accuracy against a floating-point fit, the same test seen failing on a
# shortened accumulator, and the committed cases in step with the model
model:
	cd $(ROOT) && python3 model/test_fit_accuracy.py
	@cd $(ROOT) && if python3 model/test_fit_accuracy.py --broken-accumulator > $(ROOT)/build/accuracy_broken.log 2>&1; then \
	  echo "model: FAIL, the accuracy test passed a shortened accumulator"; false; \
	else echo "model: the accuracy test fails on a shortened accumulator, as it must"; fi
	cd $(ROOT) && python3 tests/unit/dispatch/test_models.py
	cd $(ROOT) && python3 tests/gen_cases.py --check

early: stitch
	cd $(ROOT) && signoff run signoff/flagstaff_hf.toml -j $(THREADS) --early build/flagstaff_hf/4_2_scan.odb

check-floorplan: stitch
	IN_ODB=$(BUILD)/4_2_scan.odb EXPECT_STITCHED=1 $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

# The floorplan check must fail on a rotated macro and on a scan flop whose enable is tied
check-floorplan-fails: stitch
	IN_ODB=$(BUILD)/4_2_scan.odb bash $(ROOT)/tests/floorplan/rotated_macro.sh
	IN_ODB=$(BUILD)/4_2_scan.odb bash $(ROOT)/tests/floorplan/gated_scan_enable.sh

# The sign-off run on the sources goes beside the flow, on four threads of its own, since the
# two share no file and the flow's global placement takes most of the time.
CI_FLOW := model check-audit-fails check-antenna-lef-fails audit-synth check-power-sources utilization place_global stitch early \
           check-floorplan check-floorplan-fails xprop check-xprop-fails
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory bench BENCH_THREADS=4 > $(BUILD)/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory $(CI_FLOW); flow=$$?; \
	wait $$bench; status=$$?; \
	echo "make ci: sign-off run on the sources"; cat $(BUILD)/ci_bench.log; \
	if [ $$flow -ne 0 ] || [ $$status -ne 0 ]; then echo "make ci: FAIL (flow exit $$flow, sources exit $$status)"; false; \
	else echo "make ci: PASS"; fi

clean:
	rm -rf $(BUILD)

FORCE:
