# ==============================================================================
# checks.mk : how the view and check targets call their tools
# ==============================================================================

# Kept apart from tools.mk, which is part of every layout stage's stamp.

# ------------------------------------------------------------------------------
# Views and layout measures
# ------------------------------------------------------------------------------

# A laypnr session on the finished layout at one corner, with a log of its
# own. VARIABLES are further environment settings for the script.
# $(call run_layout_session,SCRIPT,CORNER,LOG,VARIABLES)
define run_layout_session
BUILD_DIR=$(BUILD_DIR) THREADS=$(VIEW_THREADS) CORNER=$(2) $(4) \
	laypnr -exit -threads $(VIEW_THREADS) -no_splash $(1) \
	> $(3) 2>&1
endef

# ------------------------------------------------------------------------------
# Four-state netlist simulation
# ------------------------------------------------------------------------------

# A gate-level run from X in every register, with the cell models' timing
# paths and checks off. Exits non-zero on $error, a failed assertion or when
# TIMEOUT seconds pass.
# $(call run_four_state,FILE_LIST,TOP,LOG,TIMEOUT)
define run_four_state
timeout $(4) poppy sim -f $(1) --top $(2) --seed 1 -nospecify > $(3) 2>&1
endef
