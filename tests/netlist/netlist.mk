# ==============================================================================
# netlist.mk : scan shift, reset and idle clock checks of the routed netlist
# ==============================================================================

BUILD_DIR      ?= build/flow
ROUTED_NETLIST ?= $(BUILD_DIR)/final/ldpc_dec.v
CHECK_DIR      ?= $(BUILD_DIR)/netlist_checks
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 600
PYTHON         ?= python3
KIT_CELL_DIR   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

ifndef run_four_state
include tools/checks.mk
endif

RAM_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v
SCAN_SOURCES := tb/netlist/scan_flops.v $(RAM_MODELS) tb/models/ICGx2_ASAP7_75t_R.v \
                tb/models/AO22x1_ASAP7_75t_L.v tb/netlist/scan_flush_tb.sv

.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad idle-clock idle-clock-bad

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# $(call require_inputs,CHECK,NETLIST)
define require_inputs
@test -n "$(FLOW_HOME)" || { echo "$(1): FLOW_HOME is not set"; exit 1; }
@test -f $(2) || { echo "$(1): missing netlist $(2)"; exit 1; }
@for model in $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RAM_MODELS); do \
	test -f $$model || { echo "$(1): missing model $$model"; exit 1; }; done
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Two-state run in shift mode. The scan flops and the clock gate come from
# the project's models, the other cells from the kit. The build is redone
# only when its sources change.
# $(call scan_flush_prepare,NETLIST,DIR)
define scan_flush_prepare
$(call require_inputs,scan-flush,$(1))
mkdir -p $(2)
@status=0; $(PYTHON) scripts/scan_chains.py $(1) --table $(2)/chains.txt > $(2)/chains.log || status=$$?; \
	grep -v '^chain ' $(2)/chains.log; exit $$status
$(PYTHON) tests/netlist/cell_models.py --kit $(KIT_CELL_DIR) --output $(2)/cells.v \
	--skip 'SDFH.*' --skip ICGx2_ASAP7_75t_R --skip AO22x1_ASAP7_75t_L
@sha256sum $(SCAN_SOURCES) $(2)/cells.v $(1) > $(2)/sources.new
@if cmp -s $(2)/sources.new $(2)/sources.sum && test -x $(2)/obj/Vscan_flush_tb; then \
	echo "scan-flush: build is current"; rm $(2)/sources.new; \
else \
	echo "scan-flush: building the testbench, see $(2)/build.log"; rm -f $(2)/sources.sum; \
	timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(CHECK_THREADS) --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
		--top-module scan_flush_tb -Mdir $(2)/obj \
		tb/netlist/scan_flops.v $(RAM_MODELS) tb/models/ICGx2_ASAP7_75t_R.v \
		tb/models/AO22x1_ASAP7_75t_L.v $(2)/cells.v $(1) tb/netlist/scan_flush_tb.sv \
		> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
	mv $(2)/sources.new $(2)/sources.sum; \
fi
endef

# $(call scan_flush_run,DIR,CHAINS,LOG)
define scan_flush_run
status=0; timeout $(CHECK_TIMEOUT) $(1)/obj/Vscan_flush_tb +verilator+rand+reset+2 +chains=$(2) \
	> $(3) 2>&1 || status=$$?; \
	grep -v -e '^- ' -e '^MISMATCH' $(3); grep -m 10 '^MISMATCH' $(3); \
	test $$status = 0 && test "$$(grep -v '^- ' $(3) | tail -n 1 | cut -d: -f1)" = "SCAN FLUSH PASS"
endef

scan-flush:
	$(call scan_flush_prepare,$(ROUTED_NETLIST),$(CHECK_DIR)/scan)
	@$(call scan_flush_run,$(CHECK_DIR)/scan,$(CHECK_DIR)/scan/chains.txt,$(CHECK_DIR)/scan/run.log)

# Four faults: two chains that run into each other's output, and a spare
# flop taken into use on a clock net but left off the chains, which the trace
# must refuse; a chain table with one chain a flop too long, and a clock gate
# held closed, which the chains survive and the shift run must refuse.
scan-flush-bad: scan-flush
	mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) tests/netlist/make_bad.py swap-si $(ROUTED_NETLIST) $(CHECK_DIR)/bad/swap_si.v
	! $(PYTHON) scripts/scan_chains.py $(CHECK_DIR)/bad/swap_si.v > $(CHECK_DIR)/bad/swap_si.log
	grep '^FAULT' $(CHECK_DIR)/bad/swap_si.log
	grep -q '^FAULT chain 3: ends at scan_out\[5\]' $(CHECK_DIR)/bad/swap_si.log
	$(PYTHON) tests/netlist/make_bad.py take-spare $(ROUTED_NETLIST) $(CHECK_DIR)/bad/taken_spare.v \
		> $(CHECK_DIR)/bad/taken_spare.txt
	@cat $(CHECK_DIR)/bad/taken_spare.txt
	! $(PYTHON) scripts/scan_chains.py $(CHECK_DIR)/bad/taken_spare.v > $(CHECK_DIR)/bad/taken_spare.log
	grep '^FAULT' $(CHECK_DIR)/bad/taken_spare.log
	@spare=$$(sed -n 's/^make_bad: CLK of \([^ ]*\) moved .*/\1/p' $(CHECK_DIR)/bad/taken_spare.txt); \
	test -n "$$spare" && grep -q "^FAULT 1 scan flops on no chain, first $$spare\$$" $(CHECK_DIR)/bad/taken_spare.log
	awk '$$1 == 3 { $$2 += 1 } { print }' $(CHECK_DIR)/scan/chains.txt > $(CHECK_DIR)/bad/chains_long.txt
	! cmp -s $(CHECK_DIR)/scan/chains.txt $(CHECK_DIR)/bad/chains_long.txt
	@! { $(call scan_flush_run,$(CHECK_DIR)/scan,$(CHECK_DIR)/bad/chains_long.txt,$(CHECK_DIR)/bad/chains_long.log); }
	grep -q 'chain 3 behaves as length' $(CHECK_DIR)/bad/chains_long.log
	$(PYTHON) tests/netlist/make_bad.py close-gate $(ROUTED_NETLIST) $(CHECK_DIR)/bad/closed_gate.v
	$(call scan_flush_prepare,$(CHECK_DIR)/bad/closed_gate.v,$(CHECK_DIR)/bad/scan)
	@! { $(call scan_flush_run,$(CHECK_DIR)/bad/scan,$(CHECK_DIR)/bad/scan/chains.txt,$(CHECK_DIR)/bad/scan/run.log); }
	grep -q '^MISMATCH' $(CHECK_DIR)/bad/scan/run.log

# ------------------------------------------------------------------------------
# Reset from X
# ------------------------------------------------------------------------------

# Four-state run in functional mode with the kit's models of every cell
# $(call reset_x_prepare,NETLIST,DIR)
define reset_x_prepare
$(call require_inputs,reset-x,$(1))
mkdir -p $(2)
$(PYTHON) tests/netlist/cell_models.py --kit $(KIT_CELL_DIR) --output $(2)/cells.v
@printf '%s\n' $(abspath $(RAM_MODELS) $(2)/cells.v $(1) tb/netlist/reset_x_tb.sv) > $(2)/files.f
endef

# $(call reset_x_run,DIR)
define reset_x_run
status=0; $(call run_four_state,$(1)/files.f,reset_x_tb,$(1)/run.log,$(CHECK_TIMEOUT)) || status=$$?; \
	grep -v -e 'warning:' $(1)/run.log | tail -n 20; \
	test $$status = 0 && grep -q '^RESET X PASS' $(1)/run.log && ! grep -q 'RESET X FAIL' $(1)/run.log
endef

reset-x:
	$(call reset_x_prepare,$(ROUTED_NETLIST),$(CHECK_DIR)/reset)
	@$(call reset_x_run,$(CHECK_DIR)/reset)

# llr_ready driven from a net that nothing drives
reset-x-bad:
	mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) tests/netlist/make_bad.py float-output $(ROUTED_NETLIST) $(CHECK_DIR)/bad/float_llr_ready.v
	$(call reset_x_prepare,$(CHECK_DIR)/bad/float_llr_ready.v,$(CHECK_DIR)/bad/reset)
	@! { $(call reset_x_run,$(CHECK_DIR)/bad/reset); }
	grep -q 'RESET X FAIL: llr_ready unknown' $(CHECK_DIR)/bad/reset/run.log

# ------------------------------------------------------------------------------
# Clock edges while idle
# ------------------------------------------------------------------------------

IDLE_SCRIPTS      := tests/netlist/clock_nets.py tests/netlist/cell_models.py scripts/scan_chains.py \
                     scripts/spares.py flow/settings.tcl
IDLE_GROUP_LEVELS ?= 2
IDLE_BAD_SCOPE    ?= g_cnu[0].u_cnu

# Four-state run in functional mode with the kit's models of every cell. The
# edge counters and the cell models are written again only when the netlist,
# the kit's models or the scripts change.
# $(call idle_clock_prepare,NETLIST,DIR)
define idle_clock_prepare
$(call require_inputs,idle-clock,$(1))
mkdir -p $(2)
@sha256sum $(1) $(IDLE_SCRIPTS) $(KIT_CELL_DIR)/*.v > $(2)/sources.new
@if cmp -s $(2)/sources.new $(2)/sources.sum && test -s $(2)/cells.v && test -s $(2)/pins.f; then \
	echo "idle-clock: clock nets and cell models are current"; rm $(2)/sources.new; \
else \
	rm -f $(2)/sources.sum; \
	$(PYTHON) tests/netlist/cell_models.py --kit $(KIT_CELL_DIR) --output $(2)/cells.v && \
	$(PYTHON) tests/netlist/clock_nets.py $(1) --counters $(2)/clock_nets.sv --table $(2)/clock_pins.txt \
		--plusargs $(2)/pins.f && \
	mv $(2)/sources.new $(2)/sources.sum; \
fi
@{ printf '%s\n' $(abspath $(RAM_MODELS) $(2)/cells.v $(1) tb/netlist/idle_clock_tb.sv $(2)/clock_nets.sv); \
	cat $(2)/pins.f; echo +levels=$(IDLE_GROUP_LEVELS); } > $(2)/files.f
endef

# $(call idle_clock_run,DIR)
define idle_clock_run
status=0; $(call run_four_state,$(1)/files.f,idle_clock_tb,$(1)/run.log,$(CHECK_TIMEOUT)) || status=$$?; \
	grep -v -e 'warning:' $(1)/run.log; \
	test $$status != 124 || echo "idle-clock: stopped after $(CHECK_TIMEOUT) s"; \
	test $$status = 0 && test "$$(grep -v -e 'warning:' $(1)/run.log | tail -n 1 | cut -d: -f1)" = "IDLE CLOCK PASS"
endef

idle-clock:
	$(call idle_clock_prepare,$(ROUTED_NETLIST),$(CHECK_DIR)/idle)
	@$(call idle_clock_run,$(CHECK_DIR)/idle)

# Two faults: the clock gates of the check-node unit held open, whose
# registers must all be counted, and one gate enable left undriven, which
# must show as unknown clock pins.
idle-clock-bad:
	mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) tests/netlist/make_bad.py open-gates --scope '$(IDLE_BAD_SCOPE)' $(ROUTED_NETLIST) \
		$(CHECK_DIR)/bad/open_gates.v > $(CHECK_DIR)/bad/open_gates.txt
	@cat $(CHECK_DIR)/bad/open_gates.txt
	$(call idle_clock_prepare,$(CHECK_DIR)/bad/open_gates.v,$(CHECK_DIR)/bad/idle_open)
	@! { $(call idle_clock_run,$(CHECK_DIR)/bad/idle_open); }
	@behind=$$(sed -n 's/.* in front of \([0-9]*\) registers.*/\1/p' $(CHECK_DIR)/bad/open_gates.txt); \
	clocked=$$(sed -n 's/.*IDLE CLOCK FAIL: \([0-9]*\) of [0-9]* registers.*/\1/p' $(CHECK_DIR)/bad/idle_open/run.log); \
	echo "idle-clock-bad: $$clocked registers clocked, $$behind of them behind the opened gates at least"; \
	test -n "$$behind" && test -n "$$clocked" && test "$$clocked" -ge "$$behind"
	$(PYTHON) tests/netlist/make_bad.py float-enable $(ROUTED_NETLIST) $(CHECK_DIR)/bad/float_enable.v
	$(call idle_clock_prepare,$(CHECK_DIR)/bad/float_enable.v,$(CHECK_DIR)/bad/idle_float)
	@! { $(call idle_clock_run,$(CHECK_DIR)/bad/idle_float); }
	grep -q 'IDLE CLOCK FAIL: [0-9]* clock pins unknown' $(CHECK_DIR)/bad/idle_float/run.log
