# ==============================================================================
# Makefile : synthesis and layout of ldpc_dec
# ==============================================================================

THREADS   ?= 8

# The outline: ldpc_dec (release) or ldpc_dec_compact (derivative). It sets
# the outline's settings, its build folder, its sign-off configuration and
# output, and its drill together. The release builds in build/, another
# outline in build/NAME/ with the name's ldpc_dec_ taken off.
OUTLINE          ?= ldpc_dec
OUTLINE_SETTINGS := flow/outline/$(OUTLINE).tcl
ifeq ($(wildcard $(OUTLINE_SETTINGS)),)
$(error OUTLINE $(OUTLINE) has no settings file $(OUTLINE_SETTINGS))
endif
ifeq ($(OUTLINE),ldpc_dec)
OUTLINE_DIR := build
else
OUTLINE_DIR := build/$(patsubst ldpc_dec_%,%,$(OUTLINE))
endif
export OUTLINE_SETTINGS

BUILD_DIR ?= $(OUTLINE_DIR)/flow

# The derivative's layout is release 1.5's, mended in metal with the
# register-port repair: its base is laid out from the RTL without the
# repair, and a committed patch puts the repair onto spare cells.
ifeq ($(OUTLINE),ldpc_dec_compact)
LAYOUT_ECO := register_port
endif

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
SETTINGS    := flow/settings.tcl $(OUTLINE_SETTINGS) flow/common.tcl tools/tools.mk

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
	klayout -zz -rd def=$< -rd settings=$(OUTLINE_SETTINGS) -rd out=$@ -r scripts/floorplan_picture.py

$(BUILD_DIR)/pictures/place_congestion.png: $(BUILD_DIR)/3_place.def scripts/congestion_map.py | $(BUILD_DIR)/pictures
	$(PYTHON) scripts/congestion_map.py --def $< --settings $(OUTLINE_SETTINGS) \
		--report $(BUILD_DIR)/reports/place_congestion.rpt --out $@

# Static drop at the outline's feed points on the clock-tree database, before
# routing. The supply is the slow corner's (0.63 V in the kit's Liberty).
IR_DIR := $(BUILD_DIR)/reports/ir_estimate

.PHONY: ir-estimate

ir-estimate: $(BUILD_DIR)/4_cts.odb signoff/$(OUTLINE).outline.toml
	$(PYTHON) scripts/feed_points.py --outline signoff/$(OUTLINE).outline.toml --volts 0.63 \
		--die $$(sed -n 's/^die *\([0-9.]*\) um x \([0-9.]*\) um$$/\1 \2/p' $(BUILD_DIR)/reports/outline.txt) \
		--out $(IR_DIR)
	$(call run_layout_step,$(BUILD_DIR),flow/ir_estimate.tcl,$(IR_DIR)/ir_estimate.log,FEED_DIR=$(IR_DIR))
	@for net in VDD VSS; do \
		drop=$$(sed -n "/^ir_estimate: $$net$$/,/Percentage drop/s/^Percentage drop *: *\([0-9.]*\) %$$/\1/p" \
			$(IR_DIR)/ir_estimate.log); \
		test -n "$$drop" || { echo "ir-estimate: no drop for $$net in $(IR_DIR)/ir_estimate.log"; exit 1; }; \
		echo "$$net $$drop %"; done | tee $(IR_DIR)/ir_estimate.txt

check-floorplan: $(BUILD_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(OUTLINE_SETTINGS)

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
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(OUTLINE_SETTINGS)

# One SRAM turned upside down, the first macro by name in any arrangement
floorplan-final-bad: $(BUILD_DIR)/final/ldpc_dec.def | $(BUILD_DIR)/reports
	$(PYTHON) scripts/floorplan_faults.py turn $< $(BUILD_DIR)/reports/turned.def \
		--settings $(OUTLINE_SETTINGS) > $(BUILD_DIR)/reports/turned_fault.txt
	! cmp -s $< $(BUILD_DIR)/reports/turned.def
	! $(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/reports/turned.def --settings $(OUTLINE_SETTINGS) \
		> $(BUILD_DIR)/reports/turned.txt
	@cat $(BUILD_DIR)/reports/turned_fault.txt
	grep '^FAIL' $(BUILD_DIR)/reports/turned.txt

# A layout mended in metal names its patch, whose spares are in use.
SPARE_PATCH ?=
SPARE_ARGS  := --settings $(OUTLINE_SETTINGS) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

spare-check: $(BUILD_DIR)/final/ldpc_dec.def
	$(PYTHON) scripts/spare_check.py --def $< $(SPARE_ARGS)

# The spare group that alone reaches the most cells deleted, and one spare
# input moved from its tie onto a logic net
SPARE_BAD := $(BUILD_DIR)/reports/spare_

spare-check-bad: $(BUILD_DIR)/final/ldpc_dec.def | $(BUILD_DIR)/reports
	$(PYTHON) scripts/spare_faults.py drop-group $< $(SPARE_BAD)dropped.def --settings $(OUTLINE_SETTINGS)
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD)dropped.def $(SPARE_ARGS) \
		> $(SPARE_BAD)dropped.txt
	grep '^FAIL' $(SPARE_BAD)dropped.txt
	grep -q '^FAIL  every standard cell within 30 um of a complete group' $(SPARE_BAD)dropped.txt
	$(PYTHON) scripts/spare_faults.py untie-input $< $(SPARE_BAD)untied.def --settings $(OUTLINE_SETTINGS) \
		> $(SPARE_BAD)untied_fault.txt
	@cat $(SPARE_BAD)untied_fault.txt
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD)untied.def $(SPARE_ARGS) \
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
SIGNOFF_OUT := build/signoff/$(OUTLINE)
SPEND_DIR   := $(BUILD_DIR)/reports/spend
SPEND_ARGS   = --spend $(SPEND_DIR) --synth $(NETLIST) --name $(OUTLINE) --def $(BUILD_DIR)/final/ldpc_dec.def

.PHONY: spend spend-bad spend-bad-origin

spend: $(BUILD_DIR)/6_final.odb
	mkdir -p $(SPEND_DIR)
	$(call run_layout_session,flow/spend.tcl,fast,$(SPEND_DIR)/fast.log,SPEND_DIR=$(SPEND_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef)
	$(call run_layout_session,flow/spend.tcl,slow,$(SPEND_DIR)/slow.log,SPEND_DIR=$(SPEND_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef)
	$(PYTHON) scripts/spend_report.py $(SPEND_ARGS) --report $(SIGNOFF_OUT)/report.json \
		--power $(SIGNOFF_OUT)/power/instances.tsv --out $(SPEND_DIR)/spend.txt

# A power table without its registers, and a report of the other outline's
# configuration
OTHER_OUTLINE := $(if $(filter ldpc_dec,$(OUTLINE)),ldpc_dec_compact,ldpc_dec)

spend-bad: spend spend-bad-origin
	grep -v -P '\tSDF' $(SIGNOFF_OUT)/power/instances.tsv > $(SPEND_DIR)/cut.tsv
	! $(PYTHON) scripts/spend_report.py $(SPEND_ARGS) --report $(SIGNOFF_OUT)/report.json \
		--power $(SPEND_DIR)/cut.tsv --out $(SPEND_DIR)/cut.txt 2> $(SPEND_DIR)/cut.log
	grep -q 'the power table sums to' $(SPEND_DIR)/cut.log

spend-bad-origin: spend
	sed 's/"name": "$(OUTLINE)"/"name": "$(OTHER_OUTLINE)"/' $(SIGNOFF_OUT)/report.json > $(SPEND_DIR)/other.json
	! cmp -s $(SIGNOFF_OUT)/report.json $(SPEND_DIR)/other.json
	! $(PYTHON) scripts/spend_report.py $(SPEND_ARGS) --report $(SPEND_DIR)/other.json \
		--power $(SIGNOFF_OUT)/power/instances.tsv --out $(SPEND_DIR)/other.txt 2> $(SPEND_DIR)/other.log
	grep -q "comes from the run of configuration '$(OTHER_OUTLINE)'" $(SPEND_DIR)/other.log

# ------------------------------------------------------------------------------
# Tests and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci layout-checks-compact test-model test-units spacing function layout-checks equivalence \
        signoff

SIGNOFF_CONFIG := signoff/$(OUTLINE).toml
SIGNOFF_ARGS    = -D flow=$(LAYOUT_DIR)
CI_DIR         := $(OUTLINE_DIR)/ci
FUNCTION_CORES := 6
CI_JOBS        := 4

test-model:
	$(PYTHON) -m unittest discover -s tests/model
	$(MAKE) schedule-check schedule-check-bad

test-units:
	tests/units/run.sh
	tests/units/run_cfg.sh

# Spacing of output frames whose codewords never converge, at MAX_ITER 1 to
# 3 with dec_ready held at 1. It takes about 4 minutes and stays out of CI.
SPACING_BUILD ?= build/spacing

spacing:
	BUILD=$(SPACING_BUILD) tests/throughput/run.sh

function:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function

# The routed layout is held to the checks that CI owes it: constraints that
# match, no unconstrained endpoint, legal macros, connected supplies, routed
# nets, no router violation and no negative slack beyond signoff/pending.
layout-checks: layout
	$(MAKE) $(PLACED_ARGS) check-floorplan
	$(MAKE) $(LAYOUT_ARGS) floorplan-final floorplan-final-bad
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $(PLACED_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4 \
		--only placement,macros,grid,routing,parasitics,sdc,constrained,exceptions,slack \
		--out $(CI_DIR)/layout

equivalence: finish
	$(call run_equivalence,$(BUILD_DIR)/final/ldpc_dec.v)

# The function checks run beside the layouts, on six cores against their
# eight, and the activity check builds on three. The two outlines are laid
# out and checked side by side, each in its own build folder: one after
# the other, CI passed 3,600 s on a clean clone, where the release's
# layout checks alone had ended after 39 minutes (run 19).
layout-checks-compact:
	$(MAKE) OUTLINE=ldpc_dec_compact layout-checks

ci:
	$(MAKE) -j $(CI_JOBS) test-model test-units function layout-checks layout-checks-compact \
		equivalence activity-check

# The whole sign-off run and the own checks both run, whichever fails first,
# and the target fails if either did. RECORD=--record renews runs/signoff.csv.
RECORD ?=

signoff: layout
	mkdir -p $(LAYOUT_DIR)/reports
	$(MAKE) $(LAYOUT_ARGS) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j 4 $(RECORD); echo $$? > $(LAYOUT_DIR)/reports/signoff.status
	$(MAKE) $(LAYOUT_ARGS) own-checks own-checks-bad; echo $$? > $(LAYOUT_DIR)/reports/own_checks.status
	test "$$(cat $(LAYOUT_DIR)/reports/signoff.status)" = 0
	test "$$(cat $(LAYOUT_DIR)/reports/own_checks.status)" = 0

# ------------------------------------------------------------------------------
# ECO drill
# ------------------------------------------------------------------------------

# The drill plants a fault in a copy of the RTL, lays the copy out as the
# base and mends the base with a metal-only patch on its spare cells. The
# release RTL is the fix.
DRILL_DIR     := $(OUTLINE_DIR)/drill
DRILL_CASES   := tests/cases/eco_drill
# The patches name spares and nets of one outline's base: the release's
# lie in DRILL_CASES, another outline's in a folder of its own.
ifeq ($(OUTLINE),ldpc_dec)
PATCH_CASES   := $(DRILL_CASES)
else
PATCH_CASES   := $(DRILL_CASES)/$(patsubst ldpc_dec_%,%,$(OUTLINE))
endif
DRILL_RTL     := $(DRILL_DIR)/rtl
DRILL_BASE    := $(DRILL_DIR)/flow
DRILL_FIXED   := $(DRILL_DIR)/fixed_synth
DRILL_BENCH   := $(DRILL_DIR)/bench
DRILL_STAMPS  := $(DRILL_DIR)/stamps
RELEASE_FILES := $(addprefix rtl/,ldpc_pkg.sv ldpc_code_pkg.sv ldpc_sched_pkg.sv)
RELEASE_FILES += $(sort $(filter-out $(RELEASE_FILES),$(wildcard rtl/*.sv)))

.PHONY: drill-rtl drill-base drill-fixed drill-bench-fails eco-patch eco-patch-bad

# $(call drill_stamp,NAME,INPUTS)
define drill_stamp
$(DRILL_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS)"; echo "$(FLOW_HOME)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "drill $(1): inputs changed"; fi
endef

# Faulty RTL

$(eval $(call drill_stamp,rtl,$(RELEASE_FILES) $(DRILL_CASES)/rtl_bug.patch))

drill-rtl: $(DRILL_RTL)/ldpc_dec.sv

$(DRILL_RTL)/ldpc_dec.sv: $(DRILL_STAMPS)/rtl.sum
	rm -rf $(DRILL_RTL).new
	mkdir -p $(DRILL_RTL).new
	cp $(RELEASE_FILES) $(DRILL_RTL).new
	patch -p2 --forward --no-backup-if-mismatch --reject-file=- -d $(DRILL_RTL).new \
		< $(DRILL_CASES)/rtl_bug.patch
	! diff -rq rtl $(DRILL_RTL).new > /dev/null
	rm -rf $(DRILL_RTL)
	mv $(DRILL_RTL).new $(DRILL_RTL)

# Base layout and fixed netlist

drill-base: drill-rtl
	$(MAKE) BUILD_DIR=$(DRILL_BASE) RTL_DIR=$(DRILL_RTL) finish

$(eval $(call drill_stamp,fixed_synth,$(RELEASE_FILES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl))

drill-fixed: $(DRILL_FIXED)/ldpc_dec.v

$(DRILL_FIXED)/ldpc_dec.v: $(DRILL_STAMPS)/fixed_synth.sum
	mkdir -p $(DRILL_FIXED)
	$(call run_synthesis,$(DRILL_FIXED),$(RELEASE_FILES))

# Testbench on the faulty RTL

# The bench script runs unchanged in a tree whose rtl folder is the faulty
# copy. The target passes only when a run fails on the design, not when the
# build fails. DRILL_BENCH_RTL=rtl shows it failing on the release RTL.
DRILL_BENCH_RTL ?= $(DRILL_RTL)
DRILL_RUNS      ?=

drill-bench-fails: drill-rtl
	rm -rf $(DRILL_BENCH)
	mkdir -p $(DRILL_BENCH)/tests/bench
	ln -s $(abspath $(DRILL_BENCH_RTL)) $(DRILL_BENCH)/rtl
	ln -s $(CURDIR)/tb $(DRILL_BENCH)/tb
	ln -s $(CURDIR)/tests/cases $(DRILL_BENCH)/tests/cases
	ln -s $(CURDIR)/tests/bench/run.sh $(DRILL_BENCH)/tests/bench/run.sh
	$(DRILL_BENCH)/tests/bench/run.sh $(DRILL_RUNS) > $(DRILL_DIR)/bench.log 2>&1; \
		echo $$? > $(DRILL_DIR)/bench.status
	cat $(DRILL_DIR)/bench.log
	test "$$(cat $(DRILL_DIR)/bench.status)" = 1
	grep -q 'BENCH FAIL' $(DRILL_BENCH)/build/bench/*.log

# Metal-only patch

ECO_TITLE      ?= metal-only fix of the drill base
ECO_PATCH_ARGS  = --base-netlist $(DRILL_BASE)/final/ldpc_dec.v --base-def $(DRILL_BASE)/final/ldpc_dec.def \
                  --fixed $(DRILL_FIXED)/ldpc_dec.v --stages $(DRILL_FIXED)/stages --settings $(OUTLINE_SETTINGS) \
                  --title "$(ECO_TITLE)"

eco-patch: drill-base drill-fixed
	$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --work $(DRILL_DIR)/eco_patch \
		--out $(PATCH_CASES)/metal_fix.patch

# A gate input left on its tie must fail the proof, and no patch is written.
eco-patch-bad: drill-base drill-fixed
	rm -f $(DRILL_DIR)/eco_patch_bad/metal_fix.patch
	! $(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --plant --work $(DRILL_DIR)/eco_patch_bad \
		--out $(DRILL_DIR)/eco_patch_bad/metal_fix.patch > $(DRILL_DIR)/eco_patch_bad.log 2>&1
	grep -q 'planted fault' $(DRILL_DIR)/eco_patch_bad.log
	grep -q 'did not prove the patched netlist equal' $(DRILL_DIR)/eco_patch_bad.log
	test ! -e $(DRILL_DIR)/eco_patch_bad/metal_fix.patch

# Metal-only ECO

# The stage applies a metal-only patch to a finished base and writes a
# layout with the finish stage's results. Its twins must be refused: a cell
# line that names another master, a patch past the wire limit, and one
# that misses setup. A moved cell and a changed M6 wire must fail the
# comparison with the base.
ECO_BASE    ?= $(DRILL_BASE)
ECO_PATCH   ?= $(PATCH_CASES)/metal_fix.patch
ECO_DIR     ?= $(DRILL_DIR)/eco
ECO_BAD_DIR ?= $(DRILL_DIR)/eco_bad

ECO_SCRIPTS := flow/eco_apply.tcl flow/eco_route.tcl flow/eco_metal.tcl flow/eco_procs.tcl \
               scripts/eco_def.py scripts/eco_trim.py scripts/eco_hold_mask.py scripts/eco_splice.py \
               scripts/eco_diff.py
ECO_INPUTS  := $(addprefix $(ECO_BASE)/,6_final.odb final/ldpc_dec.def final/ldpc_dec.spef) \
               $(ECO_PATCH) $(ECO_SCRIPTS) $(CONSTRAINTS) $(SETTINGS) scripts/check_floorplan.py

.PHONY: eco-metal eco-metal-stage eco-metal-bad eco-metal-bad-master eco-metal-bad-wire \
        eco-metal-bad-setup eco-metal-bad-diff

$(ECO_DIR)/stamps/eco_metal.sum: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS); echo "$(TOOL_VERSIONS)"; echo "$(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_metal: inputs changed"; fi

# One round of the stage: the patch applied to the base, the branches to
# the pins that left their nets taken off, the held routing of the patch
# nets in two passes (the second for nets with wiring on the frozen layers)
# with a splice after each, and the timing. A round after the first runs
# only when the first asked for delay spares.
# $(call eco_round,ROUND,GUARD,HOLD_PATCH,MEND)
define eco_round
$(2)$(call run_layout_step,$(ECO_DIR),flow/eco_apply.tcl,$(ECO_DIR)/logs/eco_apply$(1).log,BASE_DIR=$(ECO_BASE) PATCH=$(ECO_PATCH) HOLD_PATCH=$(3))
$(2)$(PYTHON) scripts/eco_trim.py --def $(ECO_DIR)/work/patched.def --lost $(ECO_DIR)/work/lost_pins.txt \
	--settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/work/trimmed.def
$(2)$(PYTHON) scripts/eco_hold_mask.py --def $(ECO_DIR)/work/trimmed.def --nets $(ECO_DIR)/work/first_pass.txt \
	--settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/work/held_first.def
$(2)$(call run_layout_step,$(ECO_DIR),flow/eco_route.tcl,$(ECO_DIR)/logs/eco_route_first$(1).log,BASE_DIR=$(ECO_BASE) ECO_PASS=first)
$(2)$(PYTHON) scripts/eco_splice.py --patched $(ECO_DIR)/work/trimmed.def --routed $(ECO_DIR)/work/routed_first.def \
	--nets $(ECO_DIR)/work/first_pass.txt --settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/work/spliced_first.def
$(2)$(PYTHON) scripts/eco_hold_mask.py --def $(ECO_DIR)/work/spliced_first.def --nets $(ECO_DIR)/work/second_pass.txt \
	--settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/work/held_second.def
$(2)$(call run_layout_step,$(ECO_DIR),flow/eco_route.tcl,$(ECO_DIR)/logs/eco_route_second$(1).log,BASE_DIR=$(ECO_BASE) ECO_PASS=second)
$(2)$(PYTHON) scripts/eco_splice.py --patched $(ECO_DIR)/work/spliced_first.def --routed $(ECO_DIR)/work/routed_second.def \
	--nets $(ECO_DIR)/work/second_pass.txt --settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/work/spliced.def
$(2)$(call run_layout_step,$(ECO_DIR),flow/eco_metal.tcl,$(ECO_DIR)/logs/eco_metal$(1).log,BASE_DIR=$(ECO_BASE) ECO_MEND=$(4))
endef

eco-metal: $(ECO_DIR)/final/ldpc_dec.gds

eco-metal-stage: $(ECO_DIR)/7_eco_metal.odb

$(ECO_DIR)/7_eco_metal.odb $(ECO_DIR)/final/ldpc_dec.def &: $(ECO_DIR)/stamps/eco_metal.sum
	rm -rf $(ECO_DIR)/work $(ECO_DIR)/final $(ECO_DIR)/reports $(ECO_DIR)/logs
	mkdir -p $(ECO_DIR)/work $(ECO_DIR)/reports $(ECO_DIR)/logs
	date +%s > $(ECO_DIR)/work/start
	$(call eco_round,,,,1)
	$(call eco_round,_2,test ! -f $(ECO_DIR)/work/mend || ,$(ECO_DIR)/work/hold.patch,0)
	test -f $(ECO_DIR)/7_eco_metal.odb
	$(PYTHON) scripts/eco_diff.py --base $(ECO_BASE)/final/ldpc_dec.def --eco $(ECO_DIR)/final/ldpc_dec.def \
		--patch $(ECO_PATCH) --nets $(ECO_DIR)/work/first_pass.txt --nets $(ECO_DIR)/work/second_pass.txt \
		--settings $(OUTLINE_SETTINGS) --out $(ECO_DIR)/reports/eco_metal_diff.txt
	echo "run time $$(( $$(date +%s) - $$(cat $(ECO_DIR)/work/start) )) s" >> $(ECO_DIR)/reports/eco_metal_timing.txt

$(ECO_DIR)/final/ldpc_dec.gds: $(ECO_DIR)/final/ldpc_dec.def flow/gds.py
	$(call run_gds,$<,$@,$(ECO_DIR)/logs/gds.log)

eco-metal-bad: eco-metal-bad-master eco-metal-bad-wire eco-metal-bad-setup eco-metal-bad-diff

# $(call eco_refused,NAME,MESSAGE)
define eco_refused
! $(MAKE) --no-print-directory eco-metal-stage ECO_DIR=$(ECO_BAD_DIR)/$(1) \
	ECO_PATCH=$(PATCH_CASES)/bad_$(1).patch
grep -q '$(2)' $(ECO_BAD_DIR)/$(1)/reports/eco_metal_refused.txt
endef

eco-metal-bad-master:
	$(call eco_refused,master,not a .*; a metal-only patch changes no cell)

eco-metal-bad-wire:
	$(call eco_refused,wire,um of touched nets exceed the wire limit)

eco-metal-bad-setup:
	$(call eco_refused,setup,setup at SS misses)

eco-metal-bad-diff: $(ECO_DIR)/final/ldpc_dec.def
	mkdir -p $(ECO_BAD_DIR)/diff
	line=$$(grep -n -m1 '+ PLACED ( ' $< | cut -d: -f1); \
		sed "$${line}s/+ PLACED ( /+ PLACED ( 1/" $< > $(ECO_BAD_DIR)/diff/moved.def
	line=$$(grep -n -m1 '^ *NEW M6 ( ' $< | cut -d: -f1); \
		sed "$${line}s/NEW M6 ( /NEW M6 ( 1/" $< > $(ECO_BAD_DIR)/diff/m6.def
	! $(PYTHON) scripts/eco_diff.py --base $(ECO_BASE)/final/ldpc_dec.def --eco $(ECO_BAD_DIR)/diff/moved.def \
		--patch $(ECO_PATCH) --nets $(ECO_DIR)/work/first_pass.txt --nets $(ECO_DIR)/work/second_pass.txt \
		--settings $(OUTLINE_SETTINGS) --out $(ECO_BAD_DIR)/diff/moved.txt
	grep -q '^ERROR component .* changed' $(ECO_BAD_DIR)/diff/moved.txt
	! $(PYTHON) scripts/eco_diff.py --base $(ECO_BASE)/final/ldpc_dec.def --eco $(ECO_BAD_DIR)/diff/m6.def \
		--patch $(ECO_PATCH) --nets $(ECO_DIR)/work/first_pass.txt --nets $(ECO_DIR)/work/second_pass.txt \
		--settings $(OUTLINE_SETTINGS) --out $(ECO_BAD_DIR)/diff/m6.txt
	grep -q '^ERROR net .* changed on frozen layers M6' $(ECO_BAD_DIR)/diff/m6.txt

# The whole drill

# A fresh derivation must give the committed patch, its timing line aside.
eco-patch-check: drill-base drill-fixed
	$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --work $(DRILL_DIR)/eco_patch \
		--out $(DRILL_DIR)/metal_fix.patch
	grep -v 'proved equal' $(PATCH_CASES)/metal_fix.patch > $(DRILL_DIR)/metal_fix.committed
	grep -v 'proved equal' $(DRILL_DIR)/metal_fix.patch > $(DRILL_DIR)/metal_fix.derived
	diff $(DRILL_DIR)/metal_fix.committed $(DRILL_DIR)/metal_fix.derived

DRILL_SIGNOFF := signoff/$(OUTLINE)_eco_drill.toml
DRILL_GROUPS  := logic,timing,layout,decks,gatesim

.PHONY: eco-patch-check eco-drill drill-signoff

drill-signoff: eco-metal drill-fixed
	signoff run $(DRILL_SIGNOFF) -j 4 --only $(DRILL_GROUPS)

eco-drill:
	$(MAKE) drill-bench-fails
	$(MAKE) eco-patch-check eco-patch-bad
	$(MAKE) eco-metal eco-metal-bad
	$(MAKE) drill-signoff

# ------------------------------------------------------------------------------
# Layout of the outline
# ------------------------------------------------------------------------------

# Without LAYOUT_ECO the outline's layout is the flow's own. With it, the
# drill's rules lay out the base from the RTL with the ECO's change taken
# out (tests/cases/eco_NAME/rtl_bug.patch), derive the patch again, which
# must equal the committed one, and apply it. The finished layout is then
# taken as it stands, so that no stage rule of the flow runs in its folder.
ifdef LAYOUT_ECO
LAYOUT_ECO_DIR  := $(OUTLINE_DIR)/eco_$(LAYOUT_ECO)
LAYOUT_ECO_ARGS := DRILL_CASES=tests/cases/eco_$(LAYOUT_ECO) DRILL_DIR=$(LAYOUT_ECO_DIR) \
                   "ECO_TITLE=$(subst _, ,$(LAYOUT_ECO)) repair on the layout of release 1.5"
LAYOUT_DIR      := $(LAYOUT_ECO_DIR)/eco
LAYOUT_PATCH    := tests/cases/eco_$(LAYOUT_ECO)/$(patsubst ldpc_dec_%,%,$(OUTLINE))/metal_fix.patch
LAYOUT_ARGS     := BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_ECO_DIR)/fixed_synth/ldpc_dec.v \
                   SPARE_PATCH=$(LAYOUT_PATCH) -o $(LAYOUT_DIR)/final/ldpc_dec.def -o $(LAYOUT_DIR)/6_final.odb
PLACED_DIR      := $(LAYOUT_ECO_DIR)/flow
PLACED_ARGS     := BUILD_DIR=$(PLACED_DIR) -o $(PLACED_DIR)/3_place.def
else
LAYOUT_DIR      := $(BUILD_DIR)
LAYOUT_ARGS     :=
PLACED_DIR      := $(BUILD_DIR)
PLACED_ARGS     :=
endif

.PHONY: layout

layout:
ifdef LAYOUT_ECO
	$(MAKE) $(LAYOUT_ECO_ARGS) eco-patch-check
	$(MAKE) $(LAYOUT_ECO_ARGS) eco-metal
	ln -sfn 7_eco_metal.odb $(LAYOUT_DIR)/6_final.odb
else
	$(MAKE) all
endif
