BUILD ?= build
THREADS ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 14
FLOW_HOME ?= /opt/orfs/flow
CLOCK_PERIOD ?= 1176
CLOCK_GATE_MIN ?= 8

TOP := daugava_wqs
KIT := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF := signoff/$(TOP).toml
SIGNOFF_950 := signoff/$(TOP)_950.toml

SYNTH_DIR := $(abspath $(BUILD)/synth)
FLOW_DIR := $(abspath $(BUILD)/flow)
STAMP_DIR := $(abspath $(BUILD)/stamps)
LIB_DIR := $(abspath $(BUILD)/lib)

export FLOW_HOME LIB_DIR

# a stage is redone when the hash of its inputs changes, never on file dates. the stamp folder is left out of
# the hash, so that a build folder moved to another checkout keeps its stages. each stamp holds the hash of
# the stage's output, so that two builds can be compared stage by stage
hash = $(firstword $(shell (echo '$(subst $(STAMP_DIR)/,,$(1))'; cat $(2)) | sha256sum))
stamp = $(STAMP_DIR)/$(1).$(call hash,$(2),$(3))

KIT_LIBS := $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*)
LIB_STAMP := $(call stamp,lib,$(KIT_LIBS),/dev/null)
SYNTH_STAMP := $(call stamp,synth,$(LIB_STAMP) $(CLOCK_PERIOD) $(CLOCK_GATE_MIN),design.json $(RTL_FILES) flow/synth.tcl)
SCAN_STAMP := $(call stamp,scan,$(SYNTH_STAMP),flow/scan.tcl flow/libraries.tcl flow/settings.tcl)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(SCAN_STAMP),flow/floorplan.tcl)
PDN_STAMP := $(call stamp,pdn,$(FLOORPLAN_STAMP),flow/pdn.tcl)
GLOBAL_PLACE_STAMP := $(call stamp,global_place,$(PDN_STAMP),flow/global_place.tcl flow/timing.tcl constraints/func.sdc)
CHAINS_STAMP := $(call stamp,chains,$(GLOBAL_PLACE_STAMP),flow/scan_chains.tcl)
PLACE_STAMP := $(call stamp,place,$(CHAINS_STAMP),flow/place.tcl flow/timing.tcl constraints/func.sdc)

OPENROAD = FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/func.sdc STAGE_DIR=$(FLOW_DIR) openroad -no_init -exit

.PHONY: all synth floorplan place units ci ci-place check-floorplan picture picture-routed clean model

all: place

synth: $(SYNTH_STAMP)
floorplan: $(PDN_STAMP)
place: $(PLACE_STAMP)

$(LIB_STAMP):
	rm -rf $(LIB_DIR) $(STAMP_DIR)/lib.*
	mkdir -p $(LIB_DIR) $(STAMP_DIR)
	@for file in $(KIT_LIBS); do \
	  zcat -f $$file > $(LIB_DIR)/$$(basename $$file .gz); \
	done
	@echo "unpacked $(words $(KIT_LIBS)) Liberty files into $(LIB_DIR)"
	touch $@

$(SYNTH_STAMP): $(LIB_STAMP)
	rm -f $(STAMP_DIR)/synth.*
	mkdir -p $(SYNTH_DIR)
	STAGE_DIR=$(SYNTH_DIR) CLOCK_PERIOD=$(CLOCK_PERIOD) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -m1 "cells$$" $(SYNTH_DIR)/synth_stat.txt
	sha256sum $(SYNTH_DIR)/$(TOP).v > $@

$(SCAN_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMP_DIR)/scan.*
	mkdir -p $(FLOW_DIR)
	cd $(FLOW_DIR) && SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v $(OPENROAD) -threads $(THREADS) $(CURDIR)/flow/scan.tcl \
	  > $(FLOW_DIR)/2_1_scan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_1_scan.log; exit 1)
	grep "^scan:" $(FLOW_DIR)/2_1_scan.log
	sha256sum $(FLOW_DIR)/2_1_scan.odb > $@

$(FLOORPLAN_STAMP): $(SCAN_STAMP)
	rm -f $(STAMP_DIR)/floorplan.*
	cd $(FLOW_DIR) && STAGE_IN=2_1_scan.odb $(OPENROAD) -threads $(THREADS) $(CURDIR)/flow/floorplan.tcl \
	  > $(FLOW_DIR)/2_2_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_2_floorplan.log; exit 1)
	grep "^floorplan:" $(FLOW_DIR)/2_2_floorplan.log
	sha256sum $(FLOW_DIR)/2_2_floorplan.odb > $@

$(PDN_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMP_DIR)/pdn.*
	cd $(FLOW_DIR) && STAGE_IN=2_2_floorplan.odb $(OPENROAD) -threads $(THREADS) $(CURDIR)/flow/pdn.tcl \
	  > $(FLOW_DIR)/2_3_pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/2_3_pdn.log; exit 1)
	sha256sum $(FLOW_DIR)/2_3_pdn.odb > $@

$(GLOBAL_PLACE_STAMP): $(PDN_STAMP)
	rm -f $(STAMP_DIR)/global_place.*
	cd $(FLOW_DIR) && STAGE_IN=2_3_pdn.odb $(OPENROAD) -threads $(PLACE_THREADS) $(CURDIR)/flow/global_place.tcl \
	  > $(FLOW_DIR)/3_1_global_place.log 2>&1 || (tail -20 $(FLOW_DIR)/3_1_global_place.log; exit 1)
	sha256sum $(FLOW_DIR)/3_1_global_place.odb > $@

$(CHAINS_STAMP): $(GLOBAL_PLACE_STAMP)
	rm -f $(STAMP_DIR)/chains.*
	cd $(FLOW_DIR) && STAGE_IN=3_1_global_place.odb $(OPENROAD) -threads $(THREADS) $(CURDIR)/flow/scan_chains.tcl \
	  > $(FLOW_DIR)/3_2_scan_chains.log 2>&1 || (tail -20 $(FLOW_DIR)/3_2_scan_chains.log; exit 1)
	grep "^scan_chains:" $(FLOW_DIR)/3_2_scan_chains.log
	sha256sum $(FLOW_DIR)/3_2_scan_chains.odb > $@

$(PLACE_STAMP): $(CHAINS_STAMP)
	rm -f $(STAMP_DIR)/place.*
	cd $(FLOW_DIR) && STAGE_IN=3_2_scan_chains.odb $(OPENROAD) -threads $(PLACE_THREADS) $(CURDIR)/flow/place.tcl \
	  > $(FLOW_DIR)/3_3_place.log 2>&1 || (tail -20 $(FLOW_DIR)/3_3_place.log; exit 1)
	cat $(FLOW_DIR)/place_wns.rpt $(FLOW_DIR)/place_tns.rpt $(FLOW_DIR)/place_worst.txt
	sha256sum $(FLOW_DIR)/3_place.odb > $@

# failing setup endpoints at SS on the placed database, by unit, with each unit's worst path in full
units: $(PLACE_STAMP)
	cd $(FLOW_DIR) && STAGE_IN=3_place.odb OUT=$(FLOW_DIR)/place_units.txt $(OPENROAD) -threads $(THREADS) \
	  $(CURDIR)/scripts/unit_slack.tcl > $(FLOW_DIR)/place_units.log 2>&1 || (tail -20 $(FLOW_DIR)/place_units.log; exit 1)
	cat $(FLOW_DIR)/place_units.txt

check-floorplan: $(CHAINS_STAMP)
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_DIR)/3_2_scan_chains.odb $(FLOW_DIR)/2_3_pdn.odb

ci-place: check-floorplan
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_2_scan_chains.odb

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(PLACE_THREADS)
	checks/capture_protocol.sh $(abspath $(BUILD))/capture_rtl
	checks/power_up.sh $(abspath $(BUILD))/power_up_rtl
	$(MAKE) ci-place

FINAL_DIR := $(abspath $(BUILD)/final)
VIEWS_DIR := $(abspath $(BUILD)/views)
CHECK_DIR := $(abspath $(BUILD)/checks)
PYTHON_EXE ?= python3
BACKEND := flow/corners.tcl flow/settings.tcl flow/timing.tcl constraints/func.sdc
CTS_STAMP := $(call stamp,cts,$(PLACE_STAMP),flow/cts.tcl flow/cts_repair.tcl $(BACKEND))
BALANCE_STAMP := $(call stamp,balance,$(CTS_STAMP),flow/clock_balance.tcl flow/latency.tcl $(BACKEND))
GRT_STAMP := $(call stamp,grt,$(BALANCE_STAMP),flow/grt.tcl $(BACKEND))
ROUTE_STAMP := $(call stamp,route,$(GRT_STAMP),flow/route.tcl $(BACKEND))
ECO_STAMP := $(call stamp,eco,$(ROUTE_STAMP),flow/eco.sh flow/eco.tcl flow/eco_swap.py flow/eco_repair.tcl flow/eco_route.tcl flow/eco_report.tcl $(BACKEND) constraints/capture.sdc constraints/shift.sdc)
FINISH_STAMP := $(call stamp,finish,$(ECO_STAMP),flow/finish.tcl flow/stream.py $(BACKEND))
VIEWS_STAMP := $(call stamp,views,$(FINISH_STAMP),flow/views.tcl flow/timing_model.tcl scripts/model_slack.tcl scripts/model_derate.py scripts/model_table.py $(BACKEND) constraints/capture.sdc constraints/shift.sdc)
export FINAL_DIR VIEWS_DIR PYTHON_EXE

.PHONY: cts balance grt route eco final views views-database model-check checks signoff

cts: $(CTS_STAMP)
balance: $(BALANCE_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINISH_STAMP)
views: $(VIEWS_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(STAMP_DIR)/cts.*
	cd $(FLOW_DIR) && STAGE_IN=3_place.odb $(OPENROAD) -threads $(PLACE_THREADS) $(CURDIR)/flow/cts.tcl \
	  > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -20 $(FLOW_DIR)/4_cts.log; exit 1)
	grep "^cts:" $(FLOW_DIR)/4_cts.log
	cd $(FLOW_DIR) && CORNERS=slow STAGE_IN=4_cts_tree.odb STAGE_OUT=4_cts_setup.odb $(OPENROAD) -threads $(PLACE_THREADS) \
	  $(CURDIR)/flow/cts_repair.tcl > $(FLOW_DIR)/4_cts_setup.log 2>&1 || (tail -20 $(FLOW_DIR)/4_cts_setup.log; exit 1)
	cd $(FLOW_DIR) && CORNERS=fast STAGE_IN=4_cts_setup.odb STAGE_OUT=4_cts.odb $(OPENROAD) -threads $(PLACE_THREADS) \
	  $(CURDIR)/flow/cts_repair.tcl > $(FLOW_DIR)/4_cts_hold.log 2>&1 || (tail -20 $(FLOW_DIR)/4_cts_hold.log; exit 1)
	cat $(FLOW_DIR)/4_cts_wns.rpt
	sha256sum $(FLOW_DIR)/4_cts.odb > $@

# clock balancing in rounds, each in a session of its own on a full global route. one round is the flow's
# choice, since a second made the spread wider again (flow/clock_balance.tcl)
BALANCE_ROUNDS ?= 1
$(BALANCE_STAMP): $(CTS_STAMP)
	rm -f $(STAMP_DIR)/balance.*
	cd $(FLOW_DIR) && input=4_cts.odb && for round in $$(seq $(BALANCE_ROUNDS)); do \
	  ROUND=$$round STAGE_IN=$$input STAGE_OUT=4_balance_$$round.odb $(OPENROAD) -threads $(PLACE_THREADS) \
	    $(CURDIR)/flow/clock_balance.tcl > 4_balance_$$round.log 2>&1 || { tail -20 4_balance_$$round.log; exit 1; }; \
	  grep "^balance:" 4_balance_$$round.log; \
	  input=4_balance_$$round.odb; \
	done && cp $$input 4_balance.odb
	sha256sum $(FLOW_DIR)/4_balance.odb > $@

$(GRT_STAMP): $(BALANCE_STAMP)
	rm -f $(STAMP_DIR)/grt.*
	cd $(FLOW_DIR) && CORNERS=slow STEP=setup STAGE_IN=4_balance.odb STAGE_OUT=5_1_grt_setup.odb $(OPENROAD) \
	  -threads $(PLACE_THREADS) $(CURDIR)/flow/grt.tcl > $(FLOW_DIR)/5_1_grt_setup.log 2>&1 || (tail -20 $(FLOW_DIR)/5_1_grt_setup.log; exit 1)
	cd $(FLOW_DIR) && CORNERS=fast STEP=hold STAGE_IN=5_1_grt_setup.odb STAGE_OUT=5_1_grt.odb $(OPENROAD) \
	  -threads $(PLACE_THREADS) $(CURDIR)/flow/grt.tcl > $(FLOW_DIR)/5_1_grt_hold.log 2>&1 || (tail -20 $(FLOW_DIR)/5_1_grt_hold.log; exit 1)
	cd $(FLOW_DIR) && CORNERS=slow STEP=report STAGE_IN=5_1_grt.odb $(OPENROAD) \
	  -threads $(PLACE_THREADS) $(CURDIR)/flow/grt.tcl > $(FLOW_DIR)/5_1_grt_report.log 2>&1 || (tail -20 $(FLOW_DIR)/5_1_grt_report.log; exit 1)
	cat $(FLOW_DIR)/5_1_grt_before.rpt $(FLOW_DIR)/5_1_grt_wns.rpt
	head -1 $(FLOW_DIR)/5_1_grt_hold.rpt
	sha256sum $(FLOW_DIR)/5_1_grt.odb > $@

# detailed routing is the longest stage and runs alone, so it takes more threads than the others
$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(STAMP_DIR)/route.*
	cd $(FLOW_DIR) && STAGE_IN=5_1_grt.odb $(OPENROAD) -threads $(ROUTE_THREADS) $(CURDIR)/flow/route.tcl \
	  > $(FLOW_DIR)/5_2_route.log 2>&1 || (tail -20 $(FLOW_DIR)/5_2_route.log; exit 1)
	grep "Number of violations" $(FLOW_DIR)/5_2_route.log | tail -1
	sha256sum $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def > $@

$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMP_DIR)/eco.*
	cd $(FLOW_DIR) && FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/func.sdc STAGE_DIR=$(FLOW_DIR) \
	  THREADS=$(ROUTE_THREADS) $(CURDIR)/flow/eco.sh > $(FLOW_DIR)/5_3_eco.log 2>&1 || (tail -40 $(FLOW_DIR)/5_3_eco.log; exit 1)
	grep "^eco:" $(FLOW_DIR)/5_3_eco.log
	sha256sum $(FLOW_DIR)/5_3_eco.odb > $@

$(FINISH_STAMP): $(ECO_STAMP)
	rm -f $(STAMP_DIR)/finish.*
	mkdir -p $(FINAL_DIR)
	cd $(FLOW_DIR) && STAGE_IN=5_3_eco.odb $(OPENROAD) -threads $(PLACE_THREADS) $(CURDIR)/flow/finish.tcl \
	  > $(FLOW_DIR)/6_finish.log 2>&1 || (tail -20 $(FLOW_DIR)/6_finish.log; exit 1)
	grep "^stream:" $(FLOW_DIR)/6_finish.log
	sha256sum $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def > $@

$(VIEWS_STAMP): $(FINISH_STAMP)
	rm -f $(STAMP_DIR)/views.*
	$(MAKE) views-database
	touch $@

# the hand-off views of one routed database, without building the stages before it
VIEWS_DATABASE ?= $(FINAL_DIR)/daugava_wqs.odb
VIEWS_OPENROAD = STAGE_IN=$(VIEWS_DATABASE) $(OPENROAD) -threads $(THREADS)
RAW_MODEL_DIR := $(abspath $(BUILD)/raw_model)

# the raw Liberty models carry no OCV. each is timed against the flat block at its corner, and the
# difference at every port, with a margin, goes into the model in the views, which is then checked
views-database:
	rm -rf $(VIEWS_DIR) $(RAW_MODEL_DIR) && mkdir -p $(VIEWS_DIR) $(RAW_MODEL_DIR) $(FLOW_DIR)
	(cd $(FLOW_DIR) && $(VIEWS_OPENROAD) $(CURDIR)/flow/views.tcl > $(FLOW_DIR)/7_views.log 2>&1) \
	  || { tail -20 $(FLOW_DIR)/7_views.log; exit 1; }
	for corner in slow typical fast; do \
	  (cd $(FLOW_DIR) && CORNERS=$$corner MODEL_DIR=$(RAW_MODEL_DIR) $(VIEWS_OPENROAD) $(CURDIR)/flow/timing_model.tcl \
	    > $(FLOW_DIR)/7_views_$$corner.log 2>&1) || { tail -20 $(FLOW_DIR)/7_views_$$corner.log; exit 1; }; \
	  for side in flat model; do \
	    (cd $(RAW_MODEL_DIR) && SIDE=$$side CORNERS=$$corner OUT_DIR=$(RAW_MODEL_DIR) MODEL_DIR=$(RAW_MODEL_DIR) $(VIEWS_OPENROAD) \
	      $(CURDIR)/scripts/model_slack.tcl > $(RAW_MODEL_DIR)/$${side}_$$corner.log 2>&1) \
	      || { tail -20 $(RAW_MODEL_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/model_derate.py $(RAW_MODEL_DIR) $$corner $(VIEWS_DIR)/daugava_wqs_$$corner.lib || exit 1; \
	done
	cd $(VIEWS_DIR) && sha256sum $(FINAL_DIR)/daugava_wqs.gds * > views.sha256
	cat $(VIEWS_DIR)/views.sha256
	$(MAKE) model-check

# port slack of the Liberty model in a top of its own against the flat routed block, setup at SS and TT and
# hold at FF. it fails on a port where the model is optimistic, or pessimistic beyond scripts/model_table.py's limit
MODEL_CHECK_DIR := $(abspath $(BUILD)/model_check)

model-check:
	rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	for corner in slow typical fast; do \
	  for side in flat model; do \
	    (cd $(MODEL_CHECK_DIR) && SIDE=$$side CORNERS=$$corner OUT_DIR=$(MODEL_CHECK_DIR) MODEL_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) \
	      $(CURDIR)/scripts/model_slack.tcl > $(MODEL_CHECK_DIR)/$${side}_$$corner.log 2>&1) \
	      || { tail -20 $(MODEL_CHECK_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	status=0; python3 scripts/model_table.py $(MODEL_CHECK_DIR) slow typical fast > $(MODEL_CHECK_DIR)/table.rst || status=1; \
	  cat $(MODEL_CHECK_DIR)/table.rst; exit $$status

# the project's own checks, each one PASS or FAIL line, every one run even after a failure. DESIGN names the
# RTL of the checks that simulate it
DESIGN ?= design.json
export DESIGN
CHECK = FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/constraints/func.sdc DATABASE=$(FINAL_DIR)/daugava_wqs.odb \
  openroad -no_init -exit -threads $(THREADS)

checks: $(FINISH_STAMP)
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)/ir
	status=0; \
	$(CHECK) checks/clock_tree.tcl > $(CHECK_DIR)/clock_tree.log 2>&1 || status=1; \
	START_DATABASE=$(FLOW_DIR)/2_3_pdn.odb $(CHECK) checks/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1 || status=1; \
	$(CHECK) checks/vt_share.tcl > $(CHECK_DIR)/vt_share.log 2>&1 || status=1; \
	$(CHECK) checks/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1 || status=1; \
	export ACTIVITY_DIR=$(CHECK_DIR)/activity; checks/activity.sh $$ACTIVITY_DIR $(FINAL_DIR)/daugava_wqs.v > $(CHECK_DIR)/activity.log 2>&1 || status=1; \
	IR_DIR=$(CHECK_DIR)/ir $(CHECK) checks/ir_drop.tcl > $(CHECK_DIR)/ir_drop.log 2>&1 || status=1; \
	python3 checks/scan_balance.py $(FINAL_DIR)/daugava_wqs.odb > $(CHECK_DIR)/scan_balance.log 2>&1 || status=1; \
	checks/scan_shift.sh $(CHECK_DIR)/scan_shift $(FINAL_DIR)/daugava_wqs.v > $(CHECK_DIR)/scan_shift.log 2>&1 || status=1; \
	(checks/capture_protocol.sh $(CHECK_DIR)/capture && checks/capture_protocol.sh $(CHECK_DIR)/capture $(FINAL_DIR)/daugava_wqs.v) \
	  > $(CHECK_DIR)/capture_protocol.log 2>&1 || status=1; \
	checks/reset_xcheck.sh $(CHECK_DIR)/xcheck_rtl > $(CHECK_DIR)/xcheck_rtl.log 2>&1 || status=1; \
	checks/power_up.sh $(CHECK_DIR)/power_up > $(CHECK_DIR)/power_up.log 2>&1 || status=1; \
	checks/reset_xcheck.sh $(CHECK_DIR)/xcheck_final $(FINAL_DIR)/daugava_wqs.v > $(CHECK_DIR)/xcheck_final.log 2>&1 || status=1; \
	grep -h "^[a-z_]*: \(PASS\|FAIL\)\|^SCAN \|^XCHECK \|PASS\|FAIL" $(CHECK_DIR)/*.log | sort -u; \
	exit $$status

# the whole sign-off from a clean checkout: every stage, the command on the final database as the 850 MHz
# product and as the 950 MHz grade, the project's checks and the hand-off views. the two runs of the command
# follow each other, because both record their figures in runs/signoff.csv
signoff: $(FINISH_STAMP)
	status=0; \
	$(MAKE) checks > $(abspath $(BUILD))/checks.log 2>&1 & checks=$$!; \
	$(MAKE) views > $(abspath $(BUILD))/views.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_950) -j $(PLACE_THREADS) --record || status=1; \
	wait $$checks || status=1; \
	wait $$views || status=1; \
	signoff run $(SIGNOFF) -j $(ROUTE_THREADS) --record || status=1; \
	cat $(abspath $(BUILD))/checks.log; \
	exit $$status

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

picture: $(PLACE_STAMP)
	klayout -b -r scripts/picture.py -rd def_file=$(FLOW_DIR)/3_place.def -rd out_file=$(FLOW_DIR)/daugava_wqs_placed.png

picture-routed: $(FINISH_STAMP)
	klayout -b -r scripts/picture_routed.py -rd def_file=$(FINAL_DIR)/daugava_wqs.def -rd out_file=$(FINAL_DIR)/daugava_wqs_routed.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(LIB_DIR)
