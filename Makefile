# ==============================================================================
# Makefile : synthesis and layout of ldpc_dec
# ==============================================================================

THREADS   ?= 8
BUILD_DIR ?= build/flow
RTL_DIR   ?= rtl
STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(SYNTH_DIR)/ldpc_dec.v
PYTHON    ?= python3

include tools/tools.mk
include tools/checks.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco finish gds picture early \
        check-floorplan count-vt clean FORCE

all: finish gds picture

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

PACKAGES  := $(addprefix $(RTL_DIR)/,ldpc_pkg.sv ldpc_code_pkg.sv ldpc_sched_pkg.sv)
RTL_FILES := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*.sv)))

CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
SETTINGS    := flow/settings.tcl flow/common.tcl tools/tools.mk

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the sums of the inputs and is rewritten only when these
# differ from the last run.
# $(call stamp_rule,NAME,INPUTS)
define stamp_rule
$(STAMP_DIR)/$(1).sum: $(2) FORCE | $(STAMP_DIR)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS)"; echo "$(FLOW_HOME)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(STAMP_DIR) $(SYNTH_DIR) $(BUILD_DIR)/logs $(BUILD_DIR)/final $(BUILD_DIR)/pictures $(BUILD_DIR)/reports:
	mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl))

synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sum | $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES))
	$(PYTHON) scripts/count_vt.py $(NETLIST) > $(SYNTH_DIR)/vt.txt

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl

$(eval $(call stamp_rule,floorplan,$(NETLIST) $(CONSTRAINTS) $(SETTINGS) $(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp_rule,pdn,$(BUILD_DIR)/1_floorplan.odb $(SETTINGS) flow/pdn.tcl))

floorplan: $(BUILD_DIR)/2_pdn.odb

$(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/1_floorplan.def &: $(STAMP_DIR)/floorplan.sum | $(BUILD_DIR)/logs
	$(call run_layout,floorplan)

$(BUILD_DIR)/2_pdn.odb $(BUILD_DIR)/2_pdn.def &: $(STAMP_DIR)/pdn.sum | $(BUILD_DIR)/logs
	$(call run_layout,pdn)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/pins.tcl \
                 flow/spares.tcl flow/spare_rule.tcl

$(eval $(call stamp_rule,place,$(BUILD_DIR)/2_pdn.odb $(CONSTRAINTS) $(SETTINGS) $(PLACE_SCRIPTS)))

place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.v &: $(STAMP_DIR)/place.sum | $(BUILD_DIR)/logs
	$(call run_layout,place)
	$(PYTHON) scripts/count_vt.py $(BUILD_DIR)/3_place.def > $(BUILD_DIR)/reports/place_vt.txt

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(eval $(call stamp_rule,cts,$(BUILD_DIR)/3_place.odb $(CONSTRAINTS) $(SETTINGS) flow/cts.tcl flow/scan_order.tcl flow/scan_procs.tcl \
	flow/spare_rule.tcl))

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.def &: $(STAMP_DIR)/cts.sum | $(BUILD_DIR)/logs
	$(call run_layout,cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(eval $(call stamp_rule,route,$(BUILD_DIR)/4_cts.odb $(CONSTRAINTS) $(SETTINGS) flow/route.tcl flow/recover.tcl \
	flow/spare_rule.tcl))

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.def &: $(STAMP_DIR)/route.sum | $(BUILD_DIR)/logs
	$(call run_layout,route)

# ------------------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------------------

$(eval $(call stamp_rule,eco,$(BUILD_DIR)/5_route.odb $(CONSTRAINTS) $(SETTINGS) flow/eco.tcl))

eco: $(BUILD_DIR)/5_eco.odb

$(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.def &: $(STAMP_DIR)/eco.sum | $(BUILD_DIR)/logs
	$(call run_layout,eco)

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

$(eval $(call stamp_rule,finish,$(BUILD_DIR)/5_eco.odb $(CONSTRAINTS) $(SETTINGS) flow/finish.tcl))

finish: $(BUILD_DIR)/final/ldpc_dec.def

$(BUILD_DIR)/final/ldpc_dec.def $(BUILD_DIR)/6_final.odb &: $(STAMP_DIR)/finish.sum | $(BUILD_DIR)/logs $(BUILD_DIR)/final
	$(call run_layout,finish)

gds: $(BUILD_DIR)/final/ldpc_dec.gds

$(BUILD_DIR)/final/ldpc_dec.gds: $(BUILD_DIR)/final/ldpc_dec.def flow/gds.py
	$(call run_gds,$<,$@)

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------

PICTURES := $(BUILD_DIR)/pictures/place.png $(BUILD_DIR)/pictures/place_congestion.png \
            $(BUILD_DIR)/pictures/final.png $(BUILD_DIR)/pictures/floorplan.png

picture: $(PICTURES)

$(BUILD_DIR)/pictures/place.png: $(BUILD_DIR)/3_place.def flow/picture.tcl | $(BUILD_DIR)/pictures
	$(call run_picture,$<,$@)

$(BUILD_DIR)/pictures/final.png: $(BUILD_DIR)/final/ldpc_dec.def flow/picture.tcl | $(BUILD_DIR)/pictures
	ROUTED=1 $(call run_picture,$<,$@)

# Macros, cells and pin sides of the final layout, as in the README
$(BUILD_DIR)/pictures/floorplan.png: $(BUILD_DIR)/final/ldpc_dec.def scripts/floorplan_picture.py $(SETTINGS) \
		| $(BUILD_DIR)/pictures
	klayout -zz -rd def=$< -rd settings=flow/settings.tcl -rd out=$@ -r scripts/floorplan_picture.py

$(BUILD_DIR)/pictures/place_congestion.png: $(BUILD_DIR)/3_place.def scripts/congestion_map.py | $(BUILD_DIR)/pictures
	$(PYTHON) scripts/congestion_map.py --def $< --settings flow/settings.tcl \
		--report $(BUILD_DIR)/reports/place_congestion.rpt --out $@

check-floorplan: $(BUILD_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

count-vt: $(BUILD_DIR)/3_place.def
	$(PYTHON) scripts/count_vt.py --limit 0.35 $(NETLIST) $<

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $<

clean:
	rm -rf $(BUILD_DIR)/*

include flow/views.mk
include tests/netlist/netlist.mk

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------

# Each check has a twin that feeds it a bad input and passes only when the
# check fails on it.
OWN_CHECKS     := schedule-check floorplan-final spare-check scan-flush reset-x idle-clock \
                  measure views-check activity-check activity-survivors spend
OWN_CHECKS_BAD := schedule-check-bad floorplan-final-bad spare-check-bad \
                  scan-flush-bad reset-x-bad idle-clock-bad measure-bad views-check-bad \
                  activity-check-bad activity-survivors-bad spend-bad

.PHONY: own-checks own-checks-bad schedule-check schedule-check-bad \
        floorplan-final floorplan-final-bad spare-check spare-check-bad \
        activity-check activity-check-bad activity-survivors activity-survivors-bad

own-checks: $(OWN_CHECKS)

own-checks-bad: $(OWN_CHECKS_BAD)

schedule-check:
	$(PYTHON) model/bank_schedule.py --check

schedule-check-bad:
	! $(PYTHON) model/bank_schedule.py --check --plant bank
	! $(PYTHON) model/bank_schedule.py --check --plant msg

floorplan-final: $(BUILD_DIR)/final/ldpc_dec.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# One SRAM turned upside down
floorplan-final-bad: $(BUILD_DIR)/final/ldpc_dec.def | $(BUILD_DIR)/reports
	sed -E 's/^( *- u_cmsg_mem\.u_ram_0\.u_macro .* \) )N ;/\1S ;/' $< > $(BUILD_DIR)/reports/turned.def
	! cmp -s $< $(BUILD_DIR)/reports/turned.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/reports/turned.def --settings flow/settings.tcl

spare-check: $(BUILD_DIR)/final/ldpc_dec.def
	$(PYTHON) scripts/spare_check.py --def $< --settings flow/settings.tcl

# The spare group that alone reaches the most cells deleted, and one spare
# input moved from its tie onto a logic net
SPARE_BAD := $(BUILD_DIR)/reports/spare_

spare-check-bad: $(BUILD_DIR)/final/ldpc_dec.def | $(BUILD_DIR)/reports
	$(PYTHON) scripts/spare_faults.py drop-group $< $(SPARE_BAD)dropped.def --settings flow/settings.tcl
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD)dropped.def --settings flow/settings.tcl \
		> $(SPARE_BAD)dropped.txt
	grep '^FAIL' $(SPARE_BAD)dropped.txt
	grep -q '^FAIL  every standard cell within 30 um of a complete group' $(SPARE_BAD)dropped.txt
	$(PYTHON) scripts/spare_faults.py untie-input $< $(SPARE_BAD)untied.def --settings flow/settings.tcl \
		> $(SPARE_BAD)untied_fault.txt
	@cat $(SPARE_BAD)untied_fault.txt
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD)untied.def --settings flow/settings.tcl \
		> $(SPARE_BAD)untied.txt
	grep '^FAIL' $(SPARE_BAD)untied.txt
	@reason=$$(sed -n 's/^spare_faults: input \([^ ]*\) of \([^ ]*\) moved from [^ ]* to net \([^ ,]*\),.*/\2 is in use: \1 on net \3/p' \
		$(SPARE_BAD)untied_fault.txt); \
	test -n "$$reason" && grep -qxF "FAIL  $$reason" $(SPARE_BAD)untied.txt

# SRAM selects and clock gates of the RTL
ACTIVITY_BUILD := build/activity

activity-check:
	BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh

# A message-store gate held open at rest, one extra read of a message macro,
# a network gate opened a cycle early, a fill read of both soft-input macros,
# the bank gate open while the dump waits, the list gate open when idle and a
# stale clock table
activity-check-bad:
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p gate framing
	grep -q '^plant: u_gate_cmsg' $(ACTIVITY_BUILD)/plant_gate/framing.log
	grep -q 'FAIL.*u_gate_cmsg passed the edge of core cycle [0-9]* with its unit idle' \
		$(ACTIVITY_BUILD)/plant_gate/framing.log
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p select framing
	grep -q '^plant: u_cmsg_mem.u_ram_3' $(ACTIVITY_BUILD)/plant_select/framing.log
	grep -q 'FAIL.*codeword 1: u_cmsg_mem.u_ram_3 has [0-9]* reads' $(ACTIVITY_BUILD)/plant_select/framing.log
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p network framing
	grep -q '^plant: g_cnu\[0\].u_cnu.g_gate_network\[0\]' $(ACTIVITY_BUILD)/plant_network/framing.log
	grep -q 'FAIL.*g_gate_network\[0\].u_gate_network passed the edge of core cycle [0-9]* outside its window' \
		$(ACTIVITY_BUILD)/plant_network/framing.log
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p soft framing
	grep -q '^plant: u_llr_in.u_soft_ram_1' $(ACTIVITY_BUILD)/plant_soft/framing.log
	grep -q 'FAIL.*codeword 0: .*words [0-9]* and [0-9]*' $(ACTIVITY_BUILD)/plant_soft/framing.log
	grep -q 'FAIL.*codeword 0: u_llr_in.u_soft_ram_1 has 601 reads in the fill' $(ACTIVITY_BUILD)/plant_soft/framing.log
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p banks dump_wait
	grep -q '^plant: u_gate_banks' $(ACTIVITY_BUILD)/plant_banks/dump_wait.log
	grep -q 'FAIL.*u_gate_banks passed the edge of core cycle [0-9]* while the dump waited' \
		$(ACTIVITY_BUILD)/plant_banks/dump_wait.log
	! BUILD=$(ACTIVITY_BUILD) tests/activity/run.sh -p idle framing
	grep -q '^plant: g_cnu\[0\].u_cnu.u_gate_list' $(ACTIVITY_BUILD)/plant_idle/framing.log
	grep -q 'FAIL.*idle window from core cycle [0-9]*: [0-9]* of [0-9]* register bits took a clock edge' \
		$(ACTIVITY_BUILD)/plant_idle/framing.log
	mkdir -p $(ACTIVITY_BUILD)
	sed '2s/[0-9]*$$/0/' tests/cases/activity/clock_bits.txt > $(ACTIVITY_BUILD)/stale_clock_bits.txt
	! $(PYTHON) scripts/clock_bits.py --check $(ACTIVITY_BUILD)/stale_clock_bits.txt

# The power-only mutant survivors of the sign-off's draw, applied by hand
activity-survivors:
	BUILD=$(ACTIVITY_BUILD)/survivors tests/activity/survivors.sh

# A behaviour-free change must go uncaught
activity-survivors-bad:
	! BUILD=$(ACTIVITY_BUILD)/survivors tests/activity/survivors.sh blank

# Power, hold cells and SLVT cells by cause, from the last sign-off run
SIGNOFF_OUT := build/signoff/ldpc_dec
SPEND_DIR   := $(BUILD_DIR)/reports/spend
SPEND_ARGS   = --report $(SIGNOFF_OUT)/report.json --spend $(SPEND_DIR) --synth $(NETLIST)

.PHONY: spend spend-bad

spend: $(BUILD_DIR)/6_final.odb
	mkdir -p $(SPEND_DIR)
	$(call run_layout_session,flow/spend.tcl,fast,$(SPEND_DIR)/fast.log,SPEND_DIR=$(SPEND_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef)
	$(call run_layout_session,flow/spend.tcl,slow,$(SPEND_DIR)/slow.log,SPEND_DIR=$(SPEND_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef)
	$(PYTHON) scripts/spend_report.py $(SPEND_ARGS) --power $(SIGNOFF_OUT)/power/instances.tsv \
		--out $(SPEND_DIR)/spend.txt

# A power table without its registers
spend-bad: spend
	grep -v -P '\tSDF' $(SIGNOFF_OUT)/power/instances.tsv > $(SPEND_DIR)/cut.tsv
	! $(PYTHON) scripts/spend_report.py $(SPEND_ARGS) --power $(SPEND_DIR)/cut.tsv \
		--out $(SPEND_DIR)/cut.txt 2> $(SPEND_DIR)/cut.log
	grep -q 'the power table sums to' $(SPEND_DIR)/cut.log

# ------------------------------------------------------------------------------
# Tests and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci test-model test-units function layout-checks equivalence signoff

SIGNOFF_CONFIG := signoff/ldpc_dec.toml
SIGNOFF_ARGS   := -D flow=$(BUILD_DIR)
CI_DIR         := build/ci
FUNCTION_CORES := 6
CI_JOBS        := 4

test-model:
	$(PYTHON) -m unittest discover -s tests/model
	$(MAKE) schedule-check schedule-check-bad

test-units:
	tests/units/run.sh
	tests/units/run_cfg.sh

function:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function

# The routed layout is held to the checks that CI owes it: constraints that
# match, no unconstrained endpoint, legal macros, connected supplies, routed
# nets, no router violation and no negative slack beyond signoff/pending.
layout-checks: finish
	$(MAKE) check-floorplan floorplan-final floorplan-final-bad
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4 \
		--only placement,macros,grid,routing,parasitics,sdc,constrained,exceptions,slack \
		--out $(CI_DIR)/layout

equivalence: finish
	$(call run_equivalence,$(BUILD_DIR)/final/ldpc_dec.v)

# The function checks run beside the layout, on six cores against its eight,
# and the activity check builds on three.
ci:
	$(MAKE) -j $(CI_JOBS) test-model test-units function layout-checks equivalence activity-check

# The whole sign-off run and the own checks both run, whichever fails first,
# and the target fails if either did. RECORD=--record renews runs/signoff.csv.
RECORD ?=

signoff: all | $(BUILD_DIR)/reports
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4 $(RECORD); echo $$? > $(BUILD_DIR)/reports/signoff.status
	$(MAKE) own-checks own-checks-bad; echo $$? > $(BUILD_DIR)/reports/own_checks.status
	test "$$(cat $(BUILD_DIR)/reports/signoff.status)" = 0
	test "$$(cat $(BUILD_DIR)/reports/own_checks.status)" = 0
